set database_file $::env(CHECK_DB)
read_db $database_file
set block [ord::get_db_block]

proc area_of {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Every sink pin behind a net, through any buffers on the way.
proc sinks_through_buffers {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks "port/[$bterm getName]"
    }
  }
  return $sinks
}

# A buffer serves only the scan chains when all it drives is scan inputs
# and scan-out ports.
proc on_scan_link {inst} {
  set sinks [sinks_through_buffers [[$inst findITerm Y] getNet]]
  if {![llength $sinks]} {
    return 0
  }
  foreach sink $sinks {
    if {![string match SDFH*/SI $sink] && ![string match port/scan_out* $sink]} {
      return 0
    }
  }
  return 1
}

# A buffer sits on an input path when the buffers ahead of it lead back
# to an input port.
proc from_input_port {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

# CLASSES
# The first rule that matches decides. Names come from the flow: clones
# from flow/clone.tcl, scan-in buffers from flow/scan_chains.tcl, clock
# buffers from the tree builder and flow/cts.tcl, and the rest from the
# repair commands.
set classes {
  logic         "Logic from synthesis"
  synth_buffer  "Buffers from synthesis"
  flop          "Flops"
  clock_gate    "Clock gates"
  clone         "Register clones"
  port_buffer   "Port buffers"
  repair        "Repair buffers, functional"
  repair_scan   "Repair buffers, scan links"
  hold_port     "Hold buffers, input ports"
  hold          "Hold buffers, internal"
  hold_scan     "Hold buffers, scan links"
  scan_in       "Scan-in buffers"
  clock_tree    "Clock tree buffers"
}
set excluded_classes {
  spare_flop    "Spare flops"
  spare_logic   "Spare gates and ties"
  macro         "SRAM macros"
  tap_fill      "Taps, end caps and fillers"
}
foreach {class label} [concat $classes $excluded_classes] {
  dict set count $class 0
  dict set area $class 0.0
}

set unclassed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set class macro
  } elseif {[string match spare_* $name]} {
    set class [expr {[regexp {^(SDF|DFF)} $master_name] ? "spare_flop" : "spare_logic"}]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    set class tap_fill
  } elseif {[regexp {_clone[0-9]+$} $name]} {
    set class clone
  } elseif {[regexp {^(SDF|DFF)} $master_name]} {
    set class flop
  } elseif {[string match ICG* $master_name]} {
    set class clock_gate
  } elseif {[regexp {^(clkbuf_|clkload|delaybuf_)} $name]} {
    set class clock_tree
  } elseif {[string match hold* $name]} {
    if {[on_scan_link $inst]} {
      set class hold_scan
    } elseif {[from_input_port $inst]} {
      set class hold_port
    } else {
      set class hold
    }
  } elseif {[string match scan_in_buffer_* $name]} {
    set class scan_in
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set class port_buffer
  } elseif {[regexp {^(place|load_slew|wire|rebuffer|split|clone)[0-9]*$} $name]} {
    set class [expr {[on_scan_link $inst] ? "repair_scan" : "repair"}]
  } elseif {[regexp {^_[0-9]+_$} $name]} {
    set class [expr {[string match BUF* $master_name] ? "synth_buffer" : "logic"}]
  } else {
    lappend unclassed "$name ($master_name)"
    continue
  }
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + [area_of $master]}]
}

# TABLE
puts "Cell classes of $database_file"
puts ""
puts [format "%-32s %8s %12s" class cells "area (um2)"]
set total_cells 0
set total_area 0.0
foreach {class label} $classes {
  puts [format "%-32s %8d %12.1f" $label [dict get $count $class] [dict get $area $class]]
  incr total_cells [dict get $count $class]
  set total_area [expr {$total_area + [dict get $area $class]}]
}
puts [format "%-32s %8d %12.1f" "Standard cells" $total_cells $total_area]
puts ""
puts "Not counted:"
foreach {class label} $excluded_classes {
  puts [format "%-32s %8d %12.1f" $label [dict get $count $class] [dict get $area $class]]
}

if {[llength $unclassed]} {
  puts ""
  puts "CELL CLASSES FAIL: [llength $unclassed] instances match no class, for example"
  foreach item [lrange $unclassed 0 9] {
    puts "  $item"
  }
  exit 1
}
