source flow/platform.tcl

read_db $build_dir/[design_setting placed_db 3_place.odb]
foreach liberty [corner_liberty SS] {
  read_liberty $liberty
}
read_sdc constraints/laudar_acq_flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
set block [ord::get_db_block]

# CANDIDATES
# The sample broadcast reaches all 32 correlator taps, and the twiddle and
# bank-address registers feed the butterfly. A candidate is cloned when
# its output has less than 100 ps of slack after placement and repair,
# about an eighth of the period.
set candidate_patterns [lmap pattern {
  u_correlator.corr_sample_s*
  u_correlator.corr_sample_d*
  u_fft.twiddle_st0_word*
  u_fft.twiddle_addr_*
  u_fft.bank_rd_addr*
} {string cat $hierarchy_prefix $pattern}]
set clone_below 100.0
set loads_per_clone 8
set most_copies 8

proc output_slack {inst} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name==QN"]
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack eq ""} {
    return 1e9
  }
  return $slack
}

# The loads behind the buffer tree of a register output, and the buffers
# of that tree.
proc fanout_tree {net} {
  set buffers {}
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

set candidates {}
foreach inst [$block getInsts] {
  foreach pattern $candidate_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend candidates $inst
      break
    }
  }
}
if {![llength $candidates]} {
  error "no register matches the clone candidates"
}

# SELECTION
set selected {}
set table {}
foreach inst $candidates {
  set name [$inst getName]
  set before [output_slack $inst]
  lassign [fanout_tree [[$inst findITerm QN] getNet]] buffers sinks
  set copies [expr {min($most_copies, int(ceil([llength $sinks] / double($loads_per_clone))))}]
  if {$before < $clone_below && $copies > 1} {
    lappend selected [list $inst $buffers $sinks $copies $before]
  } else {
    dict set table $name [list [llength $sinks] 1 $before $before]
  }
}

# CLONING
# The buffer tree of a selected register goes, its loads are split
# into groups along the longer side of their bounding box, and each
# further group gets a copy of the register at the group's centre. The
# copies share D, CLK and SE with the original, and the scan stage
# stitches them like any other flop.
set clones {}
set home {}
foreach entry $selected {
  lassign $entry inst buffers sinks copies before
  set name [$inst getName]
  # remove_buffers with no instance strips every buffer of the design.
  if {[llength $buffers]} {
    set buffer_cells [get_cells $buffers]
    if {[llength $buffer_cells] != [llength $buffers]} {
      error "$name: buffer tree not found in full"
    }
    remove_buffers {*}$buffer_cells
  }
  set sinks [lindex [fanout_tree [[$inst findITerm QN] getNet]] 1]
  dict set home $name [$inst getLocation]
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set ordered [lsort -real -index 0 [lmap iterm $sinks {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
  set size [expr {int(ceil([llength $ordered] / double($copies)))}]
  for {set copy 1} {$copy < $copies} {incr copy} {
    set group [lrange $ordered [expr {$copy * $size}] [expr {($copy + 1) * $size - 1}]]
    if {![llength $group]} break
    set clone [odb::dbInst_create $block [$inst getMaster] "${name}_clone$copy"]
    set net [odb::dbNet_create $block "${name}_clone${copy}_q"]
    foreach pin {D CLK SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$clone findITerm QN] connect $net
    set x 0
    set y 0
    foreach item $group {
      set iterm [lindex $item 1]
      lassign [$iterm getAvgXY] ok load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation [expr {int($x / [llength $group])}] [expr {int($y / [llength $group])}]
    $clone setPlacementStatus PLACED
    lappend clones $name [$clone getName]
  }

  # The original keeps the first group and moves to its centre.
  set group [lrange $ordered 0 [expr {$size - 1}]]
  set x 0
  set y 0
  foreach item $group {
    lassign [[lindex $item 1] getAvgXY] ok load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  $inst setLocation [expr {int($x / [llength $group])}] [expr {int($y / [llength $group])}]
  dict set table $name [list [llength $sinks] $copies $before {}]
}
global_connect

# SLACK AFTER
# The split nets are buffered and repaired as in the placement stage, so
# that both columns compare repaired nets.
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
foreach entry $selected {
  set inst [lindex $entry 0]
  set name [$inst getName]
  set after [output_slack $inst]
  foreach {original clone} $clones {
    if {$original eq $name} {
      set after [expr {min($after, [output_slack [$block findInst $clone]])}]
    }
  }
  dict set table $name [lreplace [dict get $table $name] 3 3 $after]
}

set report [open $build_dir/reports/4_1_clone.rpt w]
puts $report [format "%-52s %6s %7s %12s %12s" register loads copies "before (ps)" "after (ps)"]
foreach name [lsort -dictionary [dict keys $table]] {
  lassign [dict get $table $name] loads copies before after
  puts $report [format "%-52s %6d %7d %12.1f %12.1f" $name $loads $copies $before $after]
}
close $report
set report [open $build_dir/reports/clones.txt w]
foreach {original clone} $clones {
  puts $report "$original $clone"
}
close $report

# A register whose worst copy is no better than the register was before
# cloning gains nothing. flow/clone_undo.tcl takes its copies out again in
# a new session, with the place where the register stood before.
set report [open $build_dir/reports/clone_undo.txt w]
foreach entry $selected {
  set name [[lindex $entry 0] getName]
  lassign [dict get $table $name] loads copies before after
  if {$after <= $before} {
    puts $report "$name [dict get $home $name]"
  }
}
close $report
puts "cloned [llength $selected] of [llength $candidates] candidate registers into [expr {[llength $clones] / 2}] copies"

write_db $build_dir/4_1_clone.odb
