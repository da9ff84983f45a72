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
set macro_repeaters {}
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

  # A macro whose feeding buffer lies farther than the repeat distance gets
  # a repeater of its own halfway along the feed, which the two pins of a
  # bank share. The repeater hangs on the net above the feeding buffer and
  # takes its place, so the macro keeps its depth in the tree. No leaf of
  # its own clock lies beside the derivative's east banks, which sit among
  # flops of the FFT's gated clock only.
  set repeat_distance [design_setting macro_feed_repeat 0]
  set feeder [[$parent getFirstOutput] getInst]
  lassign [[$feeder findITerm Y] getAvgXY] ok feeder_x feeder_y
  set feed_distance [expr {abs($feeder_x - $pin_x) + abs($feeder_y - $pin_y)}]
  if {$repeat_distance > 0 && $feed_distance > [ord::microns_to_dbu $repeat_distance] && [regexp {^BUF} [[$feeder getMaster] getName]]} {
    set trunk [[$feeder findITerm A] getNet]
    set repeater_key [list [$trunk getName] [[$iterm getInst] getName]]
    if {![dict exists $macro_repeaters $repeater_key]} {
      set repeater_name "clkbuf_macro_feed_[dict size $macro_repeaters]"
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] $repeater_name]
      set repeater_net [odb::dbNet_create $block "${repeater_name}_net"]
      $repeater_net setSigType CLOCK
      [$repeater findITerm A] connect $trunk
      [$repeater findITerm Y] connect $repeater_net
      $repeater setLocation [expr {($feeder_x + $pin_x) / 2}] [expr {($feeder_y + $pin_y) / 2}]
      $repeater setPlacementStatus PLACED
      dict set macro_repeaters $repeater_key $repeater_net
      puts [format "%s halfway between %s and %s, %.1f um apart, on %s" $repeater_name [$feeder getName] [[$iterm getInst] getName] [ord::dbu_to_microns $feed_distance] [$trunk getName]]
    }
    set parent [dict get $macro_repeaters $repeater_key]
  }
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

# SPARE FLOPS
# A spare flop was placed beside the nearest flop before the tree. One
# that now lies beyond the reach of every leaf buffer moves beside the
# nearest leaf, so that a fix clocks it over a short wire.
set spare_reach [design_setting spare_flop_reach 0]
set moved_spares {}
if {$spare_reach > 0} {
  set flop_leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf_|clkload)} [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flop_leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
        break
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![regexp {^spare_c\d+_} [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set nearest_distance 1e18
    foreach leaf $flop_leaves {
      lassign $leaf leaf_x leaf_y leaf_name
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $leaf
      }
    }
    if {$nearest_distance <= [ord::microns_to_dbu $spare_reach]} continue
    lassign $nearest leaf_x leaf_y leaf_name
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$leaf_x - [$box getDX] / 2}] [expr {$leaf_y - [$box getDY] / 2}]
    lappend moved_spares $inst
    puts [format "%s moves beside %s, %.1f um away" [$inst getName] $leaf_name [ord::dbu_to_microns $nearest_distance]]
  }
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
foreach inst $moved_spares {
  $inst setPlacementStatus FIRM
}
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
