source flow/platform.tcl

read_db $build_dir/6_final.odb
set views $build_dir/views
file mkdir $views

# ABSTRACT AND NETLIST
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog -remove_cells {FILLER* TAPCELL*} $views/$design.v

# LAYOUT AND PARASITICS
# The platform has one set of extraction rules, so the SS and FF files
# hold the same extraction.
exec cp -L $build_dir/6_final.gds $views/$design.gds
foreach corner {SS FF} {
  exec cp -L $build_dir/6_final.spef $views/${design}_$corner.spef
}
