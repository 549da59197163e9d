# Release 2.0: the lane's clock from its pin to a root in each region along the lane, with every sink moved to the
# root of its region. The tree builder then makes a shallow tree under each root, where over the whole lane it made
# six or seven levels.

proc microns {value} {
    expr {double($value) / $::dbu}
}

set port_net [$block findNet clk]
set trunk_nets {}
set core [$block getCoreArea]
set core_west [microns [$core xMin]]
set core_east [microns [$core xMax]]
set middle_y [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2}]

# Entry buffer under the pin, then one net to the roots
set pin_box [[$block findBTerm clk] getBBox]
set entry_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set entry_y [expr {[microns [$core yMax]] - $row_height}]
set entry_net [trunk_cell clock_trunk_entry $entry_x $entry_y $port_net]

set roots {}
set root_x {}
for {set region 0} {$region < $clock_region_count} {incr region} {
    set x [expr {$core_west + ($core_east - $core_west) * ($region + 0.5) / $clock_region_count}]
    lappend roots [trunk_cell clock_root$region $x $middle_y $entry_net]
    lappend root_x $x
}

proc nearest {x} {
    set best 0
    for {set i 1} {$i < [llength $::root_x]} {incr i} {
        if {abs([lindex $::root_x $i] - $x) < abs([lindex $::root_x $best] - $x)} {
            set best $i
        }
    }
    return $best
}

proc sink_region {x y} {
    return [nearest $x]
}

# Clock gates copied into each region that their registers reach, then every sink to its region's root
if {$clock_gate_copies} {
    puts "Clock gates: [copy_clock_gates sink_region] copies in further regions"
}
set moved [dict create]
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal] || [string match clock_trunk* [[$iterm getInst] getName]]} {
        continue
    }
    lassign [$iterm getAvgXY] -> x y
    set root [lindex $roots [nearest [microns $x]]]
    $iterm disconnect
    $iterm connect $root
    dict incr moved [$root getName]
}
global_connect
foreach {name count} $moved {
    puts "Clock root $name: $count sinks"
}

# Trees behind the gates first, as at the top, then under the roots
set clock_nets [list [lmap net $roots {$net getName}]]
set gated {}
foreach net $roots {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match *sdlclkp* [[$inst getMaster] getName]]} {
            lappend gated [[[$inst findITerm GCLK] getNet] getName]
        }
    }
}
if {[llength $gated]} {
    set clock_nets [linsert $clock_nets 0 $gated]
}
set lane_taps {}
puts "Clock regions: [llength $roots] roots, [llength $gated] gated nets"
