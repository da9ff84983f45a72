source flow/platform.tcl

read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# CHAIN LIST AGAINST DATABASE
# Every scan flop must appear in the chain list, and every listed name
# must be a scan flop, because the simulation only sees chain lengths.
set listed 0
set errors 0
set chain_file [open $::env(SCAN_CHAINS)]
gets $chain_file
while {[gets $chain_file line] >= 0} {
  if {$line eq ""} continue
  lassign [split $line "\t"] chain position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "SCAN SHIFT: chain $chain position $position: $name is not in the database"
    incr errors
  } elseif {![string match SDFH* [[$inst getMaster] getName]]} {
    puts "SCAN SHIFT: chain $chain position $position: $name is a [[$inst getMaster] getName]"
    incr errors
  }
  incr listed
}
close $chain_file

# Spare flops stay off the chains until a fix uses one.
set scan_flops 0
set spare_flops 0
set physical_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $master] && $master ni $physical_masters} {
    lappend physical_masters $master
  }
}
if {$scan_flops != $listed} {
  puts "SCAN SHIFT: the database has $scan_flops scan flops, the chain list $listed"
  incr errors
}
puts "SCAN SHIFT: $spare_flops spare flops left out of the chains"
if {$errors > 0} {
  exit 1
}

# NETLIST
write_verilog -remove_cells $physical_masters $::env(SCAN_NETLIST)
