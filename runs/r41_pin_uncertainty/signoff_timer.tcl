# Setup and hold at an SRAM input of release 2.4's top in function mode at ff, one corner loaded as the sign-off loads
# it, on the database and parasitics that the sign-off wrote for pic_top_step, with the SRAM corner factors (run R41).
# From build/step, with SIGNOFF_CORNER=ff_n40C_1v95 and SRAM_CORNER_FACTORS=1, by the sign-off's timer; CONSTRAINTS
# names the folder of the constraints to read.
foreach lib [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
        pic_top/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
        pic_top/macros/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib pic_lane/views/pic_lane_ff_n40C_1v95.lib] {
    read_liberty $lib
}
read_db ../signoff/pic_top_step/layout/final.odb
read_spef ../signoff/pic_top_step/parasitics/ff_n40C_1v95.spef
set ::clock_tree_built 1
cd $::env(CONSTRAINTS)/..
read_sdc constraints/pic_top.func.sdc
set pins [get_pins -of_objects [get_cells -hier -filter "ref_name =~ sky130_sram*"] \
    -filter "direction == input && lib_pin_name !~ clk*"]
report_checks -to [lindex $pins 0] -path_delay max -format full_clock_expanded
report_checks -to [lindex $pins 0] -path_delay min -format full_clock_expanded
