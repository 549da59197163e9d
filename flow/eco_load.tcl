# The spliced DEF of a metal-only change as the routed database, with its antenna check and the slow corner's timing
# through the changed nets

source flow/settings.tcl
source flow/read_views.tcl
read_def $build/8_droute.def
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
free_scan_enable

set reports $build/reports
check_antennas -report_file $reports/eco_droute_antennas.txt

extract_parasitics -ext_model_file [dict get $extraction_rules $slow_corner]
write_spef $build/8_droute_$slow_corner.spef
read_spef $build/8_droute_$slow_corner.spef
puts "ECO routed timing: setup WNS [format %.3f [worst_slack -max -scene $slow_corner]] ns,\
    hold WNS [format %.3f [worst_slack -min -scene $slow_corner]] ns at $slow_corner"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/eco_dump_worst.txt
report_checks -through [get_nets {counters.wanted* counters.held* counters.pending_far*}] -path_delay max \
    -group_path_count 8 -format full_clock_expanded -fields {slew cap fanout} > $reports/eco_dump_paths.txt

write_db $build/8_droute.odb
