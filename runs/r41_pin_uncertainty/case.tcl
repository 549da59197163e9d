# Clock uncertainty at an SRAM's clock pin: the clock's alone, then -hold alone on the pin, then both sides on the
# pin (run R41). Run from this folder; PDK_ROOT and FLOW_HOME name the kit and the flow's platform files.
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_verilog case.v
link_design uncertainty_case
create_clock -name clk -period 10 [get_ports clk]
set_clock_uncertainty -setup 0.27 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
puts "=== the clock's uncertainty alone"
report_checks -to m/csb0 -path_delay max -format full_clock_expanded
report_checks -to m/csb0 -path_delay min -format full_clock_expanded
set_clock_uncertainty -hold 0.09 [get_pins m/clk0]
puts "=== -hold alone on the SRAM's clock pin"
report_checks -to m/csb0 -path_delay max -format full_clock_expanded
report_checks -to m/csb0 -path_delay min -format full_clock_expanded
set_clock_uncertainty -setup 0.27 [get_pins m/clk0]
puts "=== -setup and -hold on the SRAM's clock pin"
report_checks -to m/csb0 -path_delay max -format full_clock_expanded
report_checks -to m/csb0 -path_delay min -format full_clock_expanded
