source flow/platform.tcl

read_db $::env(CHECK_DB)
foreach liberty [corner_liberty SS] {
  read_liberty $liberty
}
set block [ord::get_db_block]

# Clocks are propagated once the clock port drives a tree.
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
set reports $::env(BUILD_DIR)/reports

# CLONE LIST
# The cloning stage leaves the slack of each candidate before cloning in
# 4_1_clone.rpt and the copies it made in clones.txt.
foreach file {4_1_clone.rpt clones.txt} {
  if {![file exists $reports/$file]} {
    puts "FAIL  $reports/$file is missing"
    exit 1
  }
}
set before {}
set removed_copies {}
set handle [open $reports/4_1_clone.rpt]
gets $handle
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)(\s+copies removed, worst copy (\S+) ps)?$} $line -> name loads copies slack after removed worst_copy]} {
    puts "FAIL  unreadable line in 4_1_clone.rpt: $line"
    exit 1
  }
  dict set before $name [list $copies $slack $after]
  if {$removed ne ""} {
    dict set removed_copies $name [list $slack $worst_copy]
  }
}
close $handle
set copies {}
set handle [open $reports/clones.txt]
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+)\s+(\S+)$} $line -> original clone]} {
    puts "FAIL  unreadable line in clones.txt: $line"
    exit 1
  }
  dict lappend copies $original $clone
}
close $handle
if {![dict size $copies]} {
  puts "FAIL  clones.txt lists no clone"
  exit 1
}

proc output_slack {name} {
  set pin [get_pins -quiet -of_objects [get_cells -quiet $name] -filter "name==QN"]
  if {![llength $pin]} {
    return ""
  }
  return [get_property $pin slack_max]
}

# SLACK BEFORE AND NOW
# Setup slack at SS through each register output before cloning, and now
# through the original and through each of its copies.
set failures 0
set improved 0
puts [format "%-48s %-9s %12s %12s" register copy "before (ps)" "now (ps)"]
foreach original [lsort -dictionary [dict keys $copies]] {
  set names [linsert [dict get $copies $original] 0 $original]
  lassign [dict get $before $original] count slack_before
  set worst ""
  foreach name $names {
    set slack [output_slack $name]
    if {$slack eq ""} {
      puts "FAIL  $name is not in the database"
      incr failures
      continue
    }
    set label original
    regexp {_clone(\d+)$} $name -> number
    if {$name ne $original} {
      set label "clone $number"
    }
    puts [format "%-48s %-9s %12.1f %12.1f" $original $label $slack_before $slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne "" && $worst > $slack_before} {
    incr improved
  } elseif {$worst ne ""} {
    lassign [dict get $before $original] count slack_before slack_placed
    puts [format "INFO  %s keeps its copies: at the cloning stage its worst copy had %.1f ps against %.1f ps before" $original $slack_placed $slack_before]
  }
}

# REGISTERS WITHOUT COPIES
# Removal does not give back the slack before cloning, since the loads keep
# the places they took, so the final slack stands beside the worst copy.
set worse_after_removal 0
dict for {name figures} $removed_copies {
  lassign $figures slack_before worst_copy
  set slack [output_slack $name]
  if {$slack eq ""} {
    puts "FAIL  $name is not in the database"
    incr failures
    continue
  }
  puts [format "%-48s %-9s %12.1f %12.1f" $name "no copy" $slack_before $slack]
  if {$slack < $worst_copy} {
    incr worse_after_removal
    puts [format "INFO  %s has no copies: %.1f ps now against %.1f ps at its worst copy and %.1f ps before cloning" $name $slack $worst_copy $slack_before]
  } else {
    puts [format "INFO  %s has no copies: %.1f ps now, at least its worst copy's %.1f ps" $name $slack $worst_copy]
  }
}
puts "INFO  [dict size $removed_copies] registers without copies, $worse_after_removal of them now below their worst copy"
if {$failures} {
  puts "FAIL  $failures registers or copies missing"
  exit 1
}
puts "PASS  [dict size $copies] cloned registers listed, copy by copy; the worst copy is better than before at $improved"
