# Spare cells for metal-only changes, placed in groups within reach of every register

# Centres of the level's registers, in database units. Global placement leaves a few registers over a macro or a
# lane (74 at the top), which the detailed placer moves out, so such a register is taken at the nearest row outside
# it, straight across one of its edges.
proc spare_registers {block obstacles rows row_height} {
    global scan_master spare_prefix
    set centres {}
    foreach inst [$block getInsts] {
        if {![string match ${scan_master}_* [[$inst getMaster] getName]] || [string match ${spare_prefix}_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach obstacle $obstacles {
            lassign $obstacle x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
                continue
            }
            set best {}
            for {set outside [expr {$row_height / 2}]} {$outside < 10 * $row_height} {incr outside $row_height} {
                foreach {distance edge_x edge_y} [list \
                        [expr {$x - $x0 + $outside}] [expr {$x0 - $outside}] $y \
                        [expr {$x1 - $x + $outside}] [expr {$x1 + $outside}] $y \
                        [expr {$y - $y0 + $outside}] $x [expr {$y0 - $outside}] \
                        [expr {$y1 - $y + $outside}] $x [expr {$y1 + $outside}]] {
                    if {([llength $best] == 0 || $distance < [lindex $best 0])
                            && [spare_on_row $rows $row_height $edge_x $edge_y]} {
                        set best [list $distance $edge_x $edge_y]
                    }
                }
            }
            if {[llength $best]} {
                lassign $best distance x y
            }
        }
        lappend centres [list $x $y]
    }
    return $centres
}

proc spare_on_row {rows row_height x y} {
    dict for {row_y spans} $rows {
        if {$y >= $row_y && $y < $row_y + $row_height} {
            foreach span $spans {
                if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Scores compared element by element, the first that differs deciding
proc spare_better {score other} {
    foreach value $score against $other {
        if {$value != $against} {
            return [expr {$value > $against}]
        }
    }
    return 0
}

proc spare_overlaps {box x0 y0 x1 y1} {
    expr {[lindex $box 0] < $x1 && [lindex $box 2] > $x0 && [lindex $box 1] < $y1 && [lindex $box 3] > $y0}
}

proc place_spare_cells {} {
    global spare_mix spare_reach spare_prefix tie_cell power_net ground_net
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]

    # The cover aims at 80% of the reach, because the placement after it, legalization and timing repair move the
    # registers. Covered to 90%, three registers of the lane ended up to 7 um beyond the reach after the clock tree
    # stage.
    set cover 0.80
    set reach [expr {round($cover * $spare_reach * $dbu)}]

    # Cells of one group, the tie first so that it sits among them
    set tie_master [$db findMaster $tie_cell]
    set cells [list [list tie $tie_master]]
    foreach {name count} $spare_mix {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spare master $name not found"
        }
        set short [regsub {^.*__} $name ""]
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list ${short}_$index $master]
        }
    }
    set group_width 0
    set group_area 0.0
    foreach cell $cells {
        set master [lindex $cell 1]
        incr group_width [$master getWidth]
        set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight]}]
    }

    # Rows by height, and the footprint of a packed group: about as tall as it is wide
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
        set row_height [$box dy]
        set site_width [[$row getSite] getWidth]
    }
    set row_ys [lsort -integer [dict keys $rows]]
    set group_rows [expr {max(1, round(sqrt(double($group_width) / $row_height)))}]
    set row_length [expr {int(ceil(double($group_width) / $group_rows / $site_width)) * $site_width}]
    set footprint_x [expr {$row_length + 4 * $site_width}]
    set footprint_y [expr {$group_rows * $row_height}]

    # Macros, hardened blocks and placement blockages, which no group may touch
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Area taken by placed cells, in square bins of one row height from the first row's corner
    set core [$block getCoreArea]
    set origin_x [$core xMin]
    set origin_y [lindex $row_ys 0]
    set used [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set key "[expr {([$box xMin] - $origin_x) / $row_height}],[expr {([$box yMin] - $origin_y) / $row_height}]"
        dict incr used $key [expr {[$box dx] * [$box dy]}]
    }

    # Candidate centres on a grid of an eighth of the reach and against the ends of each row, so that narrow strips
    # beside a macro get them too. Each footprint lies on whole rows, clear of the obstacles.
    # A candidate has room when the window of four times the footprint's width and height around it holds twice the
    # group's area free (row area less placed cells).
    set step [expr {$reach / 8}]
    set row_step [expr {max(1, round(double($step) / $row_height))}]
    set candidates {}
    for {set row_index 0} {$row_index + $group_rows <= [llength $row_ys]} {incr row_index $row_step} {
        set y0 [lindex $row_ys $row_index]
        set y1 [expr {$y0 + $footprint_y}]
        if {[lindex $row_ys [expr {$row_index + $group_rows - 1}]] != $y1 - $row_height} {
            continue
        }
        set xs {}
        for {set x [expr {[$core xMin] + $footprint_x / 2}]} {$x + $footprint_x / 2 <= [$core xMax]} {incr x $step} {
            lappend xs $x
        }
        foreach span [dict get $rows $y0] {
            lappend xs [expr {[lindex $span 0] + $footprint_x / 2}] [expr {[lindex $span 1] - $footprint_x / 2}]
        }
        foreach x [lsort -integer -unique $xs] {
            set x0 [expr {$x - $footprint_x / 2}]
            set x1 [expr {$x0 + $footprint_x}]
            set clear 1
            for {set index $row_index} {$index < $row_index + $group_rows} {incr index} {
                set on_row 0
                foreach span [dict get $rows [lindex $row_ys $index]] {
                    if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} {
                        set on_row 1
                    }
                }
                set clear [expr {$clear && $on_row}]
            }
            foreach box $obstacles {
                if {$clear && [spare_overlaps $box $x0 $y0 $x1 $y1]} {
                    set clear 0
                }
            }
            if {!$clear} {
                continue
            }
            set free 0
            set bin_x0 [expr {($x0 - 3 * $footprint_x / 2 - $origin_x) / $row_height}]
            set bin_x1 [expr {($x1 + 3 * $footprint_x / 2 - $origin_x) / $row_height}]
            set bin_y0 [expr {($y0 - 3 * $footprint_y / 2 - $origin_y) / $row_height}]
            set bin_y1 [expr {($y1 + 3 * $footprint_y / 2 - $origin_y) / $row_height}]
            set window_x0 [expr {$origin_x + $bin_x0 * $row_height}]
            set window_x1 [expr {$origin_x + $bin_x1 * $row_height}]
            for {set bin_y $bin_y0} {$bin_y < $bin_y1} {incr bin_y} {
                set row_y [expr {$origin_y + $bin_y * $row_height}]
                if {[dict exists $rows $row_y]} {
                    foreach span [dict get $rows $row_y] {
                        set low [expr {max([lindex $span 0], $window_x0)}]
                        set high [expr {min([lindex $span 1], $window_x1)}]
                        if {$high > $low} {
                            incr free [expr {($high - $low) * $row_height}]
                        }
                    }
                }
                for {set bin_x $bin_x0} {$bin_x < $bin_x1} {incr bin_x} {
                    if {[dict exists $used "$bin_x,$bin_y"]} {
                        incr free [expr {-[dict get $used "$bin_x,$bin_y"]}]
                    }
                }
            }
            lappend candidates [list $x [expr {($y0 + $y1) / 2}] $row_index $free [expr {$free >= 2 * $group_area}]]
        }
    }

    puts "Spare cells: [llength $candidates] candidate centres, footprint [expr {double($footprint_x) / $dbu}] x\
        [expr {double($footprint_y) / $dbu}] um"

    # Registers in buckets of the reach, and the registers that each candidate reaches (Manhattan distance from the
    # register's centre to the group's centre)
    set registers [spare_registers $block $obstacles $rows $row_height]
    set register_count [llength $registers]
    set buckets [dict create]
    for {set register 0} {$register < $register_count} {incr register} {
        lassign [lindex $registers $register] x y
        dict lappend buckets "[expr {$x / $reach}],[expr {$y / $reach}]" $register
    }
    set reached [dict create]
    set reachers [dict create]
    set covers [dict create]
    for {set index 0} {$index < [llength $candidates]} {incr index} {
        lassign [lindex $candidates $index] x y
        set near {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$x / $reach + $dx}],[expr {$y / $reach + $dy}]"
                if {![dict exists $buckets $key]} {
                    continue
                }
                foreach register [dict get $buckets $key] {
                    lassign [lindex $registers $register] register_x register_y
                    if {abs($register_x - $x) + abs($register_y - $y) <= $reach} {
                        lappend near $register
                        dict lappend reachers $register $index
                    }
                }
            }
        }
        dict set reached $index [llength $near]
        dict set covers $index $near
    }
    for {set register 0} {$register < $register_count} {incr register} {
        if {![dict exists $reachers $register]} {
            lassign [lindex $registers $register] x y
            error "no spare group can stand within [expr {$cover * $spare_reach}] um of the register at\
                ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
        }
    }

    # Cover, taking first the registers that fewest candidates reach. Of the candidates that reach such a register,
    # one with room goes before one without, then the one that reaches most registers still uncovered, then the one
    # with more free area. Global placement leaves the west end of the lane near 100% full, so a few groups stand
    # where it is crowded, and the detailed placer makes the room.
    set order {}
    for {set register 0} {$register < $register_count} {incr register} {
        lappend order [list $register [llength [dict get $reachers $register]]]
    }

    set covered [dict create]
    set chosen {}
    foreach entry [lsort -integer -index 1 $order] {
        set register [lindex $entry 0]
        if {[dict exists $covered $register]} {
            continue
        }
        set best {}
        set best_score {}
        foreach index [dict get $reachers $register] {
            set score [list [lindex $candidates $index 4] [dict get $reached $index] [lindex $candidates $index 3]]
            if {![llength $best] || [spare_better $score $best_score]} {
                set best $index
                set best_score $score
            }
        }
        lappend chosen $best
        foreach other [dict get $covers $best] {
            if {![dict exists $covered $other]} {
                dict set covered $other 1
                foreach index [dict get $reachers $other] {
                    dict incr reached $index -1
                }
            }
        }
    }

    # A group whose registers all lie within reach of other groups too is dropped, the latest chosen first
    set holders [dict create]
    foreach index $chosen {
        foreach register [dict get $covers $index] {
            dict incr holders $register
        }
    }
    foreach index [lreverse $chosen] {
        set needed 0
        foreach register [dict get $covers $index] {
            if {[dict get $holders $register] < 2} {
                set needed 1
                break
            }
        }
        if {!$needed} {
            set chosen [lsearch -all -inline -not -exact $chosen $index]
            foreach register [dict get $covers $index] {
                dict incr holders $register -1
            }
        }
    }
    set crowded 0
    foreach index $chosen {
        if {![lindex $candidates $index 4]} {
            incr crowded
        }
    }
    set chosen [lmap index $chosen {lindex $candidates $index}]

    # Groups west to east, each packed into its footprint row by row; the detailed placer legalizes them
    set power [$block findNet $power_net]
    set ground [$block findNet $ground_net]
    set clock [[$block findBTerm clk] getNet]
    set keep {}
    set count 0
    set area 0.0
    set group 0
    foreach centre [lsort -integer -index 0 $chosen] {
        lassign $centre x y row_index
        set low [odb::dbNet_create $block ${spare_prefix}_${group}_low]
        set x0 [expr {$x - $row_length / 2}]
        set row $row_index
        set filled 0
        foreach cell $cells {
            lassign $cell name master
            set inst [odb::dbInst_create $block $master ${spare_prefix}_${group}_$name]
            if {$filled + [$master getWidth] > $row_length && $row < $row_index + $group_rows - 1} {
                incr row
                set filled 0
            }
            set row_y [lindex $row_ys $row]
            set span [lindex [dict get $rows $row_y] 0]
            foreach candidate_span [dict get $rows $row_y] {
                if {[lindex $candidate_span 0] <= $x0 && [lindex $candidate_span 1] > $x0} {
                    set span $candidate_span
                }
            }
            set site_x [expr {[lindex $span 0] + (($x0 - [lindex $span 0] + $site_width - 1) / $site_width) * $site_width}]
            $inst setOrient [lindex $span 2]
            $inst setLocation [expr {$site_x + $filled}] $row_y
            $inst setPlacementStatus PLACED
            incr filled [$master getWidth]
            incr count
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                switch [$mterm getSigType] {
                    POWER {
                        $iterm connect $power
                        $iterm setSpecial
                    }
                    GROUND {
                        $iterm connect $ground
                        $iterm setSpecial
                    }
                    CLOCK {
                        $iterm connect $clock
                    }
                    default {
                        if {$name eq "tie" && [$mterm getName] eq "LO"} {
                            $iterm connect $low
                        } elseif {[$iterm isInputSignal]} {
                            $iterm connect $low
                        }
                    }
                }
            }
            if {![$master isSequential]} {
                lappend keep [$inst getName]
            }
        }
        incr group
    }

    # The spare flops stay free for now, because the tree builder stops on a dont_touch flop
    set_dont_touch [get_cells $keep]

    set groups [llength $chosen]
    puts "Spare cells: $groups groups, $count cells, [format %.1f $area] um2, every one of $register_count\
        registers within $spare_reach um of a group; $crowded groups where placement is crowded"
    return [list $groups $count $area]
}

# After the clock tree, the spare flops are held too
proc keep_spare_flops {} {
    global spare_prefix
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${spare_prefix}_* [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend flops [$inst getName]
        }
    }
    if {[llength $flops]} {
        set_dont_touch [get_cells $flops]
    }
    return [llength $flops]
}

# Once legalized, the spares are locked where they stand. Timing repair after the tree moves cells that it may not
# touch otherwise, and took unlocked groups apart across the whole lane.
proc lock_spare_cells {} {
    global spare_prefix
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${spare_prefix}_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            incr count
        }
    }
    return $count
}
