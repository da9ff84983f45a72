source flow/platform.tcl
package require json

# Setup and hold slack at every register input that the fix rewired, at
# one corner a session, with the functional constraints, the extracted
# parasitics and sign-off's derates.
set corner $::env(CORNER)
read_db $::env(CHECK_DB)
foreach liberty [corner_liberty $corner] {
  read_liberty $liberty
}
set ::clock_tree_built 1
read_sdc constraints/laudar_acq_func.sdc
read_spef $::env(CHECK_SPEF)

set handle [open $::env(FIX_EDITS)]
set edits [json::json2dict [read $handle]]
close $handle

set failures 0
puts [format "%-48s %-8s %10s %10s" endpoint corner setup_ps hold_ps]
foreach rewired [dict get $edits rewired] {
  lassign $rewired inst pin
  set name [string map {[ \\[ ] \\]} $inst]/$pin
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    puts "FAIL  $inst/$pin is not in the database"
    incr failures
    continue
  }
  set setup [get_property $endpoint slack_max]
  set hold [get_property $endpoint slack_min]
  puts [format "%-48s %-8s %10.1f %10.1f" $inst/$pin $corner $setup $hold]

  # An input that no path reaches reads an infinite slack.
  if {$setup < 0 || $hold < 0 || $setup > 1e6 || $hold > 1e6} {
    incr failures
  }
}
if {$failures} {
  puts "FAIL  $failures rewired inputs without a path or with negative slack at $corner"
  exit 1
}
puts "PASS  every rewired input meets setup and hold at $corner"
