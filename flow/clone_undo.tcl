source flow/platform.tcl

read_db $build_dir/4_1_clone.odb
set block [ord::get_db_block]

# REGISTERS WITHOUT GAIN
# Their copies go before the timer is built, so that the session's timing
# graph never holds them. Loads return to the original register, which goes
# back to the place it had before cloning.
set undo {}
set handle [open $build_dir/reports/clone_undo.txt]
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+)\s+(-?\d+)\s+(-?\d+)$} $line -> name x y]} {
    error "unreadable line in clone_undo.txt: $line"
  }
  dict set undo $name [list $x $y]
}
close $handle

set kept {}
set handle [open $build_dir/reports/clones.txt]
set lines [split [string trim [read $handle]] "\n"]
close $handle
foreach line $lines {
  if {![regexp {^(\S+)\s+(\S+)$} $line -> original clone]} {
    error "unreadable line in clones.txt: $line"
  }
  if {![dict exists $undo $original]} {
    lappend kept $line
    continue
  }
  set register [$block findInst $original]
  set copy [$block findInst $clone]
  if {$register eq "NULL" || $copy eq "NULL"} {
    error "$original or $clone not found"
  }
  set target [[$register findITerm QN] getNet]

  # The copy's loads, behind the buffers that repair gave its net.
  set buffers {}
  set sinks {}
  set pending [list [[$copy findITerm QN] getNet]]
  set nets {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $target
  }
  foreach inst [concat $buffers [list $copy]] {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}
dict for {name location} $undo {
  set register [$block findInst $name]
  $register setLocation {*}$location
  $register setPlacementStatus PLACED
}

# REPAIR
foreach liberty [corner_liberty SS] {
  read_liberty $liberty
}
read_sdc constraints/laudar_acq_flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
if {[dict size $undo]} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -repair_tns 100
  detailed_placement
  check_placement -verbose
  global_connect
}

# REPORTS
# The table gives each register without gain one copy, its slack now and
# the reason.
estimate_parasitics -placement
set handle [open $build_dir/reports/4_1_clone.rpt]
set rows [split [string trim [read $handle]] "\n"]
close $handle
set report [open $build_dir/reports/4_1_clone.rpt w]
puts $report [lindex $rows 0]
foreach row [lrange $rows 1 end] {
  if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)} $row -> name loads copies before after]} {
    error "unreadable line in 4_1_clone.rpt: $row"
  }
  if {[dict exists $undo $name]} {
    set pin [get_pins -of_objects [get_cells $name] -filter "name==QN"]
    set row [format "%-52s %6d %7d %12.1f %12.1f  copies removed, worst copy %.1f ps" $name $loads 1 $before [get_property $pin slack_max] $after]
  }
  puts $report $row
}
close $report
set handle [open $build_dir/reports/clones.txt w]
foreach line $kept {
  puts $handle $line
}
close $handle
puts "copies removed from [dict size $undo] registers, [llength $kept] copies kept"

write_db $build_dir/4_1_clone.odb
