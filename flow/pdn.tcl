source flow/platform.tcl

read_db $build_dir/2_3_macros.odb
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps every 2.7 um, M7 straps, and an M8
# and M9 mesh that carries power only. The mesh is the block's pins.
# Drop analysis of the first placement put the worst drop in the rails
# and lower straps under the dense FFT cells once the macros were tied in
# (run I1), so M5 and M6 run at twice the platform's density.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# M8 takes straps of 2 um at most.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.5

# Vias between the M6 and M7 straps and between the M8 and M9 straps are
# spread out, because the default arrays break the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACROS
# The SRAM supply pins run across each macro on M4. With only the core's
# straps above them, the FFT banks' own current dropped most of the 2%
# between their pins and M6, so each macro gets M5 straps every 1.08 um.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# BUMP SITES
# The package's bumps stand on a 32.4 um square grid, VDD and VSS in a
# checkerboard, centred on the core from south to north. Each column is
# placed so that its 16 um pads cover M9 straps of both nets, and the
# grid is fed at three points along each strap of the bump's own net
# under the pad.
set bump_pitch 32.4
set core [$block getCoreArea]
set pad 16.0
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net_name) [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
      }
    }
  }
  set sources($net_name) {}
}
set bump_rows [expr {int(floor(($core_top - $core_bottom - $pad) / $bump_pitch)) + 1}]
set bump_left $core_left
if {[design_setting bump_centred 0]} {
  set bump_columns [expr {int(floor(($core_right - $core_left - $pad) / $bump_pitch)) + 1}]
  set bump_left [expr {($core_left + $core_right - $pad) / 2 - ($bump_columns - 1) * $bump_pitch / 2}]
}
set lowest_bump [expr {($core_bottom + $core_top) / 2 - ($bump_rows - 1) * $bump_pitch / 2}]
for {set row 0} {$row < $bump_rows} {incr row} {
  set y [expr {$lowest_bump + $bump_pitch * $row}]
  for {set column 0} {$bump_left + $bump_pitch * $column + $pad <= $core_right} {incr column} {
    set x [expr {$bump_left + $pad / 2 + $bump_pitch * $column}]
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    foreach strap [lsort -real -unique $straps($net_name)] {
      if {abs($strap - $x) <= $pad / 2} {
        foreach step {-5.4 0 5.4} {
          lappend sources($net_name) [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step}]]
        }
      }
    }
  }
}
set toml [open $build_dir/reports/power_sources.toml w]
puts $toml "# Written by flow/pdn.tcl: bump feed points on a [format %.1f $bump_pitch] um grid."
foreach net_name {VDD VSS} {
  if {![llength $sources($net_name)]} {
    error "no bump site reaches a $net_name strap"
  }
  puts $toml "sources.$net_name = \[[join $sources($net_name) {, }]\]"
}
close $toml

write_db $build_dir/2_4_pdn.odb
