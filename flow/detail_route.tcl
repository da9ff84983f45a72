source flow/platform.tcl

read_db $build_dir/5_1_grt.odb
foreach liberty [corner_liberty SS] {
  read_liberty $liberty
}
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTING
detailed_route \
  -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -or_seed 42 \
  -verbose 1

if {![design_is_routed]} {
  error "the design has unrouted nets"
}
check_antennas -report_file $build_dir/reports/5_2_antennas.rpt

write_db $build_dir/5_2_route.odb
