# Timing of the final layout in one mode at one corner, on its extracted parasitics

source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set session_corners [list $corner]
source flow/read_views.tcl
read_db $build/final.odb
read_spef $build/final_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc

set reports $build/reports
file mkdir $reports
set setup [worst_slack -max]
set hold [worst_slack -min]
set summary [format "Final timing %s %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $mode $corner \
    $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
puts $summary
set file [open $reports/timing_${mode}_${corner}.txt w]
puts $file $summary
close $file
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/final_${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/final_${mode}_${corner}_hold.txt
report_check_types -max_transition -max_capacitance -max_fanout -violators > $reports/final_${mode}_${corner}_limits.txt
