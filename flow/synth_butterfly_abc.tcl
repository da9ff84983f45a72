# BUTTERFLY LOGIC MAPPED ON ITS OWN
# ABC maps for delay against the latest arrival of the whole netlist and
# then trades every faster path for area up to it. At two butterflies that
# arrival lies outside the FFT, so the butterflies' adders came out as
# ripple chains of RVT majority cells. The logic in the fan-in of the
# butterfly stage registers (bf_st1 to bf_st6) is mapped first, by a run
# of its own whose latest arrival is the butterflies' own, and the rest of
# the netlist after it. The stock synthesis script then goes on as usual.
proc abc {args} {
  yosys select -set butterfly_registers c:*bf_st*
  yosys select -set butterfly_inputs @butterfly_registers %x:+\[D\]
  yosys select -set butterfly_cone @butterfly_inputs %ci*:-DFFHQNx1_ASAP7_75t_L:-ICGx1_ASAP7_75t_L:-fakeregfile_128x64:-fakeram_256x128
  yosys select -set butterfly_logic @butterfly_cone c:* %i @butterfly_registers %d
  yosys tee -q -o $::env(REPORTS_DIR)/synth_butterfly_abc.txt select -count @butterfly_logic
  yosys tee -q -a $::env(REPORTS_DIR)/synth_butterfly_abc.txt select -count c:*

  # A cell type missing from the cone's stops lets the cone run through
  # the registers into the whole netlist.
  set handle [open $::env(REPORTS_DIR)/synth_butterfly_abc.txt]
  set counts [regexp -all -inline {(\d+) objects} [read $handle]]
  close $handle
  set butterfly [lindex $counts 1]
  set total [lindex $counts 3]
  if {$butterfly eq "" || $total eq "" || $butterfly == 0 || $butterfly > $total / 2} {
    error "butterfly logic of $butterfly cells in $total: the cone is wrong"
  }
  puts "butterfly logic: $butterfly of $total cells mapped on its own"
  yosys abc {*}$args @butterfly_logic
  yosys abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
