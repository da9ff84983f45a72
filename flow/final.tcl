source flow/platform.tcl

# A derivative's first pass may take its routed database straight to fill,
# without the ECO and balance stages (FINAL_START=5_2_route).
set start [expr {[info exists ::env(FINAL_START)] ? $::env(FINAL_START) : "5_5_balance"}]
read_db $build_dir/$start.odb
foreach liberty [corner_liberty SS] {
  read_liberty $liberty
}

# FILL
# Plain fillers have no metal above the rails, so they can go in after
# routing. Each row takes the flavor of its neighbours, so all three are
# offered. Decap cells are left out for now.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/6_final.v
