read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# HOLD BUFFERS BY CLASS
# A hold buffer's class is that of the endpoints that its output reaches
# through buffers and logic: an SRAM input, a scan input (a chain hop, shift
# mode only), a scan enable, a flop's data input or an output port.
proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return sram
  }
  if {![string match SDF* [$master getName]] && ![string match DFF* [$master getName]] && ![string match ICG* [$master getName]]} {
    return ""
  }
  switch [[$iterm getMTerm] getName] {
    SI {return chain}
    SE {return scan_enable}
    default {return flop}
  }
}

set counts {}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set classes {}
  set pending [list [list [[$inst findITerm Y] getNet] 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net depth
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      dict set classes port 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set class [endpoint_class $iterm]
      if {$class ne ""} {
        dict set classes $class 1
        continue
      }
      if {$depth >= 12} {
        dict set classes deep 1
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  set key [join [lsort [dict keys $classes]] +]
  dict incr counts $key
}

puts [format "%-32s %6s" class buffers]
foreach key [lsort [dict keys $counts]] {
  puts [format "%-32s %6d" $key [dict get $counts $key]]
}
puts [format "%-32s %6d" total $total]
