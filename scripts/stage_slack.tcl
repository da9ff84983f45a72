source flow/platform.tcl

read_db $::env(CHECK_DB)
foreach liberty [corner_liberty SS] {
  read_liberty $liberty
}
set block [ord::get_db_block]

# A clock port that drives anything but clock pins has its tree.
set ::clock_tree_built 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 1
  }
}
read_sdc constraints/laudar_acq_func.sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# WORST SLACK BY BUTTERFLY STAGE
# The endpoints of stage N are the data pins of the bf_stN_* registers.
set worst {}
set count {}
set by_butterfly {}
foreach cell [all_registers -edge_triggered -cells] {
  if {![regexp {bf_st(\d+)_} [get_full_name $cell] -> stage]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} continue
    dict incr count $stage
    if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
      dict set worst $stage $slack
    }
    if {[regexp {g_butterfly\[(\d+)\]} [get_full_name $cell] -> butterfly]} {
      set key [list $butterfly $stage]
      if {![dict exists $by_butterfly $key] || $slack < [dict get $by_butterfly $key]} {
        dict set by_butterfly $key $slack
      }
    }
  }
}
if {![dict size $worst]} {
  puts "no timed bf_st<N>_* endpoint in [get_full_name [current_design]]"
  exit 1
}
puts [format "%-6s %10s %18s" stage endpoints "worst setup (ps)"]
foreach stage [lsort -integer [dict keys $worst]] {
  puts [format "%-6s %10d %18.1f" $stage [dict get $count $stage] [dict get $worst $stage]]
}
# Two butterflies are also reported one by one.
set butterflies [lsort -unique -integer [lmap key [dict keys $by_butterfly] {lindex $key 0}]]
if {[llength $butterflies] > 1} {
  foreach butterfly $butterflies {
    set row {}
    foreach stage [lsort -integer [dict keys $worst]] {
      set key [list $butterfly $stage]
      lappend row [expr {[dict exists $by_butterfly $key] ? [format %.1f [dict get $by_butterfly $key]] : "-"}]
    }
    puts "butterfly $butterfly by stage: [join $row {, }] ps"
  }
}
set slacks [dict values $worst]
set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
set within [expr {$spread <= 60.0}]
puts [format "spread %.1f ps over %d stages, %s 60 ps" $spread [dict size $worst] [expr {$within ? "within" : "beyond"}]]
if {!$within} {
  exit 1
}
