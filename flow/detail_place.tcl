source flow/platform.tcl

read_db $build_dir/3_1_global_place.odb
foreach liberty [corner_liberty SS] {
  read_liberty $liberty
}
read_sdc constraints/laudar_acq_flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# PORT BUFFERS AND ELECTRICAL REPAIR
if {[design_setting scan_enable_tree 0]} {
  set block [ord::get_db_block]
  source flow/scan_enable_tree.tcl
}
buffer_ports -inputs -outputs
repair_design

# SETUP REPAIR AT SS
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report [open $build_dir/reports/3_place.rpt w]
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $report [format "standard cells   %d (taps aside)" $cells]
puts $report [format "cell area        %.1f um2" $cell_area]
puts $report [format "utilization      %.1f %% (cells and macros over the core)" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "worst setup      %.1f ps at SS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "total negative   %.1f ps at SS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/3_place_setup.rpt
report_design_area

# Port and repair buffers need their supply pins joined.
global_connect

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
