# laypnr: parasitic estimates follow the kit's extraction rules of the slow corner, which the final parasitics use.
# The platform's wire values alone read 0.3 to 0.5 ns of setup slack better than the extracted lane.
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# laypnr's tree builder takes the level's skew bound and its slew at the registers as options of its own, and builds
# for balance alone, without skew spent on paths, where the level asks for it
set clock_tree_options [list -max_skew $clock_skew_limit -max_slew $clock_sink_slew]
if {$clock_balance_only} {
    lappend clock_tree_options -no_timing
}
