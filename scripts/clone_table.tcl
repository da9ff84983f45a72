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
set reports [file dirname $::env(CHECK_DB)]/reports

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
set handle [open $reports/4_1_clone.rpt]
gets $handle
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> name loads copies slack after]} {
    puts "FAIL  unreadable line in 4_1_clone.rpt: $line"
    exit 1
  }
  dict set before $name [list $copies $slack]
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
# Setup slack at SS through each register output, the worst of the
# original and its copies.
set failures 0
puts [format "%-48s %7s %12s %12s %12s" register copies "before (ps)" "now (ps)" "worst copy"]
foreach original [lsort -dictionary [dict keys $copies]] {
  set names [linsert [dict get $copies $original] 0 $original]
  set worst ""
  set worst_name ""
  foreach name $names {
    set slack [output_slack $name]
    if {$slack eq ""} {
      puts "FAIL  $name is not in the database"
      incr failures
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_name $name
    }
  }
  if {$worst eq ""} continue
  lassign [dict get $before $original] count slack_before
  regsub {.*_clone} $worst_name {clone } worst_label
  if {$worst_name eq $original} {
    set worst_label original
  }
  puts [format "%-48s %7d %12.1f %12.1f %12s" $original [llength $names] $slack_before $worst $worst_label]
}
if {$failures} {
  puts "FAIL  $failures copies missing"
  exit 1
}
puts "PASS  [dict size $copies] cloned registers listed"
