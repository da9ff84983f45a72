# Sourced by flow/cts.tcl once the tree is built.

# CHAINS AS STITCHED
# Each chain runs from its scan_in buffer through the SI pins, one flop's
# QN to the next flop's SI, possibly through repair buffers, to the
# scan_out buffer.
proc scan_link_driver {iterm} {
  set net [$iterm getNet]
  set buffers {}
  for {set step 0} {$step < 16} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: undriven scan link"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_in_buffer_* [$inst getName]]} {
      return [list $inst $buffers]
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  error "[[$iterm getInst] getName]: scan link too deep"
}

set next_flop {}
set link_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  lassign [scan_link_driver [$inst findITerm SI]] source buffers
  dict set next_flop [$source getName] $inst
  lappend link_buffers {*}$buffers
}

set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set output_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  lappend link_buffers {*}[lindex [scan_link_driver [$output_buffer findITerm A]] 1]
  set source "scan_in_buffer_$chain"
  set flops {}
  while {[dict exists $next_flop $source]} {
    set flop [dict get $next_flop $source]
    lappend flops $flop
    set source [$flop getName]
  }
  lappend chains $flops
}

# ORDER BY LEAF
# Flops on one leaf buffer follow each other, so that a link crosses
# between leaves only where the chain leaves a cluster. The clusters keep
# the order in which the chain first reached them.
proc leaf_of {flop} {
  set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [[$driver getInst] getName]
}

set reordered {}
set crossings_before 0
set crossings_after 0
foreach flops $chains {
  set groups {}
  set previous ""
  foreach flop $flops {
    set leaf [leaf_of $flop]
    dict lappend groups $leaf $flop
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings_before
    }
    set previous $leaf
  }
  set order {}
  foreach leaf [dict keys $groups] {
    lappend order {*}[dict get $groups $leaf]
    incr crossings_after
  }
  incr crossings_after -1

  # A chain that ended on the first stage of a synchronizer would give that
  # stage a second load, so such a flop moves one place up its chain.
  if {[string match *sync_stage1* [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  lappend reordered $order
}
puts "scan links between leaf buffers: $crossings_before before, $crossings_after after"

# RESTITCHING
# The repair buffers of the old links go first; the new links are
# buffered by the repair that follows.
set link_buffers [lsort -unique [lmap inst $link_buffers {$inst getName}]]
# remove_buffers with no instance strips every buffer of the design.
if {[llength $link_buffers]} {
  set buffer_cells [get_cells $link_buffers]
  if {[llength $buffer_cells] != [llength $link_buffers]} {
    error "scan link buffers not found in full"
  }
  remove_buffers {*}$buffer_cells
}
puts "scan link buffers removed: [llength $link_buffers]"

set report [open $build_dir/reports/scan_chains.tsv w]
puts $report "chain\tposition\tflop"
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [lindex $reordered $chain]
  set net [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
  set output_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  [$output_buffer findITerm A] disconnect
  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    puts $report "$chain\t$position\t[$flop getName]"
    incr position
  }
  [$output_buffer findITerm A] connect $net
}
close $report
