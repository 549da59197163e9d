# Top level in scan shift

set period 40.0
source constraints/pic_clock.sdc

# The SRAMs have a typical view only, so they take twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram*]

# From release 1.3 the shipping top scales them by corner instead (specification, SRAM timing at ss and ff)
if {[info exists ::env(SRAM_CORNER_FACTORS)]} {
    source constraints/pic_sram_corners.sdc
}

# Shift mode holds the scan enable high, which opens every clock gate and deselects every SRAM
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, 40% of the period both ways
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
