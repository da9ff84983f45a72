source flow/platform.tcl

read_db $build_dir/2_4_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every flop becomes its scan twin of the same drive and flavor. ASAP7's
# SDFH has only a QN output, like the DFFHQN that synthesis maps to, so
# the function is unchanged and each chain inverts at every stage. The
# scan enable is wired here, and the chains are stitched after placement.
# A flop and its twin differ in pin count, so each flop is replaced by a
# new instance of the twin under the old name, pin for pin.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set foreign {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
      error "[$inst getName]: $name has no scan twin SDFHx${drive}_ASAP7_75t_$flavor"
    }
    set flop_name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin scan_$swapped]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $flop_name
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend foreign "[$inst getName] ($name)"
  }
}
if {[llength $foreign]} {
  error "storage cells without a scan twin: [lrange $foreign 0 9]"
}
global_connect

set report [open $build_dir/reports/2_5_scan.rpt w]
puts $report "flops replaced by scan flops: $swapped"
close $report

write_db $build_dir/2_5_scan.odb
