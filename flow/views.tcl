# Lane views for the top, from the routed lane: the abstract, or the Liberty of one corner in a session of that corner
# alone, because with several corners loaded every view takes the slow corner's clock to output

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
    write_abstract_lef -bloat_occupied_layers $build/views/pic_lane.lef

    # The abstract blocks every layer over the whole lane; on met4 it opens the corridors again
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {double([[$block getDieArea] dx]) / $dbu}]
    set height [expr {double([[$block getDieArea] dy]) / $dbu}]
    set edges [concat 0 [lane_corridors $width] $width]
    set rectangles ""
    foreach {west east} $edges {
        append rectangles [format "     RECT  %.3f 0 %.3f %.3f ;\n" $west $east $height]
    }
    set file [open $build/views/pic_lane.lef]
    set text [read $file]
    close $file
    set at [string first "\n  OBS\n" $text]
    set obstructions [string range $text $at end]
    if {$at < 0 || ![regsub {(LAYER met4 ;\n)\s*RECT[^;]*;\n} $obstructions "\\1$rectangles" obstructions]} {
        error "the abstract has no met4 obstruction to open"
    }
    set file [open $build/views/pic_lane.lef w]
    puts -nonewline $file "[string range $text 0 [expr {$at - 1}]]$obstructions"
    close $file
} else {
    read_spef $build/final_$view.spef
    set ::clock_tree_built 1
    set ::without_drivers 1
    read_sdc constraints/pic_lane.func.sdc

    # The view serves both modes, so the scan enable stays free in it
    unset_case_analysis [get_ports $scan_enable]
    write_timing_model -library_name pic_lane_$view $build/views/pic_lane_$view.lib
}
