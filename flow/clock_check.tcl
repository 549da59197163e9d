# Clock tree of the final layout in one mode at one corner: insertion delay and skew at the sinks of the tree, and the
# slew at every pin of it. Every register, SRAM clock pin and lane (by its registers) must lie within the clock
# window of the registers' mean arrival, every SRAM read clock within its own limit of its capture flops' mean, and
# every pin of the tree within the SDC's slew limit; exits 1 otherwise.

source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set session_corners [list $corner]
source flow/read_views.tcl
read_db $build/final.odb
read_spef $build/final_$corner.spef

# The SDC's limit on clock-path slew, kept as the constraints are read
set slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set ::slew_limit [lsearch -inline -regexp $args {^[0-9.]+$}]
    }
    sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
    set slew_limit $::env(CLOCK_SLEW_LIMIT)
}
set skew_limit $clock_window
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
    set skew_limit $::env(CLOCK_SKEW_LIMIT)
}
set capture_limit $clock_capture_window
if {[info exists ::env(CLOCK_CAPTURE_LIMIT)]} {
    set capture_limit $::env(CLOCK_CAPTURE_LIMIT)
}

# Latency of each sink, midway between early and late as sign-off takes it, and the slew at every pin of the tree
source flow/clock_tree.tcl
proc latency {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

set slews {}
set sinks [dict create register {} sram {} lane {}]
foreach entry [clock_tree_pins] {
    lassign $entry kind pin
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    if {[dict exists $sinks $kind]} {
        dict lappend sinks $kind [list [latency $pin] [get_full_name $pin]]
    }
}

proc figures {entries} {
    set times [lsort -real [lmap entry $entries {lindex $entry 0}]]
    list [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set failures {}
set lines [list [format "%-34s %6s %8s %8s %8s %8s" "Sinks ($mode, $corner)" count min max mean spread]]
lassign [figures [dict get $sinks register]] first last mean
set skew [expr {max($last - $mean, $mean - $first)}]
lappend lines [format "%-34s %6d %8.3f %8.3f %8.3f %8.3f" registers [llength [dict get $sinks register]] $first $last $mean \
    [expr {$last - $first}]]
if {$skew > $skew_limit} {
    lappend failures [format "a register lies %.3f ns from the mean arrival, over %.3f ns" $skew $skew_limit]
}
foreach group {sram lane} {
    set entries [dict get $sinks $group]
    if {![llength $entries]} {
        continue
    }
    lassign [figures $entries] low high average
    lappend lines [format "%-34s %6d %8.3f %8.3f %8.3f %8.3f" "${group}s, clock pins" [llength $entries] $low $high $average \
        [expr {$high - $low}]]
    if {$group eq "lane"} {
        set library build/pic_lane/views/pic_lane_$corner.lib
        set entries [lmap entry $entries {
            lassign $entry time name
            list [expr {$time + [lane_internal $library [get_property [get_pins $name] slew_max]]}] $name
        }]
        lassign [figures $entries] low high average
        lappend lines [format "%-34s %6d %8.3f %8.3f %8.3f %8.3f" "lanes, registers by their view" [llength $entries] \
            $low $high $average [expr {$high - $low}]]
    }
    foreach entry $entries {
        lassign $entry time name
        if {abs($time - $mean) > $skew_limit} {
            lappend failures [format "%s at %.3f ns is %.3f ns from the registers' mean, over %.3f ns" $name $time \
                [expr {$time - $mean}] $skew_limit]
        }
    }
}

# SRAM read clocks against the mean of their own capture flops
set reads [sram_read_clocks]
if {[llength $reads]} {
    set offsets {}
    foreach entry $reads {
        lassign $entry clock captures
        set offset [expr {[latency $clock] - [mean [lmap pin $captures {latency $pin}]]}]
        lappend offsets [list $offset [get_full_name $clock] [llength $captures]]
    }
    set values [lmap entry $offsets {lindex $entry 0}]
    lappend lines [format "%-34s %6d %8.3f %8.3f %8.3f %8.3f" "SRAM read clocks - capture flops" [llength $offsets] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    foreach entry $offsets {
        lassign $entry offset name count
        if {abs($offset) > $capture_limit} {
            lappend failures [format "%s is %.3f ns from the mean of its %d capture flops, over %.3f ns" $name $offset \
                $count $capture_limit]
        }
    }
}

set slews [lsort -real -decreasing -index 0 $slews]
lassign [lindex $slews 0] worst where
if {$slew_limit eq ""} {
    lappend lines [format "Slew on %d pins of the tree: at most %.3f ns (%s), no clock-path limit in the SDC" \
        [llength $slews] $worst $where]
} else {
    set over [lmap entry $slews {if {[lindex $entry 0] > $slew_limit} {set entry} else continue}]
    lappend lines [format "Slew on %d pins of the tree: at most %.3f ns (%s), limit %.3f ns, %d over" \
        [llength $slews] $worst $where $slew_limit [llength $over]]
    foreach entry [lrange $over 0 9] {
        lappend failures [format "slew %.3f ns at %s is over %.3f ns" {*}$entry $slew_limit]
    }
}

set reports $build/reports
file mkdir $reports
set report [open $reports/clock_${mode}_${corner}.txt w]
foreach line [concat $lines $failures] {
    puts $line
    puts $report $line
}
close $report
if {[llength $failures]} {
    puts "Clock check failed: [llength $failures] figures over their limits"
    exit 1
}
