source flow/platform.tcl

read_db $build_dir/2_2_pins.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]

# Macro corners go on a 0.432 um by 2.16 um grid from the die origin,
# where sites, rows and the M4 and M5 tracks meet, so that every M4 macro
# pin lies on a track.
set grid_x 0.432
set grid_y 2.16

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# Every macro's signal pins lie on its west edge in R0 and on its east
# edge in MY.
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set buffers [instances_of fakeram_256x128]
set banks [instances_of fakeregfile_128x64]
if {[llength $buffers] != 4 || [llength $banks] != 4} {
  error "expected four fakeram_256x128 and four fakeregfile_128x64, found [llength $buffers] and [llength $banks]"
}
set buffer_width [ord::dbu_to_microns [[[lindex $buffers 0] getMaster] getWidth]]
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]

# SAMPLE BUFFER ROW
# Along the south edge of the western half as two back-to-back pairs.
# Buffer 0 faces the ingress channel at the west edge, buffers 1 and 2
# face the shared channel between the pairs, and buffer 3 faces the
# channel towards the correlator. The shared channel serves two pin
# edges, so it is twice as wide as the outer two.
set row_span [expr {$core_width / 2}]
set buffer_pitch [snap_up $buffer_width $grid_x]
set channel [snap_down [expr {($row_span - 4 * $buffer_pitch) / 4}] $grid_x]
if {$channel < 8.0} {
  error "the western half leaves channels of $channel um beside the sample buffers"
}
set x [expr {$core_left + $channel}]
place_at [lindex $buffers 0] $x $core_bottom R0
set x [snap_up [expr {$x + $buffer_width}] $grid_x]
place_at [lindex $buffers 1] $x $core_bottom MY
set x [snap_up [expr {$x + $buffer_width + 2 * $channel}] $grid_x]
place_at [lindex $buffers 2] $x $core_bottom R0
set x [snap_up [expr {$x + $buffer_width}] $grid_x]
place_at [lindex $buffers 3] $x $core_bottom MY

# FFT BANK CLUSTER
# A 2x2 cluster flush with the north edge, centred in the eastern half.
# The west column is mirrored so that all four pin edges face the central
# channel, which holds the butterflies. The channel is sized for the FFT's
# own logic (every cell under the banks' common hierarchy) at 65% density
# over the cluster's height.
set fft_prefix [regsub {\.g_bank.*} [[lindex $banks 0] getName] {}].
foreach bank $banks {
  if {![string match $fft_prefix* [$bank getName]]} {
    error "the FFT banks share no hierarchy: [$bank getName]"
  }
}
set fft_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [string match $fft_prefix* [$inst getName]]} {
    set fft_area [expr {$fft_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set top_row [snap_down [expr {$core_top - $bank_height}] $grid_y]
set bottom_row [snap_down [expr {$top_row - $grid_y - $bank_height}] $grid_y]
set cluster_height [expr {$top_row + $bank_height - $bottom_row}]
set derived_channel [expr {min(max($fft_area / (0.65 * $cluster_height), 16.0), 0.25 * $core_width)}]
set fft_channel [snap_down [design_setting fft_channel $derived_channel] $grid_x]
set cluster_width [expr {2 * $bank_width + $fft_channel}]
set cluster_centre [design_setting fft_centre 0.75]
set west_column [snap_down [expr {$core_left + $cluster_centre * $core_width - $cluster_width / 2}] $grid_x]
set east_column [snap_up [expr {$west_column + $bank_width + $fft_channel}] $grid_x]
place_at [lindex $banks 0] $west_column $top_row MY
place_at [lindex $banks 1] $east_column $top_row R0
place_at [lindex $banks 2] $west_column $bottom_row MY
place_at [lindex $banks 3] $east_column $bottom_row R0

# HALOS
# No row runs within 1.08 um of a macro, which keeps cells off the macro
# edge and out of the slivers above the FFT cluster and between its rows.
set halo 1.08
foreach inst [concat $buffers $banks] {
  set margin [ord::microns_to_dbu $halo]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# PIN EDGE STRIPS
# A soft blockage in front of every pin edge keeps the global placer's
# logic away from the macro pins, so the pins stay reachable on M4 and
# the strip stays free for repair buffers, the SRAM hold buffers among
# them. A partial blockage would serve the placer too, but the detailed
# placer takes it for a hard one and then cannot legalize the channels.
set strip 3.24
foreach inst [concat $buffers $banks] {
  set box [$inst getBBox]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "R0"} {
    set edge [ord::dbu_to_microns [$box xMin]]
    set region [list [expr {$edge - $halo - $strip}] $bottom [expr {$edge - $halo}] $top]
  } else {
    set edge [ord::dbu_to_microns [$box xMax]]
    set region [list [expr {$edge + $halo}] $bottom [expr {$edge + $halo + $strip}] $top]
  }
  create_blockage -region $region -soft
}

# ROWS AND TAPS
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

set report [open $build_dir/reports/2_3_macros.rpt w]
puts $report [format "buffer channels  %.3f %.3f %.3f um" $channel [expr {2 * $channel}] $channel]
puts $report [format "fft logic        %.1f um2" $fft_area]
puts $report [format "fft channel      %.3f um (%.3f um from the named logic)" $fft_channel $derived_channel]
puts $report [format "cluster          %.3f x %.3f um, centred at %.2f of the core width" $cluster_width $cluster_height $cluster_centre]
foreach inst [concat $buffers $banks] {
  set box [$inst getBBox]
  puts $report [format "%-40s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $report

write_db $build_dir/2_3_macros.odb
