cd [file dirname [file dirname [file normalize [info script]]]]
set build_dir [expr {[llength $argv] ? [lindex $argv 0] : "build/laudar_acq"}]
set design [expr {[llength $argv] > 1 ? [lindex $argv 1] : "laudar_acq"}]
set ::env(VIEW_DESIGN) $design
set out_dir $build_dir/model_vs_flat
set tolerance 5.0 ;# ps, beyond which a difference is listed
file mkdir $out_dir
set ::env(BUILD_DIR) $build_dir
set ::env(PORT_SLACK_DIR) $out_dir

proc fail {message} {
  puts stderr "MODEL VS FLAT FAIL: $message"
  exit 1
}

# Run one session and read its table: {ports direction check} -> slack,
# and the reference registers.
proc session {role corner command} {
  global out_dir
  set table $out_dir/${role}_$corner.tsv
  set log $out_dir/${role}_$corner.log
  file delete -force $table
  set ::env(PORT_SLACK_ROLE) $role
  set ::env(VIEW_CORNER) $corner
  if {[catch {exec {*}$command scripts/port_slack.tcl > $log 2>@1}]} {
    fail "the $role session at $corner stopped, see $log"
  }
  if {![file exists $table]} {
    fail "the $role session at $corner wrote no table, see $log"
  }
  set slacks {}
  set references {}
  set channel [open $table]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference" && [llength $fields] == 5
        && [string is double -strict [lindex $fields 3]] && [string is double -strict [lindex $fields 4]]} {
      lappend references [lrange $fields 1 end]
    } elseif {[llength $fields] == 6 && [lindex $fields 2] in {setup hold}} {
      lassign $fields ports direction check slack
      if {$slack eq "none"} {
        fail "$ports ($direction) has no $check path in the $role session at $corner"
      }
      if {![string is double -strict $slack]} {
        fail "unreadable slack '$slack' in $table"
      }
      dict set slacks [list $ports $direction $check] $slack
    } else {
      fail "unreadable line in $table: $line"
    }
  }
  close $channel
  if {![dict size $slacks]} {
    fail "no port group in $table"
  }
  return [list $slacks $references]
}

proc cell {value} {
  return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

# ONE TABLE A CORNER
set openroad {openroad -no_splash -exit -no_init -threads 2}
set sta {sta -no_splash -exit -no_init -threads 2}
set beyond {}
foreach corner {SS FF} {
  foreach view [list $build_dir/views/${design}_$corner.lib $build_dir/views/$design.v] {
    if {![file exists $view]} {
      fail "$view is missing: make views first"
    }
  }
  lassign [session flat $corner $openroad] flat references
  lassign [session model $corner $sta] model
  if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]]} {
    fail "the flat and model sessions at $corner found different groups"
  }

  set groups {}
  dict for {key slack} $flat {
    set group [lrange $key 0 1]
    if {$group ni $groups} {
      lappend groups $group
    }
  }

  puts ".. list-table:: Worst slack at $corner (ps)"
  puts "   :header-rows: 1"
  puts "   :widths: 22 13 13 13 13 13 13"
  puts ""
  foreach title {Ports {Setup, model} {Setup, flat} Difference {Hold, model} {Hold, flat} Difference} {
    puts "   [expr {$title eq "Ports" ? "*" : " "}] - $title"
  }
  foreach group $groups {
    lassign $group ports direction
    puts "   * - ``$ports`` [expr {$direction eq "input" ? "in" : "out"}]"
    foreach check {setup hold} {
      set key [list $ports $direction $check]
      if {![dict exists $flat $key]} {
        puts "     - none\n     - none\n     -"
        continue
      }
      set difference [expr {[dict get $model $key] - [dict get $flat $key]}]
      puts "     - [cell [dict get $model $key]]\n     - [cell [dict get $flat $key]]\n     - [format %+.1f $difference]"
      if {abs($difference) > $tolerance} {
        lappend beyond "$corner $check $ports ($direction): [format %+.1f $difference] ps"
      }
    }
  }
  puts ""
  puts ".. list-table:: Reference registers of the port delays at $corner"
  puts "   :header-rows: 1"
  puts "   :widths: 16 54 15 15"
  puts ""
  puts "   * - Clock\n     - Clock pin\n     - Late (ps)\n     - Early (ps)"
  foreach reference $references {
    lassign $reference clock pin late early
    puts "   * - ``$clock``\n     - ``$pin``\n     - [format %.1f $late]\n     - [format %.1f $early]"
  }
  puts ""
}

if {[llength $beyond]} {
  puts "Differences beyond [format %.0f $tolerance] ps:"
  puts ""
  foreach line $beyond {
    puts "- $line"
  }
}
