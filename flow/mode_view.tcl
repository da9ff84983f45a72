source flow/platform.tcl

# The reference registers of the port delays are chosen at SS on the
# extracted clock tree, and write_sdc names them, so the written file
# needs no helper of its own.
set mode $::env(VIEW_MODE)
read_db $build_dir/6_final.odb
foreach liberty [corner_liberty SS] {
  read_liberty $liberty
}
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/laudar_acq_$mode.sdc

file mkdir $build_dir/views
write_sdc -no_timestamp $build_dir/views/${design}_$mode.sdc
