source flow/platform.tcl

read_db $::env(CHECK_DB)
foreach liberty [corner_liberty SS] {
  read_liberty $liberty
}
set ::clock_tree_built 1
read_sdc constraints/laudar_acq_func.sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# INSERTION DELAY AND SKEW AT SS
# Every clock pin of a flop or SRAM on the compute clock, gated branches
# included. The targets are 350 ps from the clk pin and 80 ps between
# the earliest and latest sink.
set insertion_limit 350.0
set skew_limit 80.0
# The FFT banks' write clocks have checks but no clock-to-output arc, so
# all_registers leaves them out. Every macro clock pin is added by name.
set pins [all_registers -clock clk -edge_triggered -clock_pins]
if {![llength $pins]} {
  puts "FAIL  no clock pin on clk"
  exit 1
}
set macro_pins [get_pins -quiet -of_objects [get_cells -hierarchical *u_macro] -filter "name==clk || name==rclk || name==wclk"]
if {[llength $macro_pins] != 12} {
  puts "FAIL  [llength $macro_pins] SRAM clock pins found, 12 expected"
  exit 1
}
set names {}
foreach pin $pins {
  dict set names [get_full_name $pin] 1
}
foreach pin $macro_pins {
  if {![dict exists $names [get_full_name $pin]]} {
    lappend pins $pin
  }
}
set arrivals {}
foreach pin $pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    puts "FAIL  [get_full_name $pin] has no clock arrival"
    exit 1
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set sum 0.0
foreach entry $arrivals {
  set sum [expr {$sum + [lindex $entry 0]}]
}
set skew [expr {$latest - $earliest}]
puts [format "sinks     %d" [llength $arrivals]]
puts [format "earliest  %.1f ps at %s" $earliest $earliest_pin]
puts [format "mean      %.1f ps" [expr {$sum / [llength $arrivals]}]]
puts [format "latest    %.1f ps at %s" $latest $latest_pin]

# SRAM CLOCK FEEDS
# Each SRAM clock buffer hangs on a branch net one level up. Its distance
# from the branch buffer and the slew on that net are listed, since a long
# feed slows the flops on the same net.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach pin $macro_pins {
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  if {$driver eq ""} {
    puts "FAIL  [get_full_name $pin] has no driver"
    exit 1
  }
  set buffer [get_cells -of_objects $driver]
  set feed_pin [lindex [get_pins -quiet -of_objects $buffer -filter "direction==input"] 0]
  set feed [[$block findInst [get_full_name $buffer]] findITerm [get_property $feed_pin name]]
  set source [lindex [get_pins -quiet -of_objects [get_nets -of_objects $feed_pin] -filter "direction==output"] 0]
  set source_cell [get_cells -of_objects $source]
  set branch [[$block findInst [get_full_name $source_cell]] findITerm [get_property $source name]]
  lassign [lrange [$feed getAvgXY] 1 2] x y
  lassign [lrange [$branch getAvgXY] 1 2] from_x from_y
  set length [expr {double(abs($x - $from_x) + abs($y - $from_y)) / $units}]
  set slew 0.0
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $feed_pin] -filter "direction==input"] {
    set slew [expr {max($slew, [get_property $load slew_max])}]
  }
  puts [format "INFO  %s %.1f ps, buffer %s %.1f um from %s, slew on that net %.1f ps" \
    [get_full_name $pin] [get_property $pin arrival_max_rise] [get_full_name $buffer] $length [get_full_name $source_cell] $slew]
}

set failures 0
if {$latest > $insertion_limit} {
  puts [format "FAIL  insertion delay %.1f ps, above %.0f ps" $latest $insertion_limit]
  incr failures
} else {
  puts [format "PASS  insertion delay %.1f ps, at most %.0f ps" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  puts [format "FAIL  skew %.1f ps, above %.0f ps" $skew $skew_limit]
  incr failures
} else {
  puts [format "PASS  skew %.1f ps, at most %.0f ps" $skew $skew_limit]
}
exit [expr {$failures ? 1 : 0}]
