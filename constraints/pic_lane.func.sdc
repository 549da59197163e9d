# Lane partition in function mode

set period 9.0909
source constraints/pic_clock.sdc

# Function mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads. The timing views leave the driver out, because it would be counted into every arc of the view.
if {![info exists ::without_drivers]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets
#
# Every lane input but the scan ports is launched by a top register, and every output but the scan outputs is caught
# by one. The lane registers its
# inputs at the pins and drives its outputs from registers, so the top owns most of the period on these paths, and
# because the lane is one layout, a budget that holds for the worst of the four placements holds for all.
#
# Measured at the placed top (ideal clocks, slow corner), the latest inputs arrive at 3.9 ns (rst_n, one top register
# that reaches all four lanes), 3.8 ns (ref_inner and ref_outer, from the tile reader of the far head of a pair) and
# 2.6 ns (win_north). A top register may sit up to 0.5 ns early against the mean clock arrival, which the clock check
# allows, so 5.0 ns covers the worst input with 0.6 ns to spare. On the way out, rec_valid needs 2.1 ns from the lane
# pin to its relay register, setup included, so 5.0 ns leaves the top room to move the relays. Inside, the lane keeps
# 9.09 - 0.27 - 5.0 = 3.8 ns, which its own reset tree (3.4 ns from the pin) fits.
#
# For hold nothing is counted outside: a top register clocked early within that window can use up its own clock to Q
# (0.2 ns at ff), so an input may change right at the mean edge, and the catching registers outside need no hold time.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 5.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Scan chain ports
#
# The chains run from the top's west pins straight through the lanes, with no top register between, so the top's
# own 3.6 ns and 4.1 ns port budgets and up to 3.5 mm of wire land on these ports. Flat timing across both levels
# saw the inputs at 4.4 to 7.0 ns and the outputs at 5.1 to 6.7 ns in the four placements (slow corner, extracted).
# The inputs get 7.5 ns, which leaves the lane 1.3 ns for its input buffer and first flop. The outputs get 7.0 ns,
# because the last flop of a chain also drives its own logic: from the lane's mean clock edge it takes 1.7 ns to the
# pin (0.2 ns of later clock, 0.8 ns from clock to output and two buffers), and 7.0 ns leaves the lane 1.8 ns.
set_input_delay {*}$outside -max 7.5 [get_ports scan_in*]
set_output_delay {*}$outside -max 7.0 [get_ports scan_out*]
