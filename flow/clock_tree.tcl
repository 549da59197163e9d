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
