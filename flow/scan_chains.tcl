source flow/platform.tcl

read_db $build_dir/4_1_clone.odb
foreach liberty [corner_liberty SS] {
  read_liberty $liberty
}
read_sdc constraints/laudar_acq_flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin leads back to,
# through clock gates and buffers.
proc clock_port {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set domains {clk {} reg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "[$inst getName]: clock pin not traced to clk or reg_clk"
  }
  lassign [centre $inst] x y
  dict lappend domains $port [list $x $y $inst]
}

# CHAIN ORDER
# The compute flops are cut into 15 vertical strips of equal count. Each
# chain climbs the western half of its strip and comes down the eastern
# half, so it starts and ends near the scan pins on the south edge. The
# register clock domain has chain 15 to itself.
proc strip_order {flops} {
  set by_x [lsort -integer -index 0 $flops]
  set middle [lindex $by_x [expr {[llength $by_x] / 2}] 0]
  set west {}
  set east {}
  foreach flop $by_x {
    if {[lindex $flop 0] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  set order {}
  foreach flop [lsort -integer -index 1 $west] {
    lappend order [lindex $flop 2]
  }
  foreach flop [lsort -integer -decreasing -index 1 $east] {
    lappend order [lindex $flop 2]
  }
  return $order
}

set compute_chains 15
set compute [lsort -integer -index 0 [dict get $domains clk]]
set per_chain [expr {int(ceil([llength $compute] / double($compute_chains)))}]
set chains {}
for {set chain 0} {$chain < $compute_chains} {incr chain} {
  lappend chains [strip_order [lrange $compute [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
}
lappend chains [strip_order [dict get $domains reg_clk]]

# A chain that ended on the first stage of a synchronizer would give that
# stage a second load, so such a flop moves one place up its chain.
set ordered {}
foreach chain $chains {
  if {[string match *sync_stage1* [[lindex $chain end] getName]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }
  lappend ordered $chain
}
set chains $ordered

# STITCHING
# SDFH has only QN, so every link inverts. The scan pins get buffers of
# their own, placed at the pins.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin]]
}

set report [open $build_dir/reports/scan_chains.tsv w]
puts $report "chain\tposition\tflop"
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$input_buffer findITerm Y] connect $net
  $input_buffer setLocation {*}[pin_location $scan_in]
  $input_buffer setPlacementStatus PLACED

  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
    puts $report "$chain\t$position\t[$flop getName]"
    incr position
  }

  # The output buffer of the port was driven by a tie cell until now.
  set output_buffer [[[$scan_out getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$output_buffer getMaster] getName]]} {
    error "scan_out\[$chain\] has no output buffer"
  }
  set old_net [[$output_buffer findITerm A] getNet]
  [$output_buffer findITerm A] disconnect
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old_net
  }
  [$output_buffer findITerm A] connect $net
}
close $report
global_connect

# REPAIR
# Chains cross their strips once, from the pins, so long links get
# buffers here. Hold in shift mode is repaired after the clock tree.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

set flops 0
foreach chain $chains {
  incr flops [llength $chain]
}
set report [open $build_dir/reports/4_2_scan.rpt w]
puts $report "scan chains 16, flops $flops"
for {set chain 0} {$chain < 16} {incr chain} {
  puts $report "chain $chain: [llength [lindex $chains $chain]] flops"
}
close $report

write_db $build_dir/4_2_scan.odb
