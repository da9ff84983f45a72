source flow/platform.tcl

read_db $build_dir/5_2_route.odb
define_corners SS FF
foreach corner {SS FF} {
  foreach liberty [corner_liberty $corner] {
    read_liberty -corner $corner $liberty
  }
}
set ::clock_tree_built 1
read_sdc constraints/laudar_acq_flow.sdc
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-3
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-3
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/5_3_route.spef
}
set block [ord::get_db_block]
set report [open $build_dir/reports/5_4_eco.rpt w]
file delete -force $build_dir/reports/5_4_eco_blocked.txt

proc timing_summary {label} {
  global report
  sta::redirect_string_begin
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  set lines [sta::redirect_string_end]
  foreach line [split [string trim $lines] "\n"] {
    puts "$label $line"
    puts $report "$label $line"
  }
}

# Master, place and connections of every cell, to find what the repair
# changed.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

timing_summary before
set before [cell_states]

# REPAIR ON EXTRACTED PARASITICS
# Small margins: the flow's extraction and sign-off's differ by a few
# picoseconds, and every new cell costs a reroute of its neighbours.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 3 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 3 -max_buffer_percent 2

# Only new and changed cells may move while they are legalized.
set after_repair [cell_states]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange [dict get $after_repair $name] 0 2]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGES
set after [cell_states]
set added {}
set changed {}
set removed {}
set touched {}
# A threshold swap in place keeps the footprint and the pin shapes, so
# its nets keep their wires.
proc same_footprint {old_master new_master} {
  set db [ord::get_db]
  set old [$db findMaster $old_master]
  set new [$db findMaster $new_master]
  return [expr {[$old getWidth] == [$new getWidth]
                && [regsub {_ASAP7_75t_\w+$} $old_master ""] eq [regsub {_ASAP7_75t_\w+$} $new_master ""]}]
}
set swapped {}
foreach name [dict keys $after] {
  if {![dict exists $before $name]} {
    lappend added $name
  } elseif {[dict get $before $name] ne [dict get $after $name]} {
    lassign [dict get $before $name] master_before location_before orient_before pins_before
    lassign [dict get $after $name] master_after location_after orient_after pins_after
    if {$location_before eq $location_after && $orient_before eq $orient_after && $pins_before eq $pins_after
        && [same_footprint $master_before $master_after]} {
      lappend swapped $name
      continue
    }
    lappend changed $name
  } else {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    lappend removed $name
    foreach net_name [lindex [dict get $before $name] 3] {
      set net [$block findNet $net_name]
      if {$net_name ne "" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched $net_name $net
      }
    }
  }
}
puts $report "cells added [llength $added], changed [llength $changed], swapped in place [llength $swapped], removed [llength $removed], nets rerouted [dict size $touched]"
foreach name $added {
  puts $report "added    $name [lindex [dict get $after $name] 0]"
}
foreach name $changed {
  lassign [dict get $before $name] master_before location_before
  lassign [dict get $after $name] master_after location_after
  puts $report "changed  $name $master_before -> $master_after, [expr {$location_before eq $location_after ? "in place" : "moved"}]"
}
foreach name $swapped {
  puts $report "swapped  $name [lindex [dict get $before $name] 0] -> [lindex [dict get $after $name] 0], wires kept"
}
foreach name $removed {
  puts $report "removed  $name [lindex [dict get $before $name] 0]"
}

# REROUTING
# Only the touched nets lose their wires. The router runs in a session of
# its own (flow/eco_route.tcl), so that it can be started again.
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/5_4_eco_congestion.rpt
close $report

write_db $build_dir/5_4_eco_repaired.odb
