# SCAN ENABLE TREE
# Left to repair_design, scan_en reaches the far flops of a large die
# through a series of slew buffers (32 in a row on the derivative's first
# pass). The enable gets a buffer tree here instead, planned from the
# placed loads: each level cuts its loads across the longer side of their
# box, in proportion to the buffers that each part needs, until a group
# fits one buffer, and the buffer sits at the group's centre. The legalizer places the buffers after the repair.
# The timing-driven global placement has buffered the enable already.
# Those buffers go first.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set old_buffers {}
set nets [list $scan_enable_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend old_buffers [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
# remove_buffers with no instance strips every buffer of the design.
if {[llength $old_buffers]} {
  set buffer_cells [get_cells $old_buffers]
  if {[llength $buffer_cells] != [llength $old_buffers]} {
    error "scan enable tree: buffers of scan_en not found in full"
  }
  remove_buffers {*}$buffer_cells
}
set scan_enable_net [[$block findBTerm scan_en] getNet]

proc scan_enable_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set groups [expr {([llength $sorted] + $size - 1) / $size}]
  set cut [expr {[llength $sorted] * ($groups / 2) / $groups}]
  return [concat [scan_enable_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                 [scan_enable_groups [lrange $sorted $cut end] $size]]
}

# Leaves drive up to 24 enable pins, the levels above 8 buffers each,
# until the port, and then its buffer, drives no more than 8.
set tree_levels {
  {24 BUFx4f_ASAP7_75t_L}
  {8 BUFx8_ASAP7_75t_L}
  {8 BUFx12f_ASAP7_75t_L}
  {8 BUFx12f_ASAP7_75t_L}
}
set loads {}
foreach iterm [$scan_enable_net getITerms] {
  lassign [$iterm getAvgXY] ok x y
  lappend loads [list $iterm $x $y]
}
set scan_enable_loads [llength $loads]
set scan_enable_buffers 0
set level 0
foreach entry $tree_levels {
  lassign $entry size master_name
  if {[llength $loads] <= 8} break
  set master [[ord::get_db] findMaster $master_name]
  set drivers {}
  foreach group [scan_enable_groups $loads $size] {
    set name "scan_enable_${level}_[llength $drivers]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $scan_enable_net
    [$buffer findITerm Y] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {int($sum_x / [llength $group])}]
    set y [expr {int($sum_y / [llength $group])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lassign [[$buffer findITerm A] getAvgXY] ok pin_x pin_y
    lappend drivers [list [$buffer findITerm A] $pin_x $pin_y]
  }
  incr scan_enable_buffers [llength $drivers]
  set loads $drivers
  incr level
}
if {[llength $loads] > 8} {
  error "scan enable tree: [llength $loads] drivers at the top after $level levels"
}
puts "scan enable tree: [llength $old_buffers] buffers removed, $scan_enable_loads loads, $scan_enable_buffers buffers in $level levels"
