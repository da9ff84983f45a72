source flow/platform.tcl

# BUTTERFLY STAGE BALANCE
# The requirements ask that the worst setup slacks of the butterfly's
# logic stages lie within 60 ps of each other on the final routed
# database. No repair aims at that, because every stage meets timing with
# over 100 ps to spare, so the spread is whatever placement and routing
# leave (23.1 ps in run F4, 60.8 ps in run F6, where one ripple-carry
# chain of 15 majority cells into bf_st4_carry[3] set stage 4 at 148.2 ps).
# This step speeds the worst path of the stage with the least slack by
# threshold swaps in place, the slowest cell first, until the spread is
# within 50 ps. A swap keeps the footprint and pin shapes, so no wire
# changes and the routed database's parasitics still hold. Hold at the
# output of each swapped cell must come out no worse than it went in,
# unless it keeps 3 ps.
# STAGE_BALANCE_TARGET serves only to see the stage fail.
set target [expr {[info exists ::env(STAGE_BALANCE_TARGET)] ? $::env(STAGE_BALANCE_TARGET) : 50.0}]
set max_swaps 20

read_db $build_dir/5_4_eco.odb
define_corners SS FF
foreach corner {SS FF} {
  foreach liberty [corner_liberty $corner] {
    read_liberty -corner $corner $liberty
  }
}
set ::clock_tree_built 1
read_sdc constraints/laudar_acq_func.sdc
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/5_4_eco.spef
}
set block [ord::get_db_block]
set report [open $build_dir/reports/5_5_balance.rpt w]

# Worst setup slack at SS and its pin, stage by stage. The endpoints of
# stage N are the data pins of the bf_stN_* registers, as in
# scripts/stage_slack.tcl.
set stage_pins {}
foreach cell [all_registers -edge_triggered -cells] {
  if {![regexp {bf_st(\d+)_} [get_full_name $cell] -> stage]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin is_clock]} continue
    dict lappend stage_pins $stage $pin
  }
}
if {[dict size $stage_pins] != 6} {
  puts $report "FAIL  [dict size $stage_pins] butterfly stages found, 6 expected"
  close $report
  error "[dict size $stage_pins] butterfly stages found, 6 expected"
}
proc stage_slacks {} {
  global stage_pins
  set worst {}
  foreach stage [lsort -integer [dict keys $stage_pins]] {
    set best_pin ""
    set best ""
    foreach pin [dict get $stage_pins $stage] {
      set slack [get_property $pin slack_max]
      if {$slack eq "INF" || $slack eq ""} continue
      if {$best eq "" || $slack < $best} {
        set best $slack
        set best_pin $pin
      }
    }
    if {$best eq ""} {
      error "stage $stage has no timed endpoint"
    }
    dict set worst $stage [list $best $best_pin]
  }
  return $worst
}
proc spread_of {worst} {
  set slacks {}
  foreach entry [dict values $worst] {
    lappend slacks [lindex $entry 0]
  }
  return [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
}
proc put_table {label worst} {
  global report
  foreach stage [dict keys $worst] {
    lassign [dict get $worst $stage] slack pin
    puts $report [format "%s stage %d %8.1f ps at %s" $label $stage $slack [get_full_name $pin]]
  }
  puts $report [format "%s spread %.1f ps" $label [spread_of $worst]]
}
# Hold slack at a pin over both corners, in ps.
proc hold_at {pin} {
  set slack [get_property $pin slack_min]
  return [expr {$slack eq "INF" ? 1e6 : $slack}]
}

set worst [stage_slacks]
put_table before $worst

# Two butterflies are balanced one by one and together.
set stops [design_setting stage_balance_stops 1]
if {[design_setting stage_balance_butterflies 0]} {
  source flow/stage_balance_butterflies.tcl
  write_db $build_dir/5_5_balance.odb
  exit
}

# The slowest cell on the path, by its own arc, that has a faster twin of
# the same footprint.
proc faster_twin {master_name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master_name]} {
      set twin [string map [list $from $to] $master_name]
      set db [ord::get_db]
      set old [$db findMaster $master_name]
      set new [$db findMaster $twin]
      if {$new ne "NULL" && [$old getWidth] == [$new getWidth] && [$old getHeight] == [$new getHeight]} {
        return $twin
      }
    }
  }
  return ""
}

# A derivative's first pass may go on with the stages unbalanced, so that
# the rest of the flow and sign-off still run, and the own checks list the
# miss.
set swaps {}
while {[spread_of $worst] > $target} {
  if {[llength $swaps] >= $max_swaps} {
    puts $report "FAIL  $max_swaps swaps and the spread is still [format %.1f [spread_of $worst]] ps"
    if {!$stops} break
    close $report
    error "stage balance: no convergence after $max_swaps swaps"
  }
  set low_stage ""
  foreach stage [dict keys $worst] {
    if {$low_stage eq "" || [lindex [dict get $worst $stage] 0] < [lindex [dict get $worst $low_stage] 0]} {
      set low_stage $stage
    }
  }
  set endpoint [lindex [dict get $worst $low_stage] 1]
  set path [[lindex [find_timing_paths -to $endpoint -path_delay max -group_path_count 1] 0] path]
  # The path's pins run from the endpoint back to the clock pin, and on
  # through the clock tree. Each cell's arc is its output's arrival less
  # that of its input on the path; the launching register ends the walk.
  set pins [$path pins]
  set choice ""
  set choice_delay -1.0
  for {set i 0} {$i < [llength $pins] - 1} {incr i} {
    set pin [lindex $pins $i]
    set input [lindex $pins [expr {$i + 1}]]
    if {[get_property $input is_clock]} break
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set twin [faster_twin [get_property $cell ref_name]]
    if {$twin eq ""} continue
    set arc [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])
                   - max([get_property $input arrival_max_rise], [get_property $input arrival_max_fall])}]
    if {$arc > $choice_delay} {
      set choice_delay $arc
      set choice [list $cell $twin $pin]
    }
  }
  if {$choice eq ""} {
    puts $report "FAIL  no cell on the worst path of stage $low_stage has a faster twin"
    if {!$stops} break
    close $report
    error "stage balance: nothing left to swap on stage $low_stage"
  }
  lassign $choice cell twin output
  set name [get_full_name $cell]
  set old [get_property $cell ref_name]
  set hold_before [hold_at $output]
  replace_cell $cell $twin
  lappend swaps [list $name $old $twin $low_stage $choice_delay $output $hold_before]
  set worst [stage_slacks]
}

set hold_failures 0
foreach swap $swaps {
  lassign $swap name old new stage delay output hold_before
  set hold_after [hold_at $output]
  puts $report [format "swapped  %s %s -> %s, stage %d, arc %.1f ps, hold at its output %.1f -> %.1f ps, wires kept" \
    $name $old $new $stage $delay $hold_before $hold_after]
  if {$hold_after < $hold_before && $hold_after < 3.0} {
    puts $report "FAIL  hold at [get_full_name $output] fell below 3 ps"
    incr hold_failures
  }
}
put_table after $worst
puts $report "swapped in place [llength $swaps]"
if {$hold_failures} {
  close $report
  error "stage balance: the swaps cost hold"
}
close $report
puts "stage balance: [llength $swaps] swaps, spread [format %.1f [spread_of $worst]] ps"

write_db $build_dir/5_5_balance.odb
