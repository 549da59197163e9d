# Clock, margins and derates shared by both levels and modes

create_clock -name clk -period $period [get_ports clk]
set clock_setup_uncertainty 0.27
set clock_hold_uncertainty 0.05
set_clock_uncertainty -setup $clock_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $clock_hold_uncertainty [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_max_transition 1.5 [current_design]

# Clock edges at the slow corner. The write clocks of the SRAMs reach round the macro to the edge that faces the die
# edge, and their wires alone take the edge from 0.2 to 0.28 ns, so the limit sits above that. The tree is built
# for sharper edges at the registers, which sign-off holds to 150 ps at typical.
set_max_transition 0.30 -clock_path [get_clocks clk]
