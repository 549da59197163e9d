# Insertion delay of the final layout by stage of the clock tree, in function mode at one corner: for each group of
# sinks the mean count of cells of each kind on the way from the clock port and the mean delay that each kind adds,
# its own delay and that of the wire after it

source flow/settings.tcl
set corner $::env(CORNER)
set session_corners [list $corner]
source flow/read_views.tcl
read_db $build/final.odb
read_spef $build/final_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source flow/clock_tree.tcl

proc latency {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# Kind of a tree cell, by the name that the tree stage gave it
proc stage_kind {cell} {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match *sdlclkp* $master]} {
        return "clock gate"
    }
    if {[regexp {_delay[0-9]+$} $name]} {
        return [expr {[string match clock_sram_* $name] ? "SRAM read delay stage" : "balance delay stage"}]
    }
    if {[string match *_split $name]} {
        return "split copy"
    }
    foreach {pattern kind} {clock_trunk* trunk clock_lane* "lane tap" clock_root_* "region root"} {
        if {[string match $pattern $name]} {
            return $kind
        }
    }
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
        -filter "direction == input"]
    foreach load $loads {
        set master [get_property [get_cells -of_objects $load] ref_name]
        if {![tree_cell $master]} {
            return "leaf buffer"
        }
    }
    return "inner buffer"
}

# Cells from the port to a sink, each with its input pin
proc stages {sink} {
    set found {}
    set pin $sink
    while 1 {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set input [lindex [get_pins -of_objects $cell -filter "direction == input && name != GATE && name != SCE"] 0]
        set found [linsert $found 0 [list $cell $input]]
        set pin $input
    }
    return $found
}

set groups [dict create]
foreach entry [clock_tree_pins] {
    lassign $entry kind pin
    if {$kind in {register sram lane}} {
        dict lappend groups $kind $pin
    }
}

set lines [list "Insertion by stage, function mode, $corner: mean cells and mean delay (ns) a sink, cell and wire after it"]
foreach group {lane sram register} {
    if {![dict exists $groups $group]} {
        continue
    }
    set pins [dict get $groups $group]
    set counts [dict create]
    set delays [dict create]
    set total 0.0
    set port_wire 0.0
    foreach pin $pins {
        set path [stages $pin]
        set arrival [latency $pin]
        set total [expr {$total + $arrival}]
        set next $arrival
        for {set i [expr {[llength $path] - 1}]} {$i >= 0} {incr i -1} {
            lassign [lindex $path $i] cell input
            set kind [stage_kind $cell]
            set start [latency $input]
            dict incr counts $kind
            if {![dict exists $delays $kind]} {
                dict set delays $kind 0.0
            }
            dict set delays $kind [expr {[dict get $delays $kind] + $next - $start}]
            set next $start
        }
        set port_wire [expr {$port_wire + $next}]
    }
    set count [llength $pins]
    lappend lines "" [format "%s clock pins: %d, mean insertion %.3f ns" $group $count [expr {$total / $count}]]
    lappend lines [format "  %-24s %6s %8s" stage cells delay]
    lappend lines [format "  %-24s %6s %8.3f" "clock port wire" - [expr {$port_wire / $count}]]
    foreach kind {trunk "lane tap" "balance delay stage" "region root" "inner buffer" "split copy" "clock gate"
            "leaf buffer" "SRAM read delay stage"} {
        if {[dict exists $counts $kind]} {
            lappend lines [format "  %-24s %6.2f %8.3f" $kind [expr {double([dict get $counts $kind]) / $count}] \
                [expr {[dict get $delays $kind] / $count}]]
        }
    }
}

# Cells of the tree by master
set masters [dict create]
foreach entry [clock_tree_pins] {
    lassign $entry kind pin
    if {$kind eq "output"} {
        dict incr masters [get_property [get_cells -of_objects $pin] ref_name]
    }
}
lappend lines "" "Tree cells by master"
foreach master [lsort [dict keys $masters]] {
    lappend lines [format "  %-36s %6d" $master [dict get $masters $master]]
}

set reports $build/reports
file mkdir $reports
set report [open $reports/clock_stages_$corner.txt w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
