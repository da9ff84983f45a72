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
# Rails on M1 and M2, the platform's M5 and M6 straps, M7 straps, and an
# M8 and M9 mesh that carries power only. The mesh is the block's pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 6.5 -pitch 16.2 -offset 4.05
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 6.5 -pitch 16.2 -offset 4.05

# The FFT draws about 3 W/mm2 against 1.9 for the block, so the mesh gets
# a second set of M8 and M9 straps, halfway between the first, over the
# rows and columns of the FFT cluster.
set mesh_pitch 16.2
set core [$block getCoreArea]
set cluster_left 1e9
set cluster_bottom 1e9
set cluster_right 0
set cluster_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    set cluster_left [expr {min($cluster_left, [ord::dbu_to_microns [$box xMin]])}]
    set cluster_bottom [expr {min($cluster_bottom, [ord::dbu_to_microns [$box yMin]])}]
    set cluster_right [expr {max($cluster_right, [ord::dbu_to_microns [$box xMax]])}]
    set cluster_top [expr {max($cluster_top, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set first_column [expr {floor(($cluster_left - [ord::dbu_to_microns [$core xMin]]) / $mesh_pitch)}]
set columns [expr {int(ceil(($cluster_right - $cluster_left) / $mesh_pitch)) + 1}]
set first_row [expr {floor(($cluster_bottom - [ord::dbu_to_microns [$core yMin]]) / $mesh_pitch)}]
set rows [expr {int(ceil(($cluster_top - $cluster_bottom) / $mesh_pitch)) + 1}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 6.5 -pitch $mesh_pitch \
  -offset [expr {4.05 + $mesh_pitch / 4 + $first_column * $mesh_pitch}] -number_of_straps $columns
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 6.5 -pitch $mesh_pitch \
  -offset [expr {4.05 + $mesh_pitch / 4 + $first_row * $mesh_pitch}] -number_of_straps $rows

# Vias between the M6 and M7 straps and between the M8 and M9 straps are
# spread out, because the default arrays break the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACROS
# The SRAM supply pins run across each macro on M4, and the core's M5
# straps pass over them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# BUMP SITES
# The package's bumps stand on a 32.4 um square grid, VDD and VSS in a
# checkerboard, centred on the core from south to north. Each column is
# placed so that its 16 um pads cover one M9 strap of either net, and the
# grid is fed at three points along each strap of the bump's own net
# under the pad.
set bump_pitch 32.4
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
set lowest_bump [expr {($core_bottom + $core_top) / 2 - ($bump_rows - 1) * $bump_pitch / 2}]
for {set row 0} {$row < $bump_rows} {incr row} {
  set y [expr {$lowest_bump + $bump_pitch * $row}]
  for {set column 0} {$core_left + $bump_pitch * $column + $pad <= $core_right} {incr column} {
    set x [expr {$core_left + $pad / 2 + $bump_pitch * $column}]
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
