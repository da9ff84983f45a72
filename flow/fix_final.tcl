source flow/platform.tcl

set fix_dir $build_dir/fix
read_db $fix_dir/8_2_route.odb

# No cell moved, so the placement stays legal as it was.
check_placement -verbose

write_db $fix_dir/6_final.odb
write_def $fix_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $fix_dir/6_final.v
