# Clock tree walk from the clock port through buffers, inverters and gates, shared by the tree stage and the clock check

# {kind pin} for every pin of the tree: port, input and output of a tree cell, and the sinks register, sram and lane
proc clock_tree_pins {} {
    global clock_tree_masters sram_masters
    set port [get_ports clk]
    set found [list [list port $port]]
    set front [list [get_nets -of_objects $port]]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {$master eq $::antenna_diode} {
                continue
            }
            if {[tree_cell $master]} {
                lappend found [list input $pin]
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend found [list output $output]
                    lappend front [get_nets -of_objects $output]
                }
            } elseif {$master in $sram_masters} {
                lappend found [list sram $pin]
            } elseif {$master eq "pic_lane"} {
                lappend found [list lane $pin]
            } elseif {[get_property $pin is_register_clock]} {
                lappend found [list register $pin]
            } else {
                error "the clock reaches [get_full_name $pin], which is no register, macro or tree cell"
            }
        }
    }
    return $found
}

proc tree_cell {master} {
    foreach pattern $::clock_tree_masters {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# Upsizes the drivers of tree nets whose slowest pin is over the aim, on the parasitics that the caller estimated,
# and gives the count. The tree builder sizes its cells for the slew at the registers alone.
proc sharpen_clock_tree {aim} {
    global clock_upsizes
    set resized 0
    foreach entry [clock_tree_pins] {
        lassign $entry kind pin
        if {$kind ne "output"} {
            continue
        }
        set slews [lmap load [get_pins -of_objects [get_nets -of_objects $pin]] {get_property $load slew_max}]
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[tcl::mathfunc::max {*}$slews] > $aim && [dict exists $clock_upsizes $master]} {
            replace_cell $cell [dict get $clock_upsizes $master]
            incr resized
        }
    }
    return $resized
}

# Splits the tree nets that stay over the aim with their driver at the largest size: a copy of the driver, fed from
# the same net and placed beside it, takes part of the loads. Those are the loads across the lane band where the net
# reaches round it (0.8 to 1.2 mm of wire), else the farther half along the net's longer side. The copy adds no stage,
# so the balance of the tree holds. Returns the count.
proc split_clock_nets {aim} {
    global lane_instances clock_upsizes
    set block [ord::get_db_block]
    set band {}
    foreach inst [$block getInsts] {
        if {[string match $lane_instances [$inst getName]]} {
            set band [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
        }
    }
    set split 0
    foreach entry [clock_tree_pins] {
        lassign $entry kind pin
        set driver [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [[$driver getMaster] getName]
        if {$kind ne "output" || ![regexp {__(clk)?(buf|inv)_} $master] || [dict exists $clock_upsizes $master]} {
            continue
        }
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        set slews [lmap load $loads {get_property $load slew_max}]
        if {[llength $loads] < 2 || [tcl::mathfunc::max {*}$slews] <= $aim} {
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
        set placed {}
        foreach load $loads {
            set iterm [sta::sta_to_db_pin $load]
            lassign [$iterm getAvgXY] -> load_x load_y
            lappend placed [list $load_x $load_y $iterm]
        }
        set far {}
        if {[llength $band]} {
            lassign $band bottom top
            foreach entry $placed {
                set load_y [lindex $entry 1]
                if {($y < $bottom && $load_y > $top) || ($y > $top && $load_y < $bottom)} {
                    lappend far [lindex $entry 2]
                }
            }
        }
        if {![llength $far] || [llength $far] == [llength $loads]} {
            set xs [lmap entry $placed {lindex $entry 0}]
            set ys [lmap entry $placed {lindex $entry 1}]
            set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set axis [expr {$wide >= $tall ? 0 : 1}]
            set own [lindex [list $x $y] $axis]
            set placed [lsort -integer -index $axis $placed]
            set half [expr {[llength $placed] / 2}]
            set low [lrange $placed 0 [expr {$half - 1}]]
            set high [lrange $placed $half end]
            set side [expr {abs([lindex $low 0 $axis] - $own) > abs([lindex $high end $axis] - $own) ? $low : $high}]
            set far [lmap entry $side {lindex $entry 2}]
        }
        set name [$driver getName]_split
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        foreach iterm [$driver getITerms] {
            set other [$copy findITerm [[$iterm getMTerm] getName]]
            if {[$iterm isInputSignal]} {
                $other connect [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                $other connect $net
            }
        }
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation {*}[$driver getLocation]
        $copy setPlacementStatus PLACED
        incr split
    }
    global_connect
    return $split
}
