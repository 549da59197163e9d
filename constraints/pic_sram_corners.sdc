# SRAM delays and checks at the slow and fast corners

# The macros have a typical view only. At ss their delays and setup checks take the worst ss/tt ratio of the cell
# library's flops and buffers at the macro's slews and loads, and at ff their delays and hold checks the least ff/tt
# ratio. scripts/sram_factors.py derives the figures and fails when they differ from these.
set sram_delay_ss 2.05
set sram_setup_ss 2.72
set sram_delay_ff 0.61
set sram_hold_ff 0.28

# Corners of the session: the sign-off command names its one, the layout scripts list theirs
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set sram_corners [list $::env(SIGNOFF_CORNER)]
} elseif {[info exists ::session_corners]} {
    set sram_corners $::session_corners
} elseif {[info exists ::env(CORNER)]} {
    set sram_corners [list $::env(CORNER)]
} else {
    set sram_corners [list ss_100C_1v60 ff_n40C_1v95]
}

# The typical view's 10% stays on the side that a corner does not bind
set sram_late 1.10
set sram_early 0.90
set sram_setup 1.0
if {"ss_100C_1v60" in $sram_corners} {
    set sram_late $sram_delay_ss
    set sram_setup $sram_setup_ss
}
if {"ff_n40C_1v95" in $sram_corners} {
    set sram_early $sram_delay_ff
}
set_timing_derate -late $sram_late -cell_delay [get_lib_cells */sky130_sram*]
set_timing_derate -early $sram_early -cell_delay [get_lib_cells */sky130_sram*]
set_timing_derate -late $sram_setup -cell_check [get_lib_cells */sky130_sram*]

# Hold at ff. The macros' hold time is negative (-0.056 ns in both views), so the factor raises it to -0.016 ns. The
# sign-off command's derate rule takes an early check derate below 1 as relief, as it would be for a positive hold
# time, so the same 0.040 ns goes in as hold uncertainty on the macros' clock pins, above the clock's hold uncertainty.
# The sign-off's timer takes an uncertainty set on a pin in place of the clock's, for setup and hold alike, in the
# checks that the pin clocks, so a pin with a hold uncertainty alone would have no setup uncertainty there; the layout
# stages' timer would keep the clock's. The pins therefore take the clock's setup uncertainty as well, which both
# timers read alike.
if {"ff_n40C_1v95" in $sram_corners} {
    set sram_clock_pins [get_pins -of_objects [get_cells -hier -filter "ref_name =~ sky130_sram*"] \
        -filter "lib_pin_name =~ clk*"]
    set_clock_uncertainty -setup $clock_setup_uncertainty $sram_clock_pins
    set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + 0.056 * (1.0 - $sram_hold_ff)}] $sram_clock_pins
}
