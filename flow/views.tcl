# Views of a routed level for the level above and for the hand-off: the abstract, or the Liberty of one corner in a
# session of that corner alone, because with several corners loaded every view takes the slow corner's clock to output

source flow/settings.tcl
set view $::env(VIEW)
if {$view eq "abstract"} {
    set session_corners [list $slow_corner]
} else {
    set session_corners [list $view]
}
source flow/read_views.tcl
read_db $build/final.odb
file mkdir $build/views

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
} else {
    read_spef $build/final_$view.spef
    set ::clock_tree_built 1
    set ::without_drivers 1
    read_sdc constraints/$design.func.sdc

    # The view serves both modes, so the scan enable stays free in it
    unset_case_analysis [get_ports $scan_enable]
    write_timing_model -library_name ${design}_$view $build/views/${design}_$view.lib
}
