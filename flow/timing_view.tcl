source flow/platform.tcl

# One corner a session, since with several corners loaded the fast view
# takes the slow clock-to-output delays.
set corner $::env(VIEW_CORNER)
read_db $build_dir/6_final.odb
foreach liberty [corner_liberty $corner] {
  read_liberty $liberty
}
set ::clock_tree_built 1
read_sdc constraints/laudar_acq_views.sdc
read_spef $build_dir/6_final.spef

file mkdir $build_dir/views
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/${design}_$corner.lib
