# Lane partition in scan shift

set period 40.0
source constraints/pic_clock.sdc

# Shift mode holds the scan enable high, which opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
if {![info exists ::without_drivers]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets, 40% of the period both ways, and 50% on the scan ports, which run straight to the top's pins and
# were seen at 16.8 to 19.1 ns by flat timing across both levels in the four placements
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
set_input_delay {*}$outside -max 20.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 20.0 [get_ports scan_out*]
