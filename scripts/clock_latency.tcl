source flow/platform.tcl

# Clock insertion delay of the routed block at one corner, for the chip to
# balance its own tree against (integration notes, section Clocks). One
# corner a session, since a session with several corners mixes their clock
# latencies. Prints one table row a clock: the sinks, the earliest arrival
# on the early path, and the mean and latest arrival on the late path,
# counted from the clock pin, with the functional constraints and the
# derates that sign-off uses.
set corner $::env(CORNER)
read_db $::env(CHECK_DB)
foreach liberty [corner_liberty $corner] {
  read_liberty $liberty
}
set ::clock_tree_built 1
read_sdc constraints/laudar_acq_func.sdc
read_spef $::env(CHECK_SPEF)

# The FFT banks' write clocks have no clock-to-output arc, so
# all_registers leaves them out; every macro clock pin is added by name.
set macro_pins [get_pins -quiet -of_objects [get_cells -hierarchical *u_macro] -filter "name==clk || name==rclk || name==wclk"]
if {[llength $macro_pins] != 12} {
  puts "FAIL  [llength $macro_pins] SRAM clock pins found, 12 expected"
  exit 1
}
# A database without a clock tree still has arrivals, so the report
# first asks that each clock pin drives a tree, not the sinks themselves.
foreach clock {clk reg_clk} {
  set fanout [llength [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms]]
  if {$fanout > 4} {
    puts "FAIL  the $clock pin drives $fanout pins directly: no clock tree"
    exit 1
  }
}
foreach clock {clk reg_clk} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  if {$clock eq "clk"} {
    set names {}
    foreach pin $pins {
      dict set names [get_full_name $pin] 1
    }
    foreach pin $macro_pins {
      if {![dict exists $names [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    puts "FAIL  no clock pin on $clock"
    exit 1
  }
  set earliest ""
  set latest ""
  set sum 0.0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    foreach value [list $late $early] {
      if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        puts "FAIL  [get_full_name $pin] has no clock arrival at $corner"
        exit 1
      }
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
    set sum [expr {$sum + $late}]
  }
  puts [format "   * - ``%s``\n     - %s\n     - %d\n     - %.1f\n     - %.1f\n     - %.1f" \
    $clock $corner [llength $pins] $earliest [expr {$sum / [llength $pins]}] $latest]
}
