set database_file $::env(CHECK_DB)
read_db $database_file
set block [ord::get_db_block]

# Flops, clock gates and macros keep their RTL path in their names, for
# example u_correlator.g_tap[3].u_tap.sum_re[5]$_DFF_P_. Their group is the
# path up to the last u_ instance, with generate indices folded.
proc group_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  set last 0
  for {set i 0} {$i < [llength $parts] - 1} {incr i} {
    if {[string match u_* [lindex $parts $i]]} {
      set last $i
    }
  }
  return [regsub -all {\[[0-9]+\]} [join [lrange $parts 0 $last] .] {[*]}]
}

set groups {}
proc group_bit {group} {
  global groups
  set index [lsearch -exact $groups $group]
  if {$index < 0} {
    lappend groups $group
    set index [expr {[llength $groups] - 1}]
  }
  return [expr {1 << $index}]
}

# ENDPOINTS
set endpoint_bit {}
set logic {}
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]} {
    if {![string match u_* $name]} {
      error "$name ([$master getName]) lies in no unit"
    }
    dict set endpoint_bit $name [group_bit [group_of $name]]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      dict incr flops [group_of $name]
    }
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend logic $inst
  }
}
set port_bit [group_bit (ports)]

# FAN-OUT CONES
# Each logic cell collects the groups of every endpoint that it reaches,
# taken depth first without recursion.
set cone {}
proc cone_of {inst} {
  global cone endpoint_bit port_bit
  set stack [list $inst]
  while {[llength $stack]} {
    set current [lindex $stack end]
    if {[dict exists $cone [$current getName]]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    set bits 0
    set pending {}
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set sink_name [[$sink getInst] getName]
        if {[dict exists $endpoint_bit $sink_name]} {
          set bits [expr {$bits | [dict get $endpoint_bit $sink_name]}]
        } elseif {[dict exists $cone $sink_name]} {
          set bits [expr {$bits | [dict get $cone $sink_name]}]
        } else {
          lappend pending [$sink getInst]
        }
      }
      if {[llength [$net getBTerms]]} {
        set bits [expr {$bits | $port_bit}]
      }
    }
    if {[llength $pending]} {
      lappend stack {*}$pending
      continue
    }
    dict set cone [$current getName] $bits
    set stack [lrange $stack 0 end-1]
  }
  return [dict get $cone [$inst getName]]
}

proc groups_in {bits} {
  global groups
  set found {}
  for {set i 0} {$i < [llength $groups]} {incr i} {
    if {$bits & (1 << $i)} {
      lappend found [lindex $groups $i]
    }
  }
  return $found
}

# ATTRIBUTION
# A cell belongs to the one unit that it feeds. Logic that feeds several
# units, or only output ports, is counted apart.
set counts {}
foreach {group number} $flops {
  set unit [lindex [split $group .] 0]
  dict incr counts "$unit flop" $number
  if {$group ne $unit} {
    dict incr counts "$group flop" $number
  }
}
foreach inst [concat $logic [lmap name [dict keys $endpoint_bit] {$block findInst $name}]] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[dict exists $endpoint_bit $name]} {
    set reached [list [group_of $name]]
  } else {
    set reached [groups_in [cone_of $inst]]
  }
  set units [lsort -unique [lmap group $reached {lindex [split $group .] 0}]]
  if {[llength $units] > 1} {
    set units [lsearch -all -inline -not -exact $units (ports)]
  }
  if {![llength $units] || $units eq "(ports)"} {
    set unit (top)
  } elseif {[llength $units] > 1} {
    set unit (shared)
  } else {
    set unit [lindex $units 0]
  }
  set kinds cell
  if {[string match BUF* $master]} {
    lappend kinds buffer
  } elseif {[string match INV* $master]} {
    lappend kinds invert
  } elseif {[regexp {^(XOR|XNOR|MAJ|FA|HA)} $master]} {
    lappend kinds arith
  }
  set reached [lsort -unique $reached]
  set group [lindex $reached 0]
  foreach kind $kinds {
    dict incr counts "$unit $kind"
    if {[llength $reached] == 1 && [string match $unit.* $group]} {
      dict incr counts "$group $kind"
    }
  }
}

proc count {key kind} {
  global counts
  if {[dict exists $counts "$key $kind"]} {
    return [dict get $counts "$key $kind"]
  }
  return 0
}

# TABLE
puts "Cells by unit in $database_file, by fan-out cone"
puts ""
set row_format "%-34s %8s %8s %8s %9s %8s"
puts [format $row_format "instance" cells flops buffers inverters xor/maj]
set all_groups [lsort -unique [lsearch -all -inline -not -exact $groups (ports)]]
set total {cell 0 flop 0 buffer 0 invert 0 arith 0}
foreach unit [concat [lsort -unique [lmap group $all_groups {lindex [split $group .] 0}]] (shared) (top)] {
  if {[count $unit cell] == 0} continue
  puts [format $row_format $unit {*}[lmap kind {cell flop buffer invert arith} {count $unit $kind}]]
  foreach kind {cell flop buffer invert arith} {
    dict incr total $kind [count $unit $kind]
  }
  foreach group $all_groups {
    if {![string match $unit.* $group]} continue
    puts [format $row_format "  [string range $group [string length $unit.] end]" {*}[lmap kind {cell flop buffer invert arith} {count $group $kind}]]
  }
}
puts [format $row_format "total" {*}[dict values $total]]
