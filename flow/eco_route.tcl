source flow/platform.tcl

read_db $build_dir/5_4_eco_repaired.odb
define_corners SS FF
foreach corner {SS FF} {
  foreach liberty [corner_liberty $corner] {
    read_liberty -corner $corner $liberty
  }
}
set block [ord::get_db_block]
set report [open $build_dir/reports/5_4_eco.rpt a]
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTING
# On a routed database the router can stop on a pin whose every access
# point the kept wires cover (DRT-1231), on nets that the repair never
# touched. Such a net loses its wires too, and the stage starts this
# session again (exit code 3).
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts $report "router attempt $::env(ECO_ATTEMPT): $unrouted nets without wires"
if {$unrouted} {
  # The router's messages are caught in the session, since the log file
  # is written in blocks and lags behind.
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build_dir/reports/5_4_eco_drc.rpt -or_seed 42 -verbose 1} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    set blocked_file $build_dir/reports/5_4_eco_blocked.txt
    set blocked {}
    if {[file exists $blocked_file]} {
      set handle [open $blocked_file]
      set blocked [split [string trim [read $handle]] "\n"]
      close $handle
    }
    set removed 0
    foreach {match inst_name pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} "$text\n$message"] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts $report "router stopped on $inst_name/$pin_name, which is not found"
        continue
      }
      if {"$inst_name/$pin_name" in $blocked} {
        puts $report "router stopped again on $inst_name/$pin_name"
        continue
      }
      lappend blocked "$inst_name/$pin_name"
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
      puts $report "router stopped on $inst_name/$pin_name without access point, net [$net getName] is routed again"
    }
    if {!$removed} {
      close $report
      error "detailed routing of the ECO failed and no wire is left to take off: $message"
    }
    set handle [open $blocked_file w]
    puts $handle [join $blocked "\n"]
    close $handle
    close $report
    write_db $build_dir/5_4_eco_repaired.odb
    exit 3
  }
}
if {![design_is_routed]} {
  close $report
  error "the design has unrouted nets"
}

check_antennas -report_file $build_dir/reports/5_4_eco_antennas.rpt

# Extraction reorders every wire and drops the router's patches, so the
# database is written ahead of it. It takes the stage's name only at the end.
write_db $build_dir/5_4_eco_routed.odb

# TIMING AFTER
# The rerouted nets are extracted again with the rest.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-3
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_4_eco.spef

set ::clock_tree_built 1
read_sdc constraints/laudar_acq_flow.sdc
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/5_4_eco.spef
}
sta::redirect_string_begin
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
set lines [sta::redirect_string_end]
foreach line [split [string trim $lines] "\n"] {
  puts "after $line"
  puts $report "after $line"
}
close $report
file rename -force $build_dir/5_4_eco_routed.odb $build_dir/5_4_eco.odb
