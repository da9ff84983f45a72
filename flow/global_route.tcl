source flow/platform.tcl

read_db $build_dir/4_3_cts.odb
define_corners SS FF
foreach corner {SS FF} {
  foreach liberty [corner_liberty $corner] {
    read_liberty -corner $corner $liberty
  }
}
set ::clock_tree_built 1
read_sdc constraints/laudar_acq_flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# ROUTING LAYERS
# Signals stay on M2 to M7 and the clock on M4 to M7. M8 and M9 carry
# the power mesh alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# LAYER ADJUSTMENTS
# Run F3 left 15,787 of its 23,519 first-iteration markers on M2 and most
# of the rest on M3, while M5 to M7 carried little. Less M2 and M3 here
# moved a third of the M2 demand upwards, with no overflow and less wire.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.1
pin_access
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -congestion_iterations 50 -verbose

# REPAIR ON ROUTED PARASITICS
# Slew is repaired with a 20% margin, because extraction after detailed
# routing put one 53-load net 27% over the limit that this estimate had
# met (run F1).
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt

# Extraction after detailed routing took up to 24 ps from paths that
# this estimate had met (run F3), so setup is repaired with a margin. The
# ECO stage repairs hold on extracted parasitics, so 5 ps serve here.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_timing.rpt
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -scenes SS > $build_dir/reports/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scenes FF > $build_dir/reports/5_1_grt_hold.rpt
report_worst_slack -max > $build_dir/reports/5_1_grt.rpt
report_worst_slack -min >> $build_dir/reports/5_1_grt.rpt
report_tns >> $build_dir/reports/5_1_grt.rpt
report_design_area

write_db $build_dir/5_1_grt.odb
