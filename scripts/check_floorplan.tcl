source flow/platform.tcl

set placed_file $::env(CHECK_DB)
read_db $placed_file
foreach liberty [corner_liberty SS] {
  read_liberty $liberty
}
set block [ord::get_db_block]
set failures 0

proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_middle [expr {($core_left + $core_right) / 2}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set die_right [microns [[$block getDieArea] xMax]]
set die_top [microns [[$block getDieArea] yMax]]

# UTILIZATION
# The start is the netlist that enters placement, scan flops and taps
# included. The placed figure follows, for the record.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(BUILD_DIR)/2_5_scan.odb
set used 0.0
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  set used [expr {$used + [area_of [$inst getMaster]]}]
}
set start_utilization [expr {100 * $used / $core_area}]
verdict [expr {abs($start_utilization - 52.0) <= 1.5}] [format "utilization at the start %.1f%% (52%% +/- 1.5)" $start_utilization]
set used 0.0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  set used [expr {$used + [area_of [$inst getMaster]]}]
}
puts [format "INFO  utilization as placed %.1f%% (fill aside)" [expr {100 * $used / $core_area}]]

set width [expr {$core_right - $core_left}]
set height [expr {$core_top - $core_bottom}]
verdict [expr {abs($width / $height - 1.6) <= 0.05}] [format "outline %.2f x %.2f um, %.3f:1 (1.6:1)" $width $height [expr {$width / $height}]]

# MACROS
set buffers {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend buffers $inst }
    fakeregfile_128x64 { lappend banks $inst }
  }
}
verdict [expr {[llength $buffers] == 4 && [llength $banks] == 4}] "four sample buffers and four FFT banks"
set macros [concat $buffers $banks]

# Boxes that only touch do not overlap. The tolerance absorbs the rounding
# of database units into microns.
proc overlap {a b} {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  set tolerance 0.0005
  return [expr {$a_left < $b_right - $tolerance && $b_left < $a_right - $tolerance && $a_bottom < $b_top - $tolerance && $b_bottom < $a_top - $tolerance}]
}

# The side that a macro's signal pins face, from its placed clock pin.
proc pin_side {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk}} {
      lassign [box_of $iterm] left
      lassign [box_of $inst] inst_left bottom inst_right
      return [expr {abs($left - $inst_left) < abs($left - $inst_right) ? "west" : "east"}]
    }
  }
  return none
}

# Free distance from a macro's pin edge to the next macro or the core edge,
# measured along the macro's height.
proc channel_width {inst side} {
  global macros core_left core_right
  lassign [box_of $inst] left bottom right top
  set reach [expr {$side eq "west" ? $left - $core_left : $core_right - $right}]
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_of $other] other_left other_bottom other_right other_top
    if {$other_bottom >= $top || $other_top <= $bottom} continue
    if {$side eq "west" && $other_right <= $left} {
      set reach [expr {min($reach, $left - $other_right)}]
    } elseif {$side eq "east" && $other_left >= $right} {
      set reach [expr {min($reach, $other_left - $right)}]
    }
  }
  return $reach
}

set site_width 0.054
set row_height 0.27
foreach inst $macros {
  set name [$inst getName]
  lassign [box_of $inst] left bottom right top
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
  verdict [expr {$left >= $core_left && $bottom >= $core_bottom && $right <= $core_right && $top <= $core_top}] "$name lies in the core"
  set on_sites [expr {abs(fmod($left - $core_left + 1e-6, $site_width)) < 2e-6}]
  set on_rows [expr {abs(fmod($bottom - $core_bottom + 1e-6, $row_height)) < 2e-6}]
  set on_tracks [expr {abs(fmod($bottom - 0.0 + 1e-6, 0.048)) < 2e-6}]
  verdict [expr {$on_sites && $on_rows && $on_tracks}] "$name at ($left, $bottom) is on the site, row and M4 track grid"
  verdict [expr {[$inst getOrient] in {R0 MY}}] "$name orientation [$inst getOrient] keeps its M4 pins on track"
  foreach other $macros {
    if {$other ne $inst && [overlap [box_of $inst] [box_of $other]]} {
      verdict 0 "$name overlaps [$other getName]"
    }
  }
  set halo [$inst getHalo]
  verdict [expr {$halo ne "NULL" && min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) >= [ord::microns_to_dbu 1.0]}] "$name has a halo of 1 um or more"
}

foreach inst $buffers {
  set name [$inst getName]
  lassign [box_of $inst] left bottom right top
  verdict [expr {$right <= $core_middle && abs($bottom - $core_bottom) < 1e-6}] "$name stands on the south edge of the western half"
  set side [pin_side $inst]
  set channel [channel_width $inst $side]
  set back [channel_width $inst [expr {$side eq "west" ? "east" : "west"}]]
  verdict [expr {$channel >= 8.0 && $back <= 1.0}] [format "%s faces %s into a %.1f um channel, back to back with its pair (%.2f um)" $name $side $channel $back]
}
foreach inst $banks {
  set name [$inst getName]
  lassign [box_of $inst] left bottom right top
  verdict [expr {$left >= $core_middle}] "$name is in the eastern half"
  set side [pin_side $inst]
  set channel [channel_width $inst $side]
  set facing 0
  foreach other $banks {
    lassign [box_of $other] other_left other_bottom other_right other_top
    if {$other_bottom < $top && $other_top > $bottom && [pin_side $other] ne $side} {
      if {($side eq "east" && $other_left > $right) || ($side eq "west" && $other_right < $left)} {
        set facing 1
      }
    }
  }
  verdict [expr {$channel >= 8.0 && $facing}] [format "%s faces %s into the central channel of %.1f um" $name $side $channel]
}
set cluster_top 0
foreach inst $banks {
  set cluster_top [expr {max($cluster_top, [lindex [box_of $inst] 3])}]
}
verdict [expr {$core_top - $cluster_top < 2.16}] [format "FFT cluster is flush with the north edge (%.2f um below it)" [expr {$core_top - $cluster_top}]]

# KEEP-OUTS
set rows_in_halos 0
set cells_in_halos 0
set halo_boxes {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} continue
  lassign [box_of $inst] left bottom right top
  lappend halo_boxes [list [expr {$left - [microns [$halo xMin]]}] [expr {$bottom - [microns [$halo yMin]]}] \
    [expr {$right + [microns [$halo xMax]]}] [expr {$top + [microns [$halo yMax]]}]]
}
foreach row [$block getRows] {
  foreach halo $halo_boxes {
    if {[overlap [box_of $row] $halo]} {
      incr rows_in_halos
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  foreach halo $halo_boxes {
    if {[overlap [box_of $inst] $halo]} {
      incr cells_in_halos
    }
  }
}
verdict [expr {$rows_in_halos == 0 && $cells_in_halos == 0}] "no row and no cell within a macro halo ($rows_in_halos rows, $cells_in_halos cells)"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
verdict [expr {$soft >= [llength $macros]}] "a soft blockage before each macro pin edge ($soft)"

# PINS
proc edge_of {bterm} {
  global die_right die_top
  lassign [box_of [lindex [$bterm getBPins] 0]] left bottom right top
  if {$left <= 0.0} { return west }
  if {$right >= $die_right} { return east }
  if {$bottom <= 0.0} { return south }
  if {$top >= $die_top} { return north }
  return inside
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge [edge_of $bterm]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  switch -glob $name {
    s_axis_* { set wanted west }
    m_axis_* { set wanted east }
    desc_* - reg_* { set wanted north }
    scan_* { set wanted south }
    clk - rst_n {
      lassign [box_of [lindex [$bterm getBPins] 0]] left bottom
      set wanted [expr {($edge eq "west" && $bottom < 10.0) || ($edge eq "south" && $left < 10.0) ? $edge : "south-west corner"}]
    }
    default { set wanted "no rule" }
  }
  if {$edge ne $wanted || $layer ni {M4 M5}} {
    lappend misplaced "$name ($edge, $layer, wanted $wanted)"
  }
}
verdict [expr {[llength $misplaced] == 0}] "signal pins on their sides on M4 or M5 [lrange $misplaced 0 4]"
foreach net_name {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  verdict [expr {[lsort -unique $layers] eq "M9"}] "$net_name pins on M9 only"
}

# ROUTING LAYERS
# Nothing but the supply nets may use M8 or M9, in wires or in the flow's
# own routing settings.
set high_signals {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        lappend high_signals [$net getName]
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high_signals [$net getName]
      }
    }
  }
}
verdict [expr {[llength $high_signals] == 0}] "no signal wire above M7 [lrange [lsort -unique $high_signals] 0 4]"
set settings {}
foreach script [glob flow/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> options]} {
      lappend settings [list $script $options]
    }
  }
  close $file
}
set bad_settings {}
foreach setting $settings {
  lassign $setting script options
  foreach {option range} $options {
    if {![regexp {^M\d-M(\d)$} $range -> top] || $top > 7} {
      lappend bad_settings "$script $option $range"
    }
  }
}
verdict [expr {[llength $settings] > 0 && [llength $bad_settings] == 0}] "flow routing layers end at M7 ([llength $settings] settings) $bad_settings"

# POWER
foreach net_name {VDD VSS} {
  set broken [catch {check_power_grid -net $net_name} message]
  verdict [expr {!$broken}] "$net_name grid connects every supply pin[expr {$broken ? " ($message)" : ""}]"
}
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict [expr {[llength $floating] == 0}] "every supply pin on VDD or VSS [lrange $floating 0 4]"

# SCAN
# Every edge-triggered flop is a scan flop whose enable comes from scan_en,
# directly or through buffers. The trace follows the whole path, and the
# enable must be a tree, not a series of slew buffers.
proc enable_depth {net port_name} {
  set depth 0
  set seen {}
  while {![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return $depth
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      return -1
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
  }
  return -1
}
set enable_limit [design_setting scan_enable_depth 31]
set enable_deepest 0
set enable_deepest_flop ""
set plain {}
set unenabled {}
set flops 0
set spare_flops 0
set spare_chained {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match ICG* $master_name]} continue

  # Spare flops stay off the chains, with scan input and enable on their
  # cluster's tie net.
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    foreach pin {SI SE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || ![string match spare_*_lo [$net getName]]} {
        lappend spare_chained "[$inst getName]/$pin"
      }
    }
    continue
  }
  incr flops
  if {![regexp {^SDF[HL]x} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
    continue
  }
  set enable [[$inst findITerm SE] getNet]
  set depth [expr {$enable eq "NULL" ? -1 : [enable_depth $enable scan_en]}]
  if {$depth < 0} {
    lappend unenabled [$inst getName]
  } elseif {$depth > $enable_deepest} {
    set enable_deepest $depth
    set enable_deepest_flop [$inst getName]
  }
}
verdict [expr {$flops > 0 && [llength $plain] == 0}] "all $flops flops are scan flops [lrange $plain 0 4]"
verdict [expr {[llength $unenabled] == 0}] "every scan enable comes from scan_en [lrange $unenabled 0 4]"
verdict [expr {$enable_deepest <= $enable_limit}] "scan_en reaches every flop through at most $enable_limit buffers (deepest $enable_deepest, at $enable_deepest_flop)"
if {$spare_flops} {
  verdict [expr {[llength $spare_chained] == 0}] "all $spare_flops spare flops are off the chains, scan input and enable tied [lrange $spare_chained 0 4]"
}

# Once stitched, every chain leads back from scan_out[k] to scan_in[k]
# through the QN to SI links of its flops, possibly through buffers and
# inverters, and every scan flop is in exactly one chain.
set stitched 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    set stitched 1
    break
  }
}
if {!$stitched} {
  puts "INFO  no scan input is connected yet, so there are no chains to trace"
} else {
  set chained 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set length 0
    set reached 0
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
      set source [lindex [lmap port [$net getBTerms] {$port getName}] 0]
      if {$source eq "scan_in\[$chain\]"} {
        set reached 1
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        incr length
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    verdict $reached "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
    incr chained $length
  }
  verdict [expr {$chained == $flops}] "the chains hold $chained of $flops flops"
}

# PLACEMENT
set illegal [catch {check_placement} message]
verdict [expr {!$illegal}] "placement is legal[expr {$illegal ? " ($message)" : ""}]"

puts "[expr {$failures ? "FLOORPLAN CHECK FAILED" : "FLOORPLAN CHECK PASSED"}] ($failures failed)"
if {$failures} {
  exit 1
}
