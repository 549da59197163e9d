# Technology, cells, macros and the Liberty of each corner of the session

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

# The slow and the fast corner, unless the stage names its own
if {![info exists session_corners]} {
    set session_corners [list $slow_corner $fast_corner]
}
if {[llength $session_corners] > 1} {
    define_corners {*}$session_corners
}
foreach corner $session_corners {
    set libs [list $cell_libs/sky130_fd_sc_hd__$corner.lib]
    if {$design eq "pic_top"} {
        lappend libs build/pic_lane/views/pic_lane_$corner.lib
        foreach master $sram_masters {
            lappend libs $build/macros/${master}_TT_1p8V_25C.lib
        }
    }
    foreach lib $libs {
        if {[llength $session_corners] > 1} {
            read_liberty -corner $corner $lib
        } else {
            read_liberty $lib
        }
    }
}

set_dont_use $dont_use
source $platform/setRC.tcl

# What the layout tool adds of its own, such as estimates that follow the extraction rules
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}
