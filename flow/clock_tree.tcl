# Clock tree walk from the clock port through buffers, inverters and gates, shared by the tree stage and the clock check

# {kind pin} for every pin of the tree: port, input and output of a tree cell, and the sinks register, sram and lane.
# Given a net, the walk starts there instead of at the clock port.
proc clock_tree_pins {{start {}}} {
    global clock_tree_masters sram_masters
    if {$start eq ""} {
        set port [get_ports clk]
        set found [list [list port $port]]
        set front [list [get_nets -of_objects $port]]
    } else {
        set found {}
        set front [list $start]
    }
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
        if {$kind ne "output"} {
            continue
        }
        set driver [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [[$driver getMaster] getName]
        if {![regexp {__(clk)?(buf|inv)_} $master] || [dict exists $clock_upsizes $master]} {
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
        for {set index 1} {[$block findInst $name] ne "NULL"} {incr index} {
            set name [$driver getName]_split$index
        }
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

# Clock tree delay inside the lane, from its Liberty view, at the slew at its clock pin
proc lane_internal {library slew} {
    set file [open $library]
    set text [read $file]
    close $file
    set found {}
    foreach side {min max} {
        if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*\{\\s*values\\(\"(\[^\"\]+)\"" \
                $text -> template values]} {
            error "$library has no $side clock tree path"
        }
        regexp "lu_table_template\\($template\\)\\s*\{\[^\}\]*index_1\\(\"(\[^\"\]+)\"" $text -> index
        set index [split $index ,]
        set values [split $values ,]
        set at [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
        for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $at} {incr i} {}
        set low [lindex $index [expr {$i - 1}]]
        set high [lindex $index $i]
        set share [expr {$high > $low ? ($at - $low) / ($high - $low) : 0}]
        lappend found [expr {[lindex $values [expr {$i - 1}]] * (1 - $share) + [lindex $values $i] * $share}]
    }
    expr {([lindex $found 0] + [lindex $found 1]) / 2}
}

# {clock_pin capture_clock_pins} for the read port of every SRAM: the port whose data pins have loads, and the
# registers that those pins reach first
proc sram_read_clocks {} {
    global sram_masters
    set found {}
    foreach inst [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
        if {[get_property $inst ref_name] ni $sram_masters} {
            continue
        }
        set name [get_full_name $inst]
        foreach clock [get_pins -of_objects $inst -filter "name =~ clk*"] {
            set port [string range [get_property $clock name] 3 end]
            set data {}
            foreach pin [get_pins -of_objects $inst -filter "name =~ dout$port*"] {
                set net [get_nets -quiet -of_objects $pin]
                if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                    lappend data $pin
                }
            }
            if {![llength $data]} {
                continue
            }
            set captures {}
            foreach end [get_fanout -from $data -endpoints_only] {
                if {[get_property $end direction] ne "input"} {
                    continue
                }
                set cell [get_cells -of_objects $end]
                foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                    if {[get_property $pin is_register_clock]} {
                        lappend captures $pin
                    }
                }
            }
            if {![llength $captures]} {
                error "the read data of $name reaches no register"
            }
            lappend found [list $clock [lsort -unique $captures]]
        }
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Trunk of the top

# A trunk buffer centred on {x y} in microns and fed from a net; gives its output net
proc trunk_cell {name x y input} {
    global trunk_buffer trunk_nets
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $trunk_buffer]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    lappend trunk_nets $net
    return $net
}

# A run from a net driven at {x0 y0} to a trunk buffer at {x1 y1}, with repeaters spread evenly along it where it
# is longer than the trunk's distance; gives the output net of the buffer at the end
proc trunk_run {name input x0 y0 x1 y1} {
    global trunk_distance
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / $trunk_distance)))}]
    set net $input
    for {set step 1} {$step <= $steps} {incr step} {
        set share [expr {double($step) / $steps}]
        set suffix [expr {$step < $steps ? "_repeater$step" : ""}]
        set net [trunk_cell $name$suffix [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}] $net]
    }
    return $net
}

# Balanced tree along a channel at height y over pins at the positions xs, west to east. Each node lies midway
# between the outermost pins of its group and feeds the nodes of the group's west and east halves. Gives the net of
# the node above each pin.
proc trunk_tree {name input x0 y0 xs y} {
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    set net [trunk_run $name $input $x0 $y0 $x $y]
    if {[llength $xs] == 1} {
        return [list $net]
    }
    set half [expr {[llength $xs] / 2}]
    concat [trunk_tree ${name}_west $net $x $y [lrange $xs 0 [expr {$half - 1}]] $y] \
        [trunk_tree ${name}_east $net $x $y [lrange $xs $half end] $y]
}

# Puts one delay stage in front of a pin of the tree, beside it
proc delay_stage {pin name} {
    global clock_stage_buffer
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] -> x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $clock_stage_buffer -load_pins [list $pin] -buffer_name $name -net_name ${name}_clock \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Delay stages in front of the top's roots and the lanes' taps until each lies within the step of the group that
# came out latest: a root by the mean late arrival at its registers, a lane by that at its pin with its internal
# delay. The aim stays where the first round put it, since a group that a stage takes past it would otherwise raise
# it again for all. Gives the count.
proc balance_roots {roots taps} {
    global clock_balance_step clock_late_derate slow_corner clock_lane_lead
    set library build/pic_lane/views/pic_lane_$slow_corner.lib
    set added 0
    for {set round 0} {$round < 20} {incr round} {
        estimate_parasitics -placement
        set groups {}
        foreach net $roots {
            set arrivals {}
            set macros {}
            foreach entry [clock_tree_pins [get_nets [$net getName]]] {
                lassign $entry kind pin
                if {$kind eq "register"} {
                    lappend arrivals [get_property $pin arrival_max_rise]
                } elseif {$kind eq "sram"} {
                    lappend macros [get_property $pin arrival_max_rise]
                }
            }

            # A root that clocks SRAM pins alone, as a small region at a write port can, is balanced by them
            if {![llength $arrivals]} {
                set arrivals $macros
            }
            if {[llength $arrivals]} {
                lappend groups [list [mean $arrivals] $net]
            }
        }
        foreach net $taps {
            foreach entry [clock_tree_pins [get_nets [$net getName]]] {
                lassign $entry kind pin
                if {$kind eq "lane"} {
                    set internal [lane_internal $library [get_property $pin slew_max]]
                    lappend groups [list [expr {[get_property $pin arrival_max_rise] + $clock_late_derate * $internal}] $net \
                        lane]
                }
            }
        }
        if {$round == 0} {
            set aim [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 0}]]

            # The top's roots may be brought to a lead ahead of the lanes, which the clock window allows, rather
            # than to the lanes themselves; the lanes are balanced among themselves
            set lane_aim $aim
            set lanes [lmap group $groups {if {[lindex $group 2] eq "lane"} {lindex $group 0} else continue}]
            set others [lmap group $groups {if {[lindex $group 2] ne "lane"} {lindex $group 0} else continue}]
            if {$clock_lane_lead > 0 && [llength $lanes] && [llength $others]} {
                set lane_aim [tcl::mathfunc::max {*}$lanes]
                set aim [expr {max($lane_aim - $clock_lane_lead, [tcl::mathfunc::max {*}$others])}]
            }
            foreach group [lrange [lsort -real -decreasing -index 0 $groups] 0 4] {
                lassign $group time net
                puts [format "Clock balance: %s at %.3f ns" [$net getName] $time]
            }
        }
        set early 0
        foreach group $groups {
            lassign $group time net kind
            if {$time < ($kind eq "lane" ? $lane_aim : $aim) - $clock_balance_step} {
                set driver [$net getFirstOutput]
                delay_stage [get_pins [[$driver getInst] getName]/A] [$net getName]_delay$round
                incr early
            }
        }
        puts [format "Clock balance round %d: aim %.3f ns, groups from %.3f ns, %d stages added" $round $aim \
            [tcl::mathfunc::min {*}[lmap group $groups {lindex $group 0}]] $early]
        if {!$early} {
            break
        }
        incr added $early
    }
    return $added
}

# Each SRAM's read clock to the mean of its capture flops: a stage in front of a pin that is early, and a pin that
# is late moved once up to the net ahead of its driver. Gives the count of changes.
proc balance_sram_reads {} {
    global clock_sram_step
    set reads [sram_read_clocks]
    set raised {}
    set changes 0
    for {set round 0} {$round < 20} {incr round} {
        estimate_parasitics -placement
        set changed 0
        foreach entry $reads {
            lassign $entry clock captures
            set name [get_full_name $clock]
            set aim [mean [lmap pin $captures {get_property $pin arrival_max_rise}]]
            set time [get_property $clock arrival_max_rise]
            set iterm [sta::sta_to_db_pin $clock]
            if {$time < $aim - $clock_sram_step} {
                regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _ base
                delay_stage $clock clock_sram_${base}_[[$iterm getMTerm] getName]_delay$round
                incr changed
            } elseif {$time > $aim + $clock_sram_step && $name ni $raised} {
                lappend raised $name
                set net [$iterm getNet]
                set driver [[$net getFirstOutput] getInst]
                if {![tree_cell [[$driver getMaster] getName]] || [string match *sdlclkp* [[$driver getMaster] getName]]} {
                    continue
                }
                set above [[$driver findITerm A] getNet]
                $iterm disconnect
                $iterm connect $above
                if {[llength [$net getITerms]] == 1} {
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $net
                }
                incr changed
            }
        }
        if {!$changed} {
            break
        }
        incr changes $changed
    }
    return $changes
}

# Moves the first buffers behind a clock gate beside it where the gate's own net is over the aim, on the
# parasitics that the caller estimated: the tree builder puts them at the middle of their sinks, which can lie across
# the lane band from the gate, and the gate is too weak for that wire. Gives the count.
proc move_gated_roots {nets aim} {
    set moved 0
    foreach name $nets {
        set net [get_nets $name]
        set gate [get_pins -of_objects $net -filter "direction == output"]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[tcl::mathfunc::max {*}[lmap load $loads {get_property $load slew_max}]] <= $aim} {
            continue
        }
        set location [[sta::sta_to_db_inst [get_cells -of_objects $gate]] getLocation]
        foreach load $loads {
            set cell [get_cells -of_objects $load]
            if {[tree_cell [get_property $cell ref_name]]} {
                [sta::sta_to_db_inst $cell] setLocation {*}$location
                incr moved
            }
        }
    }
    return $moved
}

# Tree buffers that drive SRAM clock pins alone stand at the macro's corner on the channel side nearest the pin, or
# beside the pin where it faces the channel: the tree builder leaves them amid the channel's registers, and a write
# clock's pin lies at the macro's far end. Gives the count.
proc place_macro_leaves {} {
    global macro_halo_x macro_halo_y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set moved 0
    foreach entry [clock_tree_pins] {
        lassign $entry kind pin
        if {$kind ne "sram"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set driver [[$net getFirstOutput] getInst]
        if {![tree_cell [[$driver getMaster] getName]] || [string match *sdlclkp* [[$driver getMaster] getName]]} {
            continue
        }
        set others [lmap load [$net getITerms] {
            expr {[$load isOutputSignal] || [[[$load getInst] getMaster] isBlock] ? [continue] : $load}
        }]
        if {[llength $others]} {
            continue
        }
        lassign [$iterm getAvgXY] -> x y
        set box [[$iterm getInst] getBBox]
        set width [[$driver getMaster] getWidth]
        set height [[$driver getMaster] getHeight]
        set room_x [expr {round($macro_halo_x * $dbu) + $width}]
        set room_y [expr {round($macro_halo_y * $dbu) + $height}]
        set middle [expr {round($::band_middle * $dbu)}]
        if {[$box yMin] >= $middle} {
            set place_y [expr {[$box yMin] - $room_y}]
        } else {
            set place_y [expr {[$box yMax] + $room_y - $height}]
        }
        if {$x - [$box xMin] < $room_x} {
            set place_x [expr {[$box xMin] - $room_x}]
        } elseif {[$box xMax] - $x < $room_x} {
            set place_x [expr {[$box xMax] + $room_x - $width}]
        } else {
            set place_x [expr {$x - $width / 2}]
        }
        $driver setLocation $place_x $place_y
        incr moved
    }
    return $moved
}

# Whether the pins of a net span more than a length, in microns, across and along together
proc long_net {net length} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] -> x y
        lappend xs $x
        lappend ys $y
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
        [tcl::mathfunc::min {*}$ys] > $length * $dbu}
}

# Release 2.0: a copy of a clock gate for each further clock region that its registers lie in, placed among them and
# fed from the same clock, enable and test enable, so that no gated net reaches across the level. The pass-through's
# gates, for one, clock registers at both the north and the south pins, and their nets came out at up to 4 mm of wire
# and 2.8 ns behind the gate at ss. Given the name of a procedure that gives the region of a point in microns; returns
# the count of copies.
proc copy_clock_gates {region_of} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set copies 0
    foreach inst [$block getInsts] {
        if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} {
            continue
        }
        lassign [[$inst findITerm GCLK] getAvgXY] -> x y
        set own [$region_of [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set groups [dict create]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] -> x y
                dict lappend groups [$region_of [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] [list $x $y $iterm]
            }
        }
        if {[dict size $groups] < 2} {
            continue
        }
        # The gate keeps the region that holds most of its registers, its own region on a tie
        set kept $own
        foreach region [dict keys $groups] {
            if {![dict exists $groups $kept] ||
                    [llength [dict get $groups $region]] > [llength [dict get $groups $kept]]} {
                set kept $region
            }
        }
        set index 0
        dict for {region members} $groups {
            if {$region eq $kept} {
                continue
            }
            set name [$inst getName]_copy$index
            set copy [odb::dbInst_create $block [$inst getMaster] $name]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set net [odb::dbNet_create $block ${name}_clock]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            set xs {}
            set ys {}
            foreach member $members {
                lassign $member x y iterm
                $iterm disconnect
                $iterm connect $net
                lappend xs $x
                lappend ys $y
            }
            $copy setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
            $copy setPlacementStatus PLACED
            incr index
            incr copies
        }
    }
    global_connect
    return $copies
}

# Roots whose nets have no load are removed with their nets; gives the others
proc drop_empty_roots {nets} {
    set kept {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {$loads} {
            lappend kept $net
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        set ::trunk_nets [lsearch -all -inline -not -exact $::trunk_nets $net]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    return $kept
}
