source flow/platform.tcl

read_db $build_dir/4_2_scan.odb
define_corners SS FF
foreach corner {SS FF} {
  foreach liberty [corner_liberty $corner] {
    read_liberty -corner $corner $liberty
  }
}
read_sdc constraints/laudar_acq_flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# The platform estimates clock wires at the resistance of the lower
# layers. The tree is routed on M4 to M7, so M5 stands for it.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the eight macros on a tree of their own,
# clocked well before the flops. Their clock pins leave the clock nets
# here and join the register tree at the nearest leaf buffer afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend macro_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
if {[llength $macro_clocks] != 12} {
  error "expected 12 macro clock pins, found [llength $macro_clocks]"
}

# CLOCK TREE
# SLVT buffers throughout. The builder balances all branches, those
# behind the clock gates included. Its H-tree branch points are not moved
# off the macros: moved, they collected near the centre, and level-6
# buffers there drove leaves up to 126 um away on the far side of the
# sample buffers, which set the latest arrivals. The legalizer takes
# the few that land on a macro to its edge instead.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -no_obstruction_aware \
  -repair_clock_nets \
  -dont_use_dummy_load

# Each macro clock pin gets a leaf buffer of its own at the pin, fed from
# the input of the branch buffer above the nearest leaf buffer that drives
# flops of its former net. Hung directly on the leaf, the macro pin slowed
# the edges at the flops beside it beyond the clock slew limit (run F1). Fed
# one level above the leaves, the macro is clocked a buffer earlier than
# the flops that write it, which its 50 ps input hold wants: the tree
# stage then needed 1,840 hold buffers instead of 3,126 (run H2). The macro
# pin takes 25 fF, so its buffer is the strongest of the tree.
proc root_net_of {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set drives_flops 1
      break
    }
  }
  if {$drives_flops} {
    lassign [$driver getAvgXY] ok x y
    dict lappend leaves [[root_net_of $net] getName] [list $x $y [$driver getInst]]
  }
}

set macro_index 0
foreach entry $macro_clocks {
  lassign $entry iterm root
  if {![dict exists $leaves $root]} {
    error "no leaf buffer of $root for [[$iterm getInst] getName]"
  }
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf [dict get $leaves $root] {
    lassign $leaf x y leaf_buffer
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf_buffer
    }
  }
  set parent [[$best findITerm A] getNet]
  set branch [[$parent getFirstOutput] getInst]
  set parent [[$branch findITerm A] getNet]
  set name "clkbuf_macro_$macro_index"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Beside the pin's edge, just outside the macro's 1.08 um halo;
  # legalized below.
  set macro_box [[$iterm getInst] getBBox]
  set halo [ord::microns_to_dbu 1.08]
  set buffer_x [expr {[$macro_box xMin] - $halo - [[$buffer getMaster] getWidth]}]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[$macro_box xMax] + $halo}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s, fed from %s at %.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name [$parent getName] [ord::dbu_to_microns $best_distance]]
  incr macro_index
}

# SCAN ORDER
source flow/scan_reorder.tcl

# TIMING REPAIR
# Port budgets follow the built tree, so the SDC is read again with
# propagated clocks before any repair.
set ::clock_tree_built 1
read_sdc constraints/laudar_acq_flow.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/4_3_cts_skew.rpt
report_clock_latency -include_internal_latency >> $build_dir/reports/4_3_cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -scenes SS > $build_dir/reports/4_3_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scenes FF > $build_dir/reports/4_3_cts_hold.rpt
report_worst_slack -max > $build_dir/reports/4_3_cts.rpt
report_worst_slack -min >> $build_dir/reports/4_3_cts.rpt
report_tns >> $build_dir/reports/4_3_cts.rpt
report_design_area

write_db $build_dir/4_3_cts.odb
