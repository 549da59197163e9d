# Clock uncertainty at the SRAMs of release 2.4's top, with both corners loaded as the layout stages load them, in
# function mode with the SRAM corner factors (run R41). From build/step, with DESIGN=pic_top, SRAM_CORNER_FACTORS=1,
# LAYOUT_HOOK=tools/layout_hook.tcl and TAG naming the written constraints, by the layout tool.
source flow/settings.tcl
source flow/read_views.tcl
read_db $build/final.odb
read_spef -corner ss_100C_1v60 $build/final_ss_100C_1v60.spef
read_spef -corner ff_n40C_1v95 $build/final_ff_n40C_1v95.spef
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set pins [get_pins -of_objects [get_cells -hier -filter "ref_name =~ sky130_sram*"] \
    -filter "direction == input && lib_pin_name !~ clk*"]
puts "SRAM data and control input pins: [llength $pins]"
report_checks -to [lindex $pins 0] -path_delay max -corner ss_100C_1v60 -format full_clock_expanded
report_checks -to [lindex $pins 0] -path_delay min -corner ff_n40C_1v95 -format full_clock_expanded
write_sdc /tmp/written_$::env(TAG).sdc
