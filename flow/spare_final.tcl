source flow/platform.tcl

set spare_dir $build_dir/spare
read_db $spare_dir/7_2_route.odb

# FILL
# The released fill goes back first, each cell under its own name and in
# its own place. Only the sites that the spares left open get new fill,
# with a prefix of its own.
set block [ord::get_db_block]
set db [ord::get_db]
set handle [open $spare_dir/released_fill.txt]
set restored 0
while {[gets $handle line] >= 0} {
  lassign $line name master_name x y orient status
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
close $handle
puts "released fill restored: $restored cells"
filler_placement -prefix FILLER_ECO_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# The spares are dont_touch and were connected when placed.
suppress_message ODB 383
global_connect

write_db $spare_dir/6_final.odb
write_def $spare_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $spare_dir/6_final.v
