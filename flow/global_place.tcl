source flow/platform.tcl

read_db $build_dir/2_5_scan.odb
foreach liberty [corner_liberty SS] {
  read_liberty $liberty
}
read_sdc constraints/laudar_acq_flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only
# the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# The target density leaves the cells some spread above the 52% start,
# and room for the buffers that repair adds.
# CI (PLACE_EFFORT=ci) leaves out the timing-driven mode, whose resizer
# passes take about 900 of this stage's 1,000 s on 4 threads. That placement
# serves the constraint, floorplan and supply checks, not timing.
if {[info exists ::env(PLACE_EFFORT)] && $::env(PLACE_EFFORT) eq "ci"} {
  global_placement -routability_driven -density 0.62
} else {
  global_placement -timing_driven -routability_driven -density 0.62
}

# Buffers from the timing-driven placer need their supply pins joined.
global_connect

write_db $build_dir/3_1_global_place.odb
