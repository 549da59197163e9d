# Top level in function mode

set period 9.0909
source constraints/pic_clock.sdc

# The SRAMs have a typical view only, so they take twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram*]

# From release 1.3 the shipping top scales them by corner instead (specification, SRAM timing at ss and ff)
if {[info exists ::env(SRAM_CORNER_FACTORS)]} {
    source constraints/pic_sram_corners.sdc
}

# Function mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads. The timing views leave the driver out, because it would be counted into every arc of the view.
if {![info exists ::without_drivers]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets against the mean clock arrival of the top's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Rasterizer
set_input_delay {*}$outside -max 3.6 [get_ports rast*]
set_input_delay {*}$outside -min 0.0 [get_ports rast*]

# Formatter
set_output_delay {*}$outside -max 4.1 [get_ports fmt*]
set_output_delay {*}$outside -min 0.0 [get_ports fmt*]

# Stripe controller
set_input_delay {*}$outside -max 4.5 [get_ports defect_ready]
set_input_delay {*}$outside -min 0.0 [get_ports defect_ready]
set_output_delay {*}$outside -max 4.5 [get_ports {defect_data* defect_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {defect_data* defect_valid}]

# Reset and scan
set_input_delay {*}$outside -max 3.6 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 4.1 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
