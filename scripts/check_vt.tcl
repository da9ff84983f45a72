source flow/platform.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# SLVT SHARE
# Cells count by instance, without fill, taps and decaps, which carry no
# logic. The target allows 35% of the cells in SLVT.
set limit 35.0
set counts {L 0 R 0 SL 0}
set others 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  } else {
    incr others
  }
}
if {$others} {
  puts "FAIL  $others cells of no known flavor"
  exit 1
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {!$total} {
  puts "FAIL  no standard cell in [file tail $::env(CHECK_DB)]"
  exit 1
}
foreach {flavor name} {L LVT R RVT SL SLVT} {
  puts [format "%-5s %7d cells %5.1f %%" $name [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "FAIL  SLVT share %.1f %% of %d cells, above %.0f %%" $share $total $limit]
  exit 1
}
puts [format "PASS  SLVT share %.1f %% of %d cells, at most %.0f %%" $share $total $limit]
