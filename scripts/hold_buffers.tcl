read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# HOLD BUFFERS BY CLASS
# A hold buffer's class is that of the pins at the end of its chain: an
# SRAM input, a scan input (a chain hop, shift mode only), a flop's data
# or enable pin, or an output port.
proc pin_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return sram
  }
  set pin [[$iterm getMTerm] getName]
  if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    return [expr {$pin eq "SI" ? "chain" : ($pin eq "SE" ? "scan_enable" : "flop")}]
  }
  return logic
}

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

set counts {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr total
  set classes {}
  set pending [list [[$inst findITerm Y] getNet]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      dict set classes port 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold_buffer $load] || [string match {rebuffer*} [$load getName]] || [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm Y] getNet]
        if {[is_hold_buffer $load]} continue
      }
      dict set classes [pin_class $iterm] 1
    }
  }
  set key [join [lsort [dict keys $classes]] +]
  dict incr counts $key
}

puts [format "%-28s %6s" class buffers]
foreach key [lsort [dict keys $counts]] {
  puts [format "%-28s %6d" $key [dict get $counts $key]]
}
puts [format "%-28s %6d" total $total]
