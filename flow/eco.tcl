source flow/platform.tcl

read_db $build_dir/6_final.odb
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
set_routing_layers -signal M2-M7 -clock M4-M7
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}
set block [ord::get_db_block]

# STARTING POINT
# Every cell's master and place, so that the nets of changed cells lose
# their wires before the router runs again.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
remove_fillers
set before [cell_states]
global_route -start_incremental

# REPAIR ON EXTRACTED PARASITICS
# Slews first, then hold with a small margin, then setup. A 15 ps margin
# added 1,980 buffers and moved so many cells that the router lost the
# access to a pin (DRT-1231).
repair_design
repair_timing -hold -hold_margin 5 -max_buffer_percent 1
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# REROUTING
# Nets of every new, resized or moved cell are routed again.
set after [cell_states]
set touched {}
foreach name [dict keys $after] {
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# The router stops on a pin whose every access point is covered by the
# wires kept from the first route (DRT-1231, seen on a scan-enable pin
# that no repair touched), so the nets of such pins are routed again too.
pin_access
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {![llength [$iterm getPrefAccessPoints]]} {
      puts "no access point: [$inst getName]/[[$iterm getMTerm] getName]"
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "cells changed [expr {[dict size $after] - [dict size $before]}] added, nets rerouted [dict size $touched]"
global_route -end_incremental -congestion_report_file $build_dir/reports/6_1_eco_congestion.rpt
detailed_route -output_drc $build_dir/reports/6_1_eco_route_drc.rpt -or_seed 42 -verbose 1
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

set report [open $build_dir/reports/6_1_eco.rpt w]
puts $report "cells added [expr {[dict size $after] - [dict size $before]}], nets rerouted [dict size $touched]"
close $report

write_db $build_dir/6_1_eco.odb
write_def $build_dir/6_1_eco.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/6_1_eco.v
