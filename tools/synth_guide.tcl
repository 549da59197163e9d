# gatesyn: the fix's guiding form, synthesized as tools/synth.tcl does but for the period in GUIDE_PERIOD (ns)

rename synthesize synthesize_for_sdc
proc synthesize {args} {
    synthesize_for_sdc {*}$args -period $::env(GUIDE_PERIOD)
}
source tools/synth.tcl
