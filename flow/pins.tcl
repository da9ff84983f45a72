source flow/platform.tcl

read_db $build_dir/2_1_floorplan.odb
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

suppress_message PPL 70

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread the pins in bus order between two offsets along one edge, each
# on a track of the edge's layer: M4 on the west and east, M5 on the
# north and south.
proc place_edge_pins {names edge from to} {
  global die_width die_height
  set track_pitch 0.048
  set track_offset 0.012
  set count [llength $names]
  set step [expr {max(2, floor(($to - $from) / $count / $track_pitch)) * $track_pitch}]
  set first [expr {$from + (($to - $from) - $step * ($count - 1)) / 2}]
  set first [expr {$track_offset + round(($first - $track_offset) / $track_pitch) * $track_pitch}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $step}]
    switch $edge {
      west  { set location [list 0 $along]; set layer M4; set size {0.084 0.024} }
      east  { set location [list $die_width $along]; set layer M4; set size {0.084 0.024} }
      south { set location [list $along 0]; set layer M5; set size {0.024 0.084} }
      north { set location [list $along $die_height]; set layer M5; set size {0.024 0.084} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# CLOCK AND RESET
# The compute clock comes up from the package's clock bump at the
# south-west corner, with its reset beside it.
place_edge_pins {clk rst_n} west 2.0 6.0

# SAMPLES
# West, beside the ingress channel and the first sample buffer.
place_edge_pins [ports_matching {s_axis_*}] west 12.0 [expr {$die_height - 6.0}]

# EGRESS
place_edge_pins [ports_matching {m_axis_*}] east 6.0 [expr {$die_height - 6.0}]

# DESCRIPTORS AND REGISTER PORT
# North, over the scheduler and register file and clear of the FFT
# cluster, which takes the north edge of the eastern half.
place_edge_pins [ports_matching {desc_*}] north [expr {0.04 * $die_width}] [expr {0.32 * $die_width}]
place_edge_pins [ports_matching {reg_*}] north [expr {0.34 * $die_width}] [expr {[design_setting register_pins_end 0.60] * $die_width}]

# TEST
# South, east of the sample buffer row.
place_edge_pins [ports_matching {scan_*}] south [expr {0.56 * $die_width}] [expr {0.96 * $die_width}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

write_db $build_dir/2_2_pins.odb
