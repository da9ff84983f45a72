yosys -import

# CELL VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach flavor {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*] {
      read_liberty -lib $file
    }
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty -lib $platform_dir/lib/NLDM/$macro.lib
}

read_verilog $::env(UNIT_NETLIST)
hierarchy -check -top laudar_acq

# INSTANCE PATHS
# The front end names every module after the one instance it elaborates,
# for example acq_fft_bank$laudar_acq.u_fft.g_bank[0].u_bank.
set paths {}
foreach module [split [string trim [tee -q -s result.string select -list-mod =* =A:blackbox %d]] "\n"] {
  if {[regexp {^[^$]+\$laudar_acq\.(.+)$} $module -> path]} {
    lappend paths $path
  } elseif {$module ne "laudar_acq"} {
    error "module $module carries no instance path"
  }
}
if {![llength $paths]} {
  error "the netlist keeps no hierarchy"
}
set paths [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} $paths]

# The flow writes keep_hierarchy on every module it kept.
setattr -mod -unset keep_hierarchy =*
flatten

proc cells_of {selection} {
  set names {}
  foreach line [split [string trim [tee -q -s result.string select -list {*}$selection]] "\n"] {
    if {$line ne ""} {
      lappend names [string range $line [string length "laudar_acq/"] end]
    }
  }
  return $names
}

# The deepest instance whose path starts the flattened cell name.
proc owner_of {name} {
  global paths
  foreach path $paths {
    if {[string first "$path." $name] == 0} {
      return $path
    }
  }
  return ""
}

# Generate indices fold, so that the 32 taps make one row.
proc group_of {path} {
  return [regsub -all {\[[0-9]+\]} $path {[*]}]
}

# COUNTS
set kinds {
  cell   {laudar_acq/t:*_ASAP7_75t_*}
  flop   {laudar_acq/t:DFF*}
  buffer {laudar_acq/t:BUF*}
  invert {laudar_acq/t:INV*}
  arith  {laudar_acq/t:XOR* laudar_acq/t:XNOR* laudar_acq/t:MAJ* laudar_acq/t:FA* laudar_acq/t:HA*}
}
if {[llength [cells_of {laudar_acq/t:DHL* laudar_acq/t:DLL* laudar_acq/t:SDF*}]]} {
  error "latches or scan flops in a netlist from synthesis"
}
set counts {}
set instances {}
foreach {kind selection} $kinds {
  foreach name [cells_of $selection] {
    set path [owner_of $name]
    if {$path eq ""} {
      set path (top)
    }
    set unit [lindex [split $path .] 0]
    set group [group_of $path]
    dict incr counts "$unit $kind"
    if {$group ne $unit} {
      dict incr counts "$group $kind"
    }
  }
}
foreach path $paths {
  dict lappend instances [group_of $path] $path
}

proc count {key kind} {
  global counts
  if {[dict exists $counts "$key $kind"]} {
    return [dict get $counts "$key $kind"]
  }
  return 0
}

# TABLE
set row_format "%-34s %8s %8s %8s %9s %8s"
puts [format $row_format "instance" cells flops buffers inverters xor/maj]
set total {cell 0 flop 0 buffer 0 invert 0 arith 0}
foreach unit [concat [lsort [lsearch -all -inline -not $paths *.*]] (top)] {
  if {$unit eq "(top)" && [count $unit cell] == 0} continue
  puts [format $row_format $unit {*}[lmap kind {cell flop buffer invert arith} {count $unit $kind}]]
  foreach kind {cell flop buffer invert arith} {
    dict incr total $kind [count $unit $kind]
  }
  foreach group [lsort [dict keys $instances]] {
    if {![string match $unit.* $group]} continue
    set copies [llength [dict get $instances $group]]
    set label "  [string range $group [string length $unit.] end]"
    if {$copies > 1} {
      append label " (x$copies)"
    }
    puts [format $row_format $label {*}[lmap kind {cell flop buffer invert arith} {count $group $kind}]]
  }
}
puts [format $row_format "total" {*}[dict values $total]]
