# BALANCE OF EACH BUTTERFLY AND OF BOTH
# With two butterflies the stages are balanced three times over: each
# butterfly's stages 1 to 5, and stages 1 to 6 with each stage's worst
# slack over both. A group whose spread exceeds the target first loses
# slack on its fastest stage, by a swap to the slower threshold twin on
# that stage's worst path (leakage recovery), and only where none is left
# gains it on its slowest stage, by a swap to the SLVT twin. No cell is
# swapped twice, and no delay cell or wire is added. A swap is undone if it
# raises the total excess over the target, raises any group's spread above
# both its old value and the target, or lowers worst setup or the hold at
# the swapped cell's output to below 10 ps or 3 ps.
set max_swaps [design_setting stage_balance_swaps 2000]

set key_pins {}
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  if {![regexp {bf_st(\d+)_} $name -> stage]} continue
  set butterfly all
  regexp {g_butterfly\[(\d+)\]} $name -> butterfly
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin is_clock]} continue
    dict lappend key_pins "$butterfly $stage" $pin
  }
}
set butterflies [lsort -unique [lmap key [dict keys $key_pins] {lindex $key 0}]]
set butterflies [lsearch -all -inline -not -exact $butterflies all]
puts $report "butterflies: $butterflies, [dict size $key_pins] stage groups of endpoints"

# Worst slack and its pin for each butterfly and stage.
proc key_slacks {} {
  global key_pins
  set worst {}
  dict for {key pins} $key_pins {
    set best ""
    set best_pin ""
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$slack eq "INF" || $slack eq ""} continue
      if {$best eq "" || $slack < $best} {
        set best $slack
        set best_pin $pin
      }
    }
    if {$best eq ""} {
      error "stage $key has no timed endpoint"
    }
    dict set worst $key [list $best $best_pin]
  }
  return $worst
}

# Each group maps a stage to the butterfly and stage that set its worst
# slack.
proc groups_of {worst} {
  global butterflies
  set groups {}
  foreach butterfly $butterflies {
    set group {}
    foreach key [dict keys $worst] {
      lassign $key owner stage
      if {$owner eq $butterfly} {
        dict set group $stage $key
      }
    }
    dict set groups "butterfly $butterfly" $group
  }
  set group {}
  foreach key [dict keys $worst] {
    set stage [lindex $key 1]
    if {![dict exists $group $stage] || [lindex [dict get $worst $key] 0] < [lindex [dict get $worst [dict get $group $stage]] 0]} {
      dict set group $stage $key
    }
  }
  dict set groups both $group
  return $groups
}

# Spread of each group, with the keys of its slowest and fastest stages.
proc spreads_of {worst} {
  set result {}
  dict for {name group} [groups_of $worst] {
    set low ""
    set high ""
    foreach key [dict values $group] {
      set slack [lindex [dict get $worst $key] 0]
      if {$low eq "" || $slack < [lindex [dict get $worst $low] 0]} {
        set low $key
      }
      if {$high eq "" || $slack > [lindex [dict get $worst $high] 0]} {
        set high $key
      }
    }
    dict set result $name [list [expr {[lindex [dict get $worst $high] 0] - [lindex [dict get $worst $low] 0]}] $low $high]
  }
  return $result
}

# Worst setup slack over every path group, in ps, from the worst path
# that the search finds. sta::worst_slack_cmd is not used: after the first
# threshold swap of this stage, run on the released block's ECO
# database it read -375.0 ps while the search, report_checks and a fresh
# session found +13.1 ps.
proc worst_setup {} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "worst_setup: no constrained path"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc excess_of {spreads} {
  global target
  set excess 0.0
  foreach entry [dict values $spreads] {
    set excess [expr {$excess + max(0.0, [lindex $entry 0] - $target)}]
  }
  return $excess
}

proc put_groups {label worst} {
  global report
  dict for {name group} [groups_of $worst] {
    set row {}
    foreach stage [lsort -integer [dict keys $group]] {
      lappend row [format "%d: %.1f" $stage [lindex [dict get $worst [dict get $group $stage]] 0]]
    }
    set spread [lindex [dict get [spreads_of $worst] $name] 0]
    puts $report [format "%s %-12s %s, spread %.1f ps" $label $name [join $row {, }] $spread]
  }
}

# Threshold twins of the same footprint, one step slower or straight to
# SLVT.
proc twin_of {master_name direction} {
  set steps [expr {$direction eq "slower" ? {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
                                           : {_ASAP7_75t_R _ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_SL}}]
  foreach {from to} $steps {
    if {[string match *$from $master_name]} {
      set twin [string map [list $from $to] $master_name]
      set db [ord::get_db]
      set old [$db findMaster $master_name]
      set new [$db findMaster $twin]
      if {$new ne "NULL" && [$old getWidth] == [$new getWidth] && [$old getHeight] == [$new getHeight]} {
        return $twin
      }
      return ""
    }
  }
  return ""
}

# The cell of the largest arc on the worst path into a pin that has a
# twin in the direction and was never swapped.
proc path_choice {endpoint direction} {
  global swapped
  set path [[lindex [find_timing_paths -to $endpoint -path_delay max -group_path_count 1] 0] path]
  set pins [$path pins]
  set choice ""
  set choice_delay -1.0
  for {set i 0} {$i < [llength $pins] - 1} {incr i} {
    set pin [lindex $pins $i]
    set input [lindex $pins [expr {$i + 1}]]
    if {[get_property $input is_clock]} break
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {[dict exists $swapped [get_full_name $cell]]} continue
    set twin [twin_of [get_property $cell ref_name] $direction]
    if {$twin eq ""} continue
    set arc [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])
                   - max([get_property $input arrival_max_rise], [get_property $input arrival_max_fall])}]
    if {$arc > $choice_delay} {
      set choice_delay $arc
      set choice [list $cell $twin $pin $choice_delay]
    }
  }
  return $choice
}

set worst [key_slacks]
put_groups before $worst
flush $report
set swapped {}
set swaps {}
set stuck {}
set undone 0
while {[llength $swaps] < $max_swaps} {
  set spreads [spreads_of $worst]
  set excess [excess_of $spreads]
  if {$excess <= 0.0} break

  # The group furthest over the target that still has a move
  set order [lsort -real -decreasing -index 1 [lmap {name entry} $spreads {list $name [lindex $entry 0]}]]
  set move ""
  foreach item $order {
    lassign $item name spread
    if {$spread <= $target} break
    lassign [dict get $spreads $name] spread low high
    foreach {direction key} [list slower $high faster $low] {
      if {[dict exists $stuck "$direction $key"]} continue
      set endpoint [lindex [dict get $worst $key] 1]
      set choice [path_choice $endpoint $direction]
      if {$choice eq ""} {
        dict set stuck "$direction $key" 1
        continue
      }
      set move [list $name $direction $key {*}$choice]
      break
    }
    if {$move ne ""} break
  }
  if {$move eq ""} {
    puts $report "FAIL  no swap left in any group over the target"
    break
  }

  lassign $move group direction key cell twin output arc
  set name [get_full_name $cell]
  set old [get_property $cell ref_name]
  set setup_before [worst_setup]
  set hold_before [hold_at $output]
  replace_cell $cell $twin
  dict set swapped $name 1
  set after [key_slacks]
  set setup_after [worst_setup]
  set hold_after [hold_at $output]
  set keep 1
  set spreads_after [spreads_of $after]
  foreach {group_name entry} $spreads_after {
    set old_spread [lindex [dict get $spreads $group_name] 0]
    if {[lindex $entry 0] > max($old_spread, $target) + 0.05} {
      set keep 0
    }
  }
  if {[excess_of $spreads_after] > $excess + 0.05} {
    set keep 0
  } elseif {$setup_after < $setup_before && $setup_after < 10.0} {
    set keep 0
  } elseif {$hold_after < $hold_before && $hold_after < 3.0} {
    set keep 0
  }
  if {!$keep} {
    replace_cell $cell $old
    incr undone
    set worst [key_slacks]
    continue
  }
  lappend swaps [list $name $old $twin $group $key $arc $hold_before $output]
  set worst $after
  set stuck {}
}
if {[llength $swaps] >= $max_swaps} {
  puts $report "FAIL  $max_swaps swaps and the groups are still [format %.1f [excess_of [spreads_of $worst]]] ps over the target in all"
}

set hold_failures 0
# SETUP RECOVERY
# The ECO stage's rerouted nets can leave setup misses outside the
# butterflies (run D4: -15.6 ps at SS on the correlator's sample broadcast
# after the ECO, +17.7 ps before it). Below a margin (5 ps at SS unless
# the design sets setup_recovery_margin, empty to leave it out), the
# worst path's largest arc with an SLVT twin of the same footprint is
# swapped to it, one cell at a time, until worst setup at SS reaches the
# margin. A swap keeps the footprint and the pin shapes, so no wire
# changes. It is undone if the path's endpoint gains nothing, if the
# butterfly groups go further over the target, or if the hold at its
# output falls below 3 ps. No cell is swapped twice.
set recovery_margin [design_setting setup_recovery_margin 5.0]
set recovered {}
if {$recovery_margin ne ""} {
  set recovery_limit [design_setting setup_recovery_swaps 400]
  set recovery_undone 0
  set blocked {}
  set setup_start [worst_setup]
  puts $report [format "setup recovery: worst setup %.2f ps, margin %.1f ps" $setup_start $recovery_margin]
  puts [format "setup recovery: worst setup %.2f ps, margin %.1f ps" $setup_start $recovery_margin]
  flush $report
  while {[llength $recovered] < $recovery_limit} {
    set setup_now [worst_setup]
    if {$setup_now >= $recovery_margin} break
    set path_end ""
    foreach candidate [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
      set pins [[$candidate path] pins]
      if {![dict exists $blocked [get_full_name [lindex $pins 0]]]} {
        set path_end $candidate
        break
      }
    }
    if {$path_end eq "" || [sta::time_sta_ui [$path_end slack]] >= $recovery_margin} {
      puts $report "FAIL  setup recovery: no path below the margin has a swap left"
      break
    }
    set pins [[$path_end path] pins]
    set endpoint [lindex $pins 0]
    set endpoint_slack [sta::time_sta_ui [$path_end slack]]
    set choice ""
    set choice_delay -1.0
    for {set i 0} {$i < [llength $pins] - 1} {incr i} {
      set pin [lindex $pins $i]
      set input [lindex $pins [expr {$i + 1}]]
      if {[get_property $input is_clock]} break
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      if {[dict exists $swapped [get_full_name $cell]]} continue
      set twin [twin_of [get_property $cell ref_name] faster]
      if {$twin eq ""} continue
      set arc [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])
                     - max([get_property $input arrival_max_rise], [get_property $input arrival_max_fall])}]
      if {$arc > $choice_delay} {
        set choice_delay $arc
        set choice [list $cell $twin $pin]
      }
    }
    if {$choice eq ""} {
      dict set blocked [get_full_name $endpoint] 1
      continue
    }
    lassign $choice cell twin output
    set name [get_full_name $cell]
    set old [get_property $cell ref_name]
    set excess_before [excess_of [spreads_of $worst]]
    set hold_before [hold_at $output]
    replace_cell $cell $twin
    dict set swapped $name 1
    set endpoint_after [get_property $endpoint slack_max]
    set after [key_slacks]
    set hold_after [hold_at $output]
    if {$endpoint_after <= $endpoint_slack + 0.05
        || [excess_of [spreads_of $after]] > $excess_before + 0.05
        || ($hold_after < $hold_before && $hold_after < 3.0)} {
      replace_cell $cell $old
      incr recovery_undone
      continue
    }
    set worst $after
    lappend recovered [list $name $old $twin [get_full_name $endpoint] $choice_delay $hold_before $output]
  }
  set setup_end [worst_setup]
  foreach swap $recovered {
    lassign $swap name old new endpoint arc hold_before output
    set hold_after [hold_at $output]
    puts $report [format "recovered  %s %s -> %s, path to %s, arc %.1f ps, hold at its output %.1f -> %.1f ps, wires kept" \
      $name $old $new $endpoint $arc $hold_before $hold_after]
    if {$hold_after < $hold_before && $hold_after < 3.0} {
      puts $report "FAIL  hold at [get_full_name $output] fell below 3 ps"
      incr hold_failures
    }
  }
  puts $report [format "setup recovery: %d swaps (%d undone), worst setup %.2f -> %.2f ps" \
    [llength $recovered] $recovery_undone $setup_start $setup_end]
  puts [format "setup recovery: %d swaps, worst setup %.2f -> %.2f ps" [llength $recovered] $setup_start $setup_end]
  if {$setup_end < 0.0 && $stops} {
    close $report
    error "setup recovery: worst setup stays below zero"
  }
}

# Later swaps can move the hold at an earlier one's output, so each is read
# again at the end.
foreach swap $swaps {
  lassign $swap name old new group key arc hold_before output
  set hold_after [hold_at $output]
  puts $report [format "swapped  %s %s -> %s, %s stage %s, arc %.1f ps, hold at its output %.1f -> %.1f ps, wires kept" \
    $name $old $new $group [lindex $key 1] $arc $hold_before $hold_after]
  if {$hold_after < $hold_before && $hold_after < 3.0} {
    puts $report "FAIL  hold at [get_full_name $output] fell below 3 ps"
    incr hold_failures
  }
}
put_groups after $worst
puts $report "swapped in place [llength $swaps], undone $undone"
set excess [excess_of [spreads_of $worst]]
puts "stage balance: [llength $swaps] swaps ($undone undone), [format %.1f $excess] ps over the target in all"
if {$hold_failures} {
  close $report
  error "stage balance: the swaps cost hold"
}
if {$excess > 0.0 && $stops} {
  close $report
  error "stage balance: the groups stay over the target"
}
close $report
