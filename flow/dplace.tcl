# Detailed placement, and timing at placement: setup at the slow corner, hold at the fast one

source flow/settings.tcl
source flow/read_views.tcl
read_db $build/4_gplace.odb
read_sdc constraints/$design.func.sdc
free_scan_enable

# Legalizing moves drivers out of the SRAMs' shadow, away from write pins that face the die edge, so the nets are
# repaired once more before the final legalization. Setup is repaired here too, because the long nets of the top
# (scan outputs, the reset to the lanes) need repeaters that the ideal-clock repair after the tree would come to late.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/5_dplace.odb
write_def $build/5_dplace.def

# Timing with ideal clocks and placement parasitics, in function mode
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
puts "Placed timing: setup WNS [format %.3f [worst_slack -max]] ns TNS [format %.3f [total_negative_slack -max]] ns\
    at $slow_corner, hold WNS [format %.3f [worst_slack -min]] ns"
report_checks -path_delay max -scenes $slow_corner -group_path_count 10 -format full_clock_expanded \
    > $reports/5_dplace_setup.txt
report_checks -path_delay min -scenes $fast_corner -group_path_count 10 > $reports/5_dplace_hold.txt
report_check_types -max_transition -max_capacitance -max_fanout -violators > $reports/5_dplace_limits.txt
report_design_area
