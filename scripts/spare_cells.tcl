source flow/platform.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}
set dbu [$block getDefUnits]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# PLANNED MIX
set clusters 42
set mix {
  TIELOx1_ASAP7_75t_L 1  SDFHx1_ASAP7_75t_L 2  XOR2x2_ASAP7_75t_R 1
  XNOR2x2_ASAP7_75t_R 1  AO22x1_ASAP7_75t_R 2  AOI22x1_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1  OAI21x1_ASAP7_75t_R 1  BUFx4_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2  NOR2x1_ASAP7_75t_R 2  INVx4_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 3  INVx1_ASAP7_75t_R 4  TIEHIx1_ASAP7_75t_L 1
}

# USED SPARES
# A fix lists the spares that it joined to the logic. Those are checked as
# joined instead of as tied.
set used {}
if {[info exists ::env(SPARE_USED)]} {
  set handle [open $::env(SPARE_USED)]
  set used [split [string trim [read $handle]] "\n"]
  close $handle
}
set joined_wrong {}

# SPARES BY CLUSTER
set by_cluster [dict create]
set design_cells {}
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[regexp {^spare_c(\d+)_} $name -> cluster]} {
    dict lappend by_cluster [scan $cluster %d] $inst
    incr spare_count
  } elseif {![[$inst getMaster] isBlock] && ![regexp {^(FILLER|TAPCELL|DECAP)} $master_name]} {
    lappend design_cells $inst
  }
}
verdict [expr {[dict size $by_cluster] == $clusters}] "[dict size $by_cluster] spare clusters, $clusters planned"

set wrong_mix {}
set loose_inputs {}
set driven_outputs {}
set touchable {}
set unplaced {}
set centres {}

# A design that moves spare flops to clock leaves after the tree takes each
# cluster's box from its gates alone.
set spare_reach [design_setting spare_flop_reach 0]
dict for {cluster insts} $by_cluster {
  set counts [dict create]
  set tie_net [$block findNet [format "spare_c%02d_lo" $cluster]]
  set x_min ""
  foreach inst $insts {
    dict incr counts [[$inst getMaster] getName]
    if {![$inst isDoNotTouch] && [$inst getName] ni $used} {
      lappend touchable [$inst getName]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
      lappend unplaced [$inst getName]
    }
    set box [$inst getBBox]
    set in_box [expr {!($spare_reach > 0 && [string match SDF* [[$inst getMaster] getName]])}]
    if {$in_box && $x_min eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    } elseif {$in_box} {
      set x_min [expr {min($x_min, [$box xMin])}]
      set y_min [expr {min($y_min, [$box yMin])}]
      set x_max [expr {max($x_max, [$box xMax])}]
      set y_max [expr {max($y_max, [$box yMax])}]
    }

    if {[$inst getName] in $used} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq $tie_net || [$net getWire] eq "NULL"} {
          lappend joined_wrong "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
      continue
    }

    # Inputs on the cluster's low tie, outputs open but the tie's own.
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$tie_net eq "NULL" || $net ne $tie_net} {
          lappend loose_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      } elseif {$net ne "NULL" && !([string match TIELO* [[$inst getMaster] getName]] && $net eq $tie_net)} {
        lappend driven_outputs "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach {master_name count} $mix {
    if {![dict exists $counts $master_name] || [dict get $counts $master_name] != $count} {
      lappend wrong_mix "cluster $cluster $master_name"
    }
  }
  if {[llength $insts] != [expr {[tcl::mathop::+ {*}[dict values $mix]]}]} {
    lappend wrong_mix "cluster $cluster has [llength $insts] cells"
  }
  if {$tie_net eq "NULL" || ![$tie_net isDoNotTouch] || [$tie_net getWire] eq "NULL"} {
    lappend touchable "tie net of cluster $cluster"
  }
  lappend centres [list $cluster [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}] [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
}
verdict [expr {[llength $wrong_mix] == 0}] "every cluster holds the planned mix, $spare_count spare cells [lrange $wrong_mix 0 4]"
verdict [expr {[llength $loose_inputs] == 0}] "every spare input is on its cluster's tie net [lrange $loose_inputs 0 4]"
verdict [expr {[llength $driven_outputs] == 0}] "every spare output is open [lrange $driven_outputs 0 4]"
verdict [expr {[llength $touchable] == 0}] "every spare cell and routed tie net is dont_touch [lrange $touchable 0 4]"
verdict [expr {[llength $unplaced] == 0}] "every spare cell is placed [lrange $unplaced 0 4]"
if {[llength $used] > 0} {
  verdict [expr {[llength $joined_wrong] == 0}] "every pin of the [llength $used] spares that the fix uses is on a routed net of its own [lrange $joined_wrong 0 4]"
}

# SPREAD
# The largest distance from a cell of the design to the centre of its
# nearest cluster.
set worst 0
set worst_cell ""
foreach inst $design_cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach centre $centres {
    lassign $centre cluster centre_x centre_y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
set spread_limit 25.0
verdict [expr {[um $worst] <= $spread_limit}] [format "spread: of %d design cells the farthest lies %.1f um from its nearest cluster centre, limit %.0f um (%s)" [llength $design_cells] [um $worst] $spread_limit $worst_cell]
set largest 0
foreach centre $centres {
  set largest [expr {max($largest, [lindex $centre 3], [lindex $centre 4])}]
}
puts [format "INFO  largest cluster extent %.1f um" [um $largest]]

# CLOCK REACH OF THE SPARE FLOPS
# A leaf net is a clock net driven by a tree buffer that clocks flops. Its
# branch is the clock gate that it lies behind, the free tree of clk, or
# the register clock's tree.
proc branch_of {inst} {
  for {set step 0} {$step < 64} {incr step} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} {
      return unknown
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return [expr {"clk" in $ports ? "free" : [lindex [concat $ports unknown] 0]}]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
  }
  return unknown
}
set leaves {}
foreach inst $design_cells {
  if {![regexp {^(clkbuf_|clkload)} [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops} {
    set box [$inst getBBox]
    lappend leaves [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $flops [branch_of $inst]]
  }
}
set branches [lsort -unique [lmap leaf $leaves {lindex $leaf 4}]]
verdict [expr {[llength $leaves] > 0 && "free" in $branches}] "[llength $leaves] leaf clock buffers found on [llength $branches] branches"
foreach branch $branches {
  set fanouts [lsort -integer [lmap leaf $leaves {if {[lindex $leaf 4] ne $branch} continue; lindex $leaf 3}]]
  puts [format "INFO  branch %-40s %4d leaves, %d to %d flops a leaf, median %d" $branch [llength $fanouts] \
    [lindex $fanouts 0] [lindex $fanouts end] [lindex $fanouts [expr {[llength $fanouts] / 2}]]]
}

# Manhattan distance from each spare flop to the nearest leaf of each branch.
set reach {}
dict for {cluster insts} $by_cluster {
  foreach inst $insts {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest [dict create]
    foreach leaf $leaves {
      lassign $leaf leaf_name leaf_x leaf_y fanout branch
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {![dict exists $nearest $branch] || $distance < [lindex [dict get $nearest $branch] 0]} {
        dict set nearest $branch [list $distance $leaf_name $fanout]
      }
    }
    lappend reach [list [$inst getName] $nearest]
  }
}
foreach branch $branches {
  set distances [lsort -real [lmap entry $reach {lindex [dict get [lindex $entry 1] $branch] 0}]]
  puts [format "INFO  spare flops to the nearest leaf of branch %s: median %.1f um, largest %.1f um" \
    $branch [um [lindex $distances [expr {[llength $distances] / 2}]]] [um [lindex $distances end]]]
}
puts "INFO  each spare flop, nearest free leaf and nearest leaf of any branch"
foreach entry [lsort -dictionary -index 0 $reach] {
  lassign $entry name nearest
  lassign [dict get $nearest free] free_distance free_leaf free_fanout
  set any_distance $free_distance
  set any_leaf $free_leaf
  set any_branch free
  dict for {branch item} $nearest {
    if {[lindex $item 0] < $any_distance} {
      lassign $item any_distance any_leaf
      set any_branch $branch
    }
  }
  puts [format "INFO    %-22s free %6.1f um (%s, %d flops), any %6.1f um (%s)" $name [um $free_distance] $free_leaf $free_fanout [um $any_distance] $any_branch]
}

# A design that sets a reach holds every spare flop within it of a leaf of
# any branch.
if {$spare_reach > 0} {
  set beyond {}
  foreach entry $reach {
    lassign $entry name nearest
    set distance [tcl::mathfunc::min {*}[lmap item [dict values $nearest] {lindex $item 0}]]
    if {[um $distance] > $spare_reach} {
      lappend beyond [format "%s %.1f um" $name [um $distance]]
    }
  }
  verdict [expr {[llength $beyond] == 0}] "every spare flop within $spare_reach um of a leaf of any branch, [llength $beyond] beyond [lrange $beyond 0 5]"
}

exit [expr {$failures > 0}]
