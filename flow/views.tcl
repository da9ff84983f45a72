source flow/platform.tcl

read_db $build_dir/6_final.odb
set views $build_dir/views
file mkdir $views

# ABSTRACT AND NETLIST
write_abstract_lef -bloat_occupied_layers $views/laudar_acq.lef
write_verilog -remove_cells {FILLER* TAPCELL*} $views/laudar_acq.v

# LAYOUT AND PARASITICS
# The platform has one set of extraction rules, so the SS and FF files
# hold the same extraction.
exec cp -L $build_dir/6_final.gds $views/laudar_acq.gds
foreach corner {SS FF} {
  exec cp -L $build_dir/6_final.spef $views/laudar_acq_$corner.spef
}
