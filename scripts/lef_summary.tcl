source flow/platform.tcl

set lef_file $::env(LEF_FILE)
read_lef $tech_lef
read_lef $lef_file
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$lef_file has no macro $design"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc rst_table {widths header rows} {
  set lines [list ".. list-table::" "   :header-rows: 1" "   :widths: $widths" ""]
  foreach row [linsert $rows 0 $header] {
    set first 1
    foreach value $row {
      lappend lines [string trimright "   [expr {$first ? "*" : " "}] - $value"]
      set first 0
    }
  }
  return [join $lines \n]
}

# SIGNAL PINS BY SIDE AND LAYER
# A pin's side is the outline edge that its shapes touch.
set sides {west 0 east 0 south 0 north 0}
set buses {}
set off_edge {}
set side_layers {}
set supply {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set x_low $width
  set y_low $height
  set x_high 0
  set y_high 0
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      incr shapes
      if {[$layer getName] ni $layers} {
        lappend layers [$layer getName]
      }
      set x_low [expr {min($x_low, [$box xMin])}]
      set y_low [expr {min($y_low, [$box yMin])}]
      set x_high [expr {max($x_high, [$box xMax])}]
      set y_high [expr {max($y_high, [$box yMax])}]
    }
  }
  if {!$shapes} {
    error "pin $name has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply $name [list [lsort $layers] $shapes]
    continue
  }
  if {$x_low <= 0} {
    set side west
  } elseif {$x_high >= $width} {
    set side east
  } elseif {$y_low <= 0} {
    set side south
  } elseif {$y_high >= $height} {
    set side north
  } else {
    lappend off_edge $name
    continue
  }
  dict incr sides $side
  foreach layer $layers {
    dict set side_layers $side $layer 1
  }
  # Each bus's place along its edge: its pins' centres, across the edge.
  set along [expr {$side in {west east} ? ($y_low + $y_high) / 2 : ($x_low + $x_high) / 2}]
  dict lappend buses [list $side [regsub {\[[0-9]+\]$} $name ""]] $along
}

# OBSTRUCTIONS
# Layers with the same rectangles share a row.
set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set obstruction_rows {}
foreach layer [lsort -dictionary [dict keys $obstructions]] {
  set boxes [lsort [dict get $obstructions $layer]]
  if {$boxes eq [list [list 0 0 $width $height]]} {
    set extent "whole outline"
  } else {
    set extent "[llength $boxes] rectangles"
  }
  dict lappend obstruction_rows $extent $layer
}

# REPORT
set report {}
lappend report "The abstract ([file tail $lef_file]) is [microns $width] x [microns $height] um."
lappend report ""
set rows {}
dict for {side count} $sides {
  set layers [expr {$count ? [lsort -dictionary [dict keys [dict get $side_layers $side]]] : {}}]
  lappend rows [list $side $count [join $layers {, }]]
}
lappend rows [list total [tcl::mathop::+ {*}[dict values $sides]] ""]
lappend report [rst_table {30 30 40} {Side {Signal pins} Layers} $rows]
lappend report ""

# Buses along each edge, from the south-west corner, with the smallest
# distance between neighbouring pins of the bus.
set rows {}
foreach key [lsort -command {apply {{a b} {
    global buses
    set order {west 0 north 1 east 2 south 3}
    set c [expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}]
    if {$c} {return $c}
    return [expr {[tcl::mathfunc::min {*}[dict get $buses $a]] < [tcl::mathfunc::min {*}[dict get $buses $b]] ? -1 : 1}]
  }}} [dict keys $buses]] {
  lassign $key side bus
  set positions [lsort -integer [dict get $buses $key]]
  set pitch ""
  for {set i 1} {$i < [llength $positions]} {incr i} {
    set step [expr {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]]}]
    if {$pitch eq "" || $step < $pitch} {
      set pitch $step
    }
  }
  lappend rows [list $side ``$bus`` [llength $positions] [microns [lindex $positions 0]] [microns [lindex $positions end]] \
    [expr {$pitch eq "" ? "" : [microns $pitch]}]]
}
lappend report [rst_table {12 28 12 16 16 16} {Side Bus Pins {From (um)} {To (um)} {Pitch (um)}} $rows]
lappend report ""
set rows {}
dict for {name entry} $supply {
  lassign $entry layers shapes
  lappend rows [list $name [join $layers {, }] $shapes]
}
lappend report [rst_table {30 40 30} {{Supply pin} Layers Shapes} $rows]
lappend report ""
set rows {}
dict for {extent layers} $obstruction_rows {
  lappend rows [list [join $layers {, }] $extent]
}
lappend report [rst_table {60 40} {{Obstruction layers} Extent} $rows]

puts [join $report \n]
if {[llength $off_edge]} {
  puts stderr "LEF SUMMARY FAIL: [llength $off_edge] signal pins lie on no edge: [lrange $off_edge 0 9]"
  exit 1
}
set channel [open $::env(LEF_SUMMARY) w]
puts $channel [join $report \n]
close $channel
