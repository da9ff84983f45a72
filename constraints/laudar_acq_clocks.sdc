# COMPUTE CLOCK
create_clock -name clk -period 889 [get_ports clk]

# REGISTER PORT CLOCK
create_clock -name reg_clk -period 4000 [get_ports reg_clk]

# MARGINS
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
