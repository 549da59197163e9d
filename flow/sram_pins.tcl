# Slew at the SRAMs' address and mask pins on the final layout, at one corner, with each pin's driver and its distance

source flow/settings.tcl
set corner $slow_corner
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set session_corners [list $corner]
source flow/read_views.tcl
read_db $build/final.odb
read_spef $build/final_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# One entry a pin: slew, pin, driver and its master, and the distance from the driver's output to the pin in um
source flow/sram_drivers.tcl
set pins {}
foreach entry [sram_pin_drivers] {
    lassign $entry iterm driver
    lassign [$iterm getAvgXY] -> x y
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            lassign [$other getAvgXY] -> driver_x driver_y
        }
    }
    lappend pins [list [get_property [sta::db_to_sta_pin $iterm] slew_max] \
        [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        [string map {\\ {}} [$driver getName]] [[$driver getMaster] getName] \
        [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]]
}

# By SRAM, then the worst pins
set lines [list [format "%-44s %5s %9s %9s %11s" "SRAM address and mask pins ($corner)" pins "worst ns" "mean ns" "longest um"]]
set by_sram [dict create]
foreach entry $pins {
    dict lappend by_sram [file dirname [lindex $entry 1]] $entry
}
foreach sram [lsort -dictionary [dict keys $by_sram]] {
    set entries [dict get $by_sram $sram]
    set slews [lmap entry $entries {lindex $entry 0}]
    set distances [lmap entry $entries {lindex $entry 4}]
    lappend lines [format "%-44s %5d %9.3f %9.3f %11.1f" $sram [llength $entries] [tcl::mathfunc::max {*}$slews] \
        [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}] [tcl::mathfunc::max {*}$distances]]
}
set slews [lmap entry $pins {lindex $entry 0}]
set distances [lmap entry $pins {lindex $entry 4}]
lappend lines [format "%-44s %5d %9.3f %9.3f %11.1f" all [llength $pins] [tcl::mathfunc::max {*}$slews] \
    [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}] [tcl::mathfunc::max {*}$distances]]

set masters [dict create]
foreach entry $pins {
    dict incr masters [lindex $entry 3]
}
lappend lines "Drivers: [join [lmap {master count} $masters {format "%d %s" $count $master}] {, }]"
lappend lines "Worst pins: slew ns, pin, driver, driver cell, distance um"
foreach entry [lrange [lsort -real -decreasing -index 0 $pins] 0 9] {
    lappend lines [format "  %.3f %s %s %s %.1f" {*}$entry]
}

set reports $build/reports
file mkdir $reports
set report [open $reports/sram_pins_$corner.txt w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
