set role $::env(PORT_SLACK_ROLE)
set corner $::env(VIEW_CORNER)
set build_dir $::env(BUILD_DIR)
set out_dir $::env(PORT_SLACK_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set view_design [expr {[info exists ::env(VIEW_DESIGN)] ? $::env(VIEW_DESIGN) : "laudar_acq"}]

# PORT GROUPS
# Ports, direction and the checks that must find paths. The clock pins
# and the resets stay out of the interface groups, and the resets have no
# hold check in functional mode.
set groups {
  {s_axis_*         input  {setup hold}}
  {s_axis_*         output {setup hold}}
  {m_axis_*         input  {setup hold}}
  {m_axis_*         output {setup hold}}
  {desc_*           input  {setup hold}}
  {desc_*           output {setup hold}}
  {reg_*            input  {setup hold}}
  {reg_*            output {setup hold}}
  {scan_in*         input  {setup hold}}
  {rst_n            input  {setup}}
  {reg_rst_n        input  {setup}}
}
set reset_ports {rst_n reg_rst_n}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc group_ports {pattern direction} {
  global reset_ports
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [get_ports -quiet $pattern] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne $direction} continue
    if {$name in $clock_ports} continue
    if {$name in $reset_ports && [string first * $pattern] >= 0} continue
    lappend ports $port
  }
  return $ports
}

# Worst slack over the group, with its start and end, or nothing.
proc worst_path {ports direction check} {
  set end_option [expr {$direction eq "input" ? "-from" : "-to"}]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst {}
  foreach path_end [find_timing_paths $end_option $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

# Port delays of the block's SDC count from a reference register's clock
# pin. The model has no such pin, so each delay is moved by that pin's
# arrival at this corner: late for -max, early for -min, as the timer
# takes it. The global derates stay, as a chip's constraints would apply
# them to the model too, and the macros' own derates have no cell left.
proc write_wrapper_sdc {source target references_name} {
  upvar $references_name references
  set text [read_file $source]
  regsub -all {\\\n\s*} $text { } text
  set lines {}
  foreach line [split $text \n] {
    if {$line eq "" || [string match #* $line]} continue
    if {[regexp {^current_design } $line]} continue
    if {[regexp {^set_timing_derate .*get_lib_cells} $line]} continue
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command delay before pin after]} {
      if {[regexp -- {-clock_fall|-network_latency_included|-source_latency_included} $line]} {
        error "unexpected option in: $line"
      }
      if {![regexp -- {-(max|min) } $line -> side]} {
        error "no -max or -min in: $line"
      }
      if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
        error "no clock in: $line"
      }
      set arrival [get_property [get_pins $pin] arrival_${side}_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no clock arrival at $pin"
      }
      dict set references [list $clock $pin] $side $arrival
      if {$command eq "set_input_delay"} {
        set delay [expr {$delay + $arrival}]
      } else {
        set delay [expr {$delay - $arrival}]
      }
      set line "$command [format %.4f $delay] $before$after"
    }
    if {[regexp {get_pins|get_cells|get_nets} $line]} {
      error "the model has no internal objects for: $line"
    }
    lappend lines $line
  }
  set channel [open $target w]
  puts $channel [join $lines \n]
  close $channel
}

proc write_wrapper_netlist {netlist target} {
  global view_design
  set channel [open $netlist]
  set declarations {}
  set names {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $channel
  if {![llength $names]} {
    error "no port declarations in $netlist"
  }
  set connections {}
  foreach name $names {
    lappend connections ".$name\($name\)"
  }
  set channel [open $target w]
  puts $channel "module ${view_design}_wrapper ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $view_design block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
}

# ROUTED BLOCK OR MODEL
set references {}
if {$role eq "flat"} {
  source flow/platform.tcl
  read_db $build_dir/6_final.odb
  foreach liberty [corner_liberty $corner] {
    read_liberty $liberty
  }
  read_spef $build_dir/6_final.spef
  set ::clock_tree_built 1
  read_sdc constraints/laudar_acq_func.sdc
  write_sdc -no_timestamp $out_dir/flat_$corner.sdc
  write_wrapper_sdc $out_dir/flat_$corner.sdc $out_dir/wrapper_$corner.sdc references
} elseif {$role eq "model"} {
  # The block is timed through its model alone. The buffer library only
  # supplies the driving cell that the SDC names.
  read_liberty $build_dir/views/${view_design}_$corner.lib
  read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*]
  write_wrapper_netlist $build_dir/views/$view_design.v $out_dir/${view_design}_wrapper.v
  read_verilog $out_dir/${view_design}_wrapper.v
  link_design ${view_design}_wrapper
  read_sdc $out_dir/wrapper_$corner.sdc
} else {
  error "PORT_SLACK_ROLE must be flat or model"
}

# WORST SLACK PER GROUP
set rows {}
foreach group $groups {
  lassign $group pattern direction checks
  set ports [group_ports $pattern $direction]
  foreach check $checks {
    set worst [expr {[llength $ports] ? [worst_path $ports $direction $check] : {}}]
    if {$worst eq {}} {
      set worst {none - -}
    }
    lappend rows [join [list $pattern $direction $check {*}$worst] \t]
  }
}
dict for {key arrivals} $references {
  lappend rows [join [list reference {*}$key [dict get $arrivals max] [dict get $arrivals min]] \t]
}

set channel [open $out_dir/${role}_$corner.tsv w]
puts $channel [join $rows \n]
close $channel
