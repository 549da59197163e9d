# At the top, each cell belongs to one side of the lane band: by name for the registers and named cells of each
# head's two halves, and for other cells by the side of most of the cells that they connect to. A cell that the
# placer left on the other side is moved just across the band, and placement goes on from there. Without this, odd
# registers of channel N (the parser's dump request, end flags of the line buffer) sat under the lanes in channel S.
set block [ord::get_db_block]
set lane_boxes {}
foreach inst [$block getInsts] {
    if {[string match $lane_instances [$inst getName]]} {
        lappend lane_boxes [$inst getBBox]
    }
}
if {[llength $lane_boxes]} {
    set band_bottom [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box yMin}]]
    set band_top [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box yMax}]]
    set middle [expr {($band_bottom + $band_top) / 2}]
    set sides [dict create]
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        lappend cells $inst
        set name [string map [list "\\" ""] [$inst getName]]
        foreach {side patterns} [list south $channel_south_patterns north $channel_north_patterns] {
            if {[lsearch -exact [dict keys $sides] $inst] < 0} {
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        dict set sides $inst $side
                        break
                    }
                }
            }
        }
    }
    for {set pass 0} {$pass < 3} {incr pass} {
        foreach inst $cells {
            if {[dict exists $sides $inst]} {
                continue
            }
            set votes [dict create south 0 north 0]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour ne $inst && [dict exists $sides $neighbour]} {
                        dict incr votes [dict get $sides $neighbour]
                    }
                }
            }
            if {[dict get $votes south] > [dict get $votes north]} {
                dict set sides $inst south
            } elseif {[dict get $votes north] > [dict get $votes south]} {
                dict set sides $inst north
            }
        }
    }
    set step [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
    set moved 0
    dict for {inst side} $sides {
        lassign [$inst getLocation] x y
        set height [[$inst getMaster] getHeight]
        if {$side eq "north" && $y < $middle} {
            $inst setLocation $x [expr {$band_top + $step}]
            incr moved
        } elseif {$side eq "south" && $y > $middle} {
            $inst setLocation $x [expr {$band_bottom - $step - $height}]
            incr moved
        }
    }
    puts "Channel sides: [dict size $sides] cells assigned, $moved moved across the band"
    global_placement -incremental -density $place_density -timing_driven
}
