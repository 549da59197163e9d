# Metal-only ECO of release 2.0's routed top: the held counter dumps of release 2.1 on spare cells. No cell is added,
# removed, moved or resized. Spare cells leave their group's tie net for the patch's nets, the nets whose pins change
# lose their wires, and the router joins them again. The stage ends where detailed routing ends; the final stage writes
# the netlist and parasitics and finds no site left to fill.

source flow/settings.tcl
source flow/read_views.tcl
read_db $::env(FROZEN_DATABASE)
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
free_scan_enable

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

set_routing_layers -signal met1-$top_layer -clock $clock_bottom_layer-$top_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set before {}
set cells_before {}
foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Global routing follows every connection made from here on
global_route -start_incremental

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no net $name in the frozen database"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the frozen database"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Spare groups and their free cells by master, from the names that the spare stage gave them
set groups {}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}_(\\d+)_(.+)_(\\d+)\$" [$inst getName] -> group kind index]} {
        dict lappend groups $group [$inst getName]
    }
}
puts "ECO spares: [dict size $groups] groups"

proc group_cells {group master} {
    global groups spare_cells_used
    set free {}
    foreach name [dict get $groups $group] {
        set inst [find_inst $name]
        if {[[$inst getMaster] getName] eq $master && ![dict exists $spare_cells_used $name]} {
            lappend free $inst
        }
    }
    return $free
}

# Centres of the registers and of the groups, for the reach of the groups left whole
set register_centres {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ${spare_prefix}_* [$inst getName]]} {
        lappend register_centres [centre $inst]
    }
}
set group_centres {}
dict for {group names} $groups {
    set sum_x 0
    set sum_y 0
    foreach name $names {
        lassign [centre [find_inst $name]] x y
        incr sum_x $x
        incr sum_y $y
    }
    dict set group_centres $group [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]
}

proc reach_without {taken} {
    global register_centres group_centres
    set whole {}
    dict for {group xy} $group_centres {
        if {$group ni $taken} {
            lappend whole $xy
        }
    }
    set farthest 0
    foreach register $register_centres {
        lassign $register x y
        set nearest ""
        foreach xy $whole {
            lassign $xy gx gy
            set distance [expr {abs($gx - $x) + abs($gy - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
    return $farthest
}

# A head's patch needs a flop, a nor2, an inv_2 and an o21ai, and for its next state a second nor2 or else a nor4,
# whose two further inputs stay on the tie net. So one group serves two heads.
proc group_fits {group} {
    global scan_flop
    foreach master [list $scan_flop sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__o21ai_1] {
        if {[llength [group_cells $group $master]] < 1} {
            return 0
        }
    }
    expr {[llength [group_cells $group sky130_fd_sc_hd__nor2_1]] >= 2 ||
          [llength [group_cells $group sky130_fd_sc_hd__nor4_1]] >= 1}
}

# Of the groups that fit within the patch's reach of a point, the nearest one whose use keeps every register within
# the reach limit of a whole group, or else the one that leaves the registers nearest to a whole group. The limit is
# 1.4 times the reach that the groups were placed for, so that a later change still finds whole groups nearby: the
# group nearest to the counters alone leaves 203 um.
proc choose_group {x y} {
    global group_centres taken_groups dbu patch_reach reach_limit
    set best ""
    foreach group [dict keys $group_centres] {
        if {![group_fits $group]} {
            continue
        }
        lassign [dict get $group_centres $group] gx gy
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$distance > $patch_reach * $dbu} {
            continue
        }
        set reach [reach_without [lsort -unique [concat $taken_groups $group]]]
        set score [list [expr {$reach > $reach_limit * $dbu ? $reach : 0}] $distance]
        puts [format "ECO candidate group %s: %.1f um away, registers within %.1f um of a whole group" $group \
            [expr {double($distance) / $dbu}] [expr {double($reach) / $dbu}]]
        if {$best eq "" || [lindex $score 0] < [lindex $best 1] ||
                ([lindex $score 0] == [lindex $best 1] && $distance < [lindex $best 2])} {
            set best [list $group {*}$score]
        }
    }
    if {$best eq ""} {
        error "ECO: no spare group with the cells left lies within $patch_reach um"
    }
    return [lindex $best 0]
}

# A spare takes the patch's nets on its pins, which were on the group's tie net
set spare_cells_used {}
proc use_spare {group master connections} {
    global spare_cells_used
    set inst [lindex [group_cells $group $master] 0]
    dict set spare_cells_used [$inst getName] 1
    $inst setDoNotTouch 0
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    $inst setDoNotTouch 1
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# Held dumps: for each head one flop and four gates of a spare group near the head's pending flop, within 400 um
#   wanted    = dump_relay | held, which takes the relay's place at the copy gates and the pending flop's logic
#   held_next = wanted & pending, cleared by the reset that clears pending
set scan_flop ${scan_master}_1
set patch_reach 400
set reach_limit [expr {1.4 * $spare_reach}]
set buffer_distance 150
set taken_groups {}
set held_flops {}
for {set head 0} {$head < 4} {incr head} {
    set relay [find_net "counters.dump_relay\\\[$head\\\]"]
    set pending [find_net "counters.pending\\\[$head\\\]"]
    set pending_flop [find_inst "counters.pending\\\[$head\\\]\$_SDFFE_PP0P_"]
    # The pending flop's next state is cleared by the active-high reset at the input of the gate that drives it
    set reset ""
    foreach iterm [[[$pending_flop findITerm D] getNet] getITerms] {
        set gate [$iterm getInst]
        if {[$iterm isOutputSignal] && [[$gate getMaster] getName] eq "sky130_fd_sc_hd__a21oi_1"} {
            set reset [[$gate findITerm B1] getNet]
        }
    }
    if {$reset eq "" || $reset eq "NULL"} {
        error "ECO: no reset term at the pending flop of head $head"
    }

    # The relay reaches the copy gates' logic through buffers and inverter pairs, placed for the long wire. The patch
    # taps the last of them, beside that logic, and its loads other than scan inputs move to the new wanted net.
    set inverted 0
    while {1} {
        set loads {}
        foreach iterm [$relay getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
                lappend loads $iterm
            }
        }
        set master [[[lindex $loads 0] getInst] getMaster]
        if {[llength $loads] != 1 || ![regexp {__(clk)?(buf|inv)_} [$master getName] -> clock kind]} {
            break
        }
        set inverted [expr {$inverted ^ ($kind eq "inv")}]
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} {
                set relay [$iterm getNet]
            }
        }
    }
    if {$inverted} {
        error "ECO: the relay of head $head reaches its logic inverted"
    }

    set held [new_net "counters.held\\\[$head\\\]"]
    set held_next [new_net "counters.held_next\\\[$head\\\]"]
    set wanted [new_net "counters.wanted\\\[$head\\\]"]
    set wanted_n [new_net "counters.wanted_n\\\[$head\\\]"]
    set hold_n [new_net "counters.hold_n\\\[$head\\\]"]

    lassign [centre $pending_flop] px py
    set group [choose_group $px $py]
    lappend taken_groups $group

    # The pending flop also drives the merger's valid, its latest path. A group far from it gets pending through a
    # spare buffer beside the flop, so that the flop sees a short stub: without one, 300 um of wire on pending(3) cost
    # the merger's data 0.7 ns and missed setup by 0.08 ns.
    lassign [dict get $group_centres $group] gx gy
    if {abs($gx - $px) + abs($gy - $py) > $buffer_distance * $dbu} {
        set near ""
        set near_distance 0
        dict for {other xy} $group_centres {
            lassign $xy ox oy
            set distance [expr {abs($ox - $px) + abs($oy - $py)}]
            if {[llength [group_cells $other sky130_fd_sc_hd__buf_2]] > 0 &&
                    ($near eq "" || $distance < $near_distance)} {
                set near $other
                set near_distance $distance
            }
        }
        set pending_far [new_net "counters.pending_far\\\[$head\\\]"]
        use_spare $near sky130_fd_sc_hd__buf_2 [list A $pending X $pending_far]
        lappend taken_groups $near
        puts "ECO head $head: pending buffered by a spare of group $near"
        set pending $pending_far
    }
    set flop [use_spare $group $scan_flop [list D $held_next Q $held]]
    use_spare $group sky130_fd_sc_hd__nor2_1 [list A $relay B $held Y $wanted_n]
    use_spare $group sky130_fd_sc_hd__inv_2 [list A $wanted_n Y $wanted]
    use_spare $group sky130_fd_sc_hd__o21ai_1 [list A1 $relay A2 $held B1 $pending Y $hold_n]
    if {[llength [group_cells $group sky130_fd_sc_hd__nor2_1]] >= 2} {
        use_spare $group sky130_fd_sc_hd__nor2_1 [list A $hold_n B $reset Y $held_next]
    } else {
        use_spare $group sky130_fd_sc_hd__nor4_1 [list A $hold_n B $reset Y $held_next]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $wanted
    }
    lappend held_flops $flop
    puts "ECO head $head: spare group $group, [llength $loads] loads of [$relay getName] moved to [$wanted getName],\
        reset [$reset getName]"
}
puts "ECO spare groups used: [lsort -unique $taken_groups]; farthest register from a whole group\
    [format %.1f [expr {double([reach_without $taken_groups]) / $dbu}]] um"

# Scan: each held flop joins the chain after the nearest flop whose output feeds the next flop's scan input, and
# takes that flop's scan enable. Its scan inputs were on the tie net.
proc nearest_chain_link {flop} {
    global scan_master spare_prefix
    lassign [centre $flop] fx fy
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${scan_master}_* [[$inst getMaster] getName]] ||
                [string match ${spare_prefix}_* [$inst getName]]} {
            continue
        }
        set next ""
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD" && ![string match ${spare_prefix}_* [[$iterm getInst] getName]]} {
                set next $iterm
            }
        }
        if {$next eq ""} {
            continue
        }
        lassign [centre $inst] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $inst $next]
            set best_distance $distance
        }
    }
    return $best
}

foreach flop $held_flops {
    lassign [nearest_chain_link $flop] link next
    $flop setDoNotTouch 0
    foreach pin {SCD SCE} {
        [$flop findITerm $pin] disconnect
    }
    $next disconnect
    $next connect [[$flop findITerm Q] getNet]
    [$flop findITerm SCD] connect [[$link findITerm Q] getNet]
    [$flop findITerm SCE] connect [[$link findITerm SCE] getNet]
    $flop setDoNotTouch 1
    puts "ECO scan: [$flop getName] after [$link getName], before [[$next getInst] getName]"
}

# Nothing but connections may have changed
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "ECO: cell $name was added, moved or changed"
    }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
    error "ECO: the cell count changed"
}

# A net that lost a pin loses its wires, since they would still reach that pin, and the router joins it anew. A net
# that only gained pins keeps its wires, and the router goes on from them.
set changed {}
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
        continue
    }
    lappend changed $net
    if {[dict exists $before $name] && [$net getWire] ne "NULL"} {
        foreach pin [dict get $before $name] {
            if {$pin ni [net_pins $net]} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
                break
            }
        }
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_dump_groute_congestion.rpt
puts "ECO nets changed: [llength $changed], $cleared of them routed anew"
set listing [open $reports/eco_nets_changed.txt w]
foreach net $changed {
    puts $listing [$net getName]
}
close $listing

# Antennas are cured by bridges to another layer, since a metal-only change can add no diode
detailed_route -bottom_routing_layer met1 -top_routing_layer $top_layer -output_drc $reports/eco_droute_drc.rpt \
    -bridge_antennas -verbose 1
check_antennas -report_file $reports/eco_droute_antennas.txt

# Timing on the slow corner's extraction, for the log
extract_parasitics -ext_model_file [dict get $extraction_rules $slow_corner]
write_spef $build/8_droute_$slow_corner.spef
read_spef $build/8_droute_$slow_corner.spef
puts "ECO routed timing: setup WNS [format %.3f [worst_slack -max -scene $slow_corner]] ns at $slow_corner"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/eco_dump_worst.txt
report_checks -through [get_nets {counters.wanted* counters.held*}] -path_delay max -group_path_count 8 \
    -format full_clock_expanded -fields {slew cap fanout} > $reports/eco_dump_paths.txt

write_db $build/8_droute.odb
write_def $build/8_droute.def
