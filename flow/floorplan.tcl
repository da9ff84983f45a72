source flow/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach liberty [corner_liberty SS] {
  read_liberty $liberty
}
read_verilog $build_dir/1_2_yosys.v
link_design $design

# AREA AT THE START
# Every flop is counted at the size of its scan twin, which replaces it
# before placement.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE AND DIE
# The outline is frozen at the figures that the specification derives
# (a 1.6:1 core at 52% starting utilization, sides on the 0.432 um and
# 2.16 um grid), so that a netlist change can't move the die, the bump
# feed points or the pin pitch. The margin leaves room for the pins and
# the core ring of end caps.
set core_width [design_setting core_width 227.232]
set core_height [design_setting core_height 142.560]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $build_dir/reports/2_1_floorplan.rpt w]
puts $report [format "cell area     %10.1f um2 (flops at their scan twin's size)" $cell_area]
puts $report [format "macro area    %10.1f um2" $macro_area]
puts $report [format "core          %10.3f x %.3f um" $core_width $core_height]
puts $report [format "die           %10.3f x %.3f um" $die_width $die_height]
puts $report [format "utilization   %10.1f %%" $start_utilization]
close $report

write_db $build_dir/2_1_floorplan.odb
