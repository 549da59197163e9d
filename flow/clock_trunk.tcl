# Trunk of the top's clock, from the floorplan, with every sink moved to the root of its region

proc microns {value} {
    expr {double($value) / $::dbu}
}

# Lane band and channels
set lanes {}
foreach inst [$block getInsts] {
    if {[string match $lane_instances [$inst getName]]} {
        lappend lanes $inst
    }
}
set band_bottom [tcl::mathfunc::min {*}[lmap inst $lanes {microns [[$inst getBBox] yMin]}]]
set band_top [tcl::mathfunc::max {*}[lmap inst $lanes {microns [[$inst getBBox] yMax]}]]
set band_middle [expr {($band_bottom + $band_top) / 2}]
set row_north_bottom [microns [[$block getCoreArea] yMax]]
set row_south_top [microns [[$block getCoreArea] yMin]]
set row_south {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    set box [$inst getBBox]
    if {[microns [$box yMin]] >= $band_top} {
        set row_north_bottom [expr {min($row_north_bottom, [microns [$box yMin]])}]
    } elseif {[microns [$box yMax]] <= $band_bottom} {
        set row_south_top [expr {max($row_south_top, [microns [$box yMax]])}]
        lappend row_south [list [microns [$box xMin]] [microns [$box xMax]]]
    }
}
set channel_north [expr {($band_top + $row_north_bottom) / 2}]
set channel_south [expr {($row_south_top + $band_bottom) / 2}]

# The east end of row S lies beyond the second SRAM from the east, which is the last line-buffer SRAM
set row_south [lsort -real -index 0 $row_south]
set east_end [lindex $row_south end-1 1]

# Lanes' clock pins, west to east
set port_net [$block findNet clk]
set lane_pins {}
foreach inst $lanes {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $port_net} {
            lassign [$iterm getAvgXY] -> x y
            lappend lane_pins [list [microns $x] $iterm]
        }
    }
}
set lane_pins [lsort -real -index 0 $lane_pins]
set lane_x [lmap entry $lane_pins {lindex $entry 0}]

# Sinks on the clock port's net, before any is moved
set sinks {}
foreach iterm [$port_net getITerms] {
    if {[lsearch -index 1 $lane_pins $iterm] < 0} {
        lassign [$iterm getAvgXY] -> x y
        lappend sinks [list [microns $x] [microns $y] $iterm]
    }
}

# Entry buffer under the clock pin, inside the core, unless a macro stands there; then the drop to channel N and
# the tree along it
set trunk_nets {}
set pin_box [[$block findBTerm clk] getBBox]
set entry_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set entry_y [expr {min([microns [$pin_box yMin]], [microns [[$block getCoreArea] yMax]]) - $row_height}]
set entry_net $port_net
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [microns [$box xMin]] <= $entry_x && [microns [$box xMax]] >= $entry_x &&
            [microns [$box yMin]] <= $entry_y && [microns [$box yMax]] >= $entry_y} {
        set entry_net ""
    }
}
if {$entry_net ne ""} {
    set entry_net [trunk_cell clock_trunk_entry $entry_x $entry_y $port_net]
} else {
    set entry_net $port_net
    set entry_y [microns [$pin_box yMin]]
}
set nodes [trunk_tree clock_trunk $entry_net $entry_x $entry_y $lane_x $channel_north]

# Places where a wire may cross the lane band: the middle of each gap between lanes and of each band end
set lane_boxes [lsort -real -index 0 [lmap inst $lanes {list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]}]]
set crossings [list [expr {([microns [[$block getCoreArea] xMin]] + [lindex $lane_boxes 0 0]) / 2}]]
for {set i 1} {$i < [llength $lane_boxes]} {incr i} {
    lappend crossings [expr {([lindex $lane_boxes [expr {$i - 1}] 1] + [lindex $lane_boxes $i 0]) / 2}]
}
lappend crossings [expr {([lindex $lane_boxes end 1] + [microns [[$block getCoreArea] xMax]]) / 2}]

proc nearest_crossing {x} {
    set best [lindex $::crossings 0]
    foreach crossing $::crossings {
        if {abs($crossing - $x) < abs($best - $x)} {
            set best $crossing
        }
    }
    return $best
}

# Release 2.0: channel S gets a trunk of its own, down through the lane gap nearest the clock pin and along the channel
# to a node under each lane, in place of a run from each node of channel N through the band, which put the channel S
# roots three stages behind those of channel N
if {$clock_south_trunk} {
    set gap [nearest_crossing $entry_x]
    set drop $entry_net
    if {abs($gap - $entry_x) > 1.0} {
        set drop [trunk_run clock_trunk_south_across $drop $entry_x $entry_y $gap $entry_y]
    }
    set drop [trunk_run clock_trunk_south_drop $drop $gap $entry_y $gap $channel_south]
    set south_nodes [trunk_tree clock_trunk_south $drop $gap $channel_south $lane_x $channel_south]
}

# A run from channel N to a point south of the band, through the nearest gap or band end, since the lanes leave no
# room for the top's wires over them: a buffer at each mouth of the gap, then on to the end
proc band_run {name input x0 y0 x1 y1} {
    set gap [nearest_crossing [expr {($x0 + $x1) / 2.0}]]
    set net [trunk_run ${name}_north $input $x0 $y0 $gap $y0]
    set net [trunk_run ${name}_south $net $gap $y0 $gap $::channel_south]
    trunk_run $name $net $gap $::channel_south $x1 $y1
}

# Each node feeds its lane's clock pin through a tap beside it, and roots for its parts of channels N and S
set lane_taps {}
set root_x {}
set north_roots {}
set south_roots {}
set index 0
foreach node $nodes entry $lane_pins {
    lassign $entry x iterm
    set tap [trunk_cell clock_lane$index $x [expr {$band_top + $row_height}] $node]
    $iterm disconnect
    $iterm connect $tap
    lappend lane_taps $tap
    if {$clock_region_count == 1} {
        lappend north_roots [trunk_cell clock_root_north$index $x $channel_north $node]
        lappend south_roots [band_run clock_root_south$index $node $x $channel_north $x $channel_south]
        lappend root_x $x
    } else {
        # Release 2.0: the lane's width in each channel is cut into regions, each with a root at its middle, so that
        # the tree builder makes a shallow tree under each
        if {$clock_south_trunk} {
            set south [lindex $south_nodes $index]
        } else {
            set south [band_run clock_south$index $node $x $channel_north $x $channel_south]
        }
        lassign [lindex $lane_boxes $index] west east
        for {set region 0} {$region < $clock_region_count} {incr region} {
            set region_x [expr {$west + ($east - $west) * ($region + 0.5) / $clock_region_count}]
            lappend north_roots [trunk_cell clock_root_north${index}_$region $region_x $channel_north $node]
            lappend south_roots [trunk_cell clock_root_south${index}_$region $region_x $channel_south $south]
            lappend root_x $region_x
        }
    }
    incr index
}

# The east end of row S gets its root at the middle of its sinks, fed from the easternmost node
set east {}
foreach entry $sinks {
    lassign $entry x y
    if {$y < $band_middle && $x > $east_end} {
        lappend east $entry
    }
}
set east_root ""
if {[llength $east]} {
    set xs [lmap entry $east {lindex $entry 0}]
    set ys [lmap entry $east {lindex $entry 1}]
    set east_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set east_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    if {$clock_south_trunk} {
        set east_root [trunk_run clock_root_east [lindex $south_nodes end] [lindex $lane_x end] $channel_south $east_x \
            $east_y]
    } else {
        set east_root [band_run clock_root_east [lindex $nodes end] [lindex $lane_x end] $channel_north $east_x $east_y]
    }
}

# Sinks to their roots: north of the band's middle to the channel N root nearest across, south of it to the east
# end's root or the nearest channel S root
proc nearest {x} {
    set best 0
    for {set i 1} {$i < [llength $::root_x]} {incr i} {
        if {abs([lindex $::root_x $i] - $x) < abs([lindex $::root_x $best] - $x)} {
            set best $i
        }
    }
    return $best
}

# Release 2.0: clock gates are copied into each root's region that their registers reach, and the sinks on the
# port's net taken again with the copies
if {$clock_gate_copies} {
    proc sink_region {x y} {
        if {$y >= $::band_middle} {
            return north[nearest $x]
        } elseif {$::east_root ne "" && $x > $::east_end} {
            return east
        }
        return south[nearest $x]
    }
    puts "Clock gates: [copy_clock_gates sink_region] copies in further regions"
    set sinks {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && ![string match clock_trunk* [[$iterm getInst] getName]]} {
            lassign [$iterm getAvgXY] -> x y
            lappend sinks [list [microns $x] [microns $y] $iterm]
        }
    }
}

set moved [dict create]
foreach entry $sinks {
    lassign $entry x y iterm
    if {$y >= $band_middle} {
        set root [lindex $north_roots [nearest $x]]
    } elseif {$east_root ne "" && $x > $east_end} {
        set root $east_root
    } else {
        set root [lindex $south_roots [nearest $x]]
    }
    $iterm disconnect
    $iterm connect $root
    dict incr moved [$root getName]
}
global_connect
foreach {name count} $moved {
    puts "Clock root $name: $count sinks"
}

# Release 2.0: a region with no sinks loses its root
if {$clock_region_count > 1} {
    set north_roots [drop_empty_roots $north_roots]
    set south_roots [drop_empty_roots $south_roots]
}

# The tree builder makes the leaf level under each root, and under each clock gate, whose branch it leaves alone
# unless listed. It balances a root's tree against the delay behind its gates only where their own trees already
# stand, so those are built first.
set roots [concat $north_roots $south_roots [expr {$east_root ne "" ? [list $east_root] : {}}]]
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
puts "Clock trunk: [llength $trunk_nets] nets, [llength $roots] roots, [llength $gated] gated nets"
