# Metal-only ECO of release 2.0's routed top: the held counter dumps of release 2.1 on spare cells. No cell is added,
# removed, moved or resized. Spare cells leave their group's tie net for the patch's nets, and the nets whose pins
# change lose their wires. Only nets whose wiring stays on the change's layers (met1 to $eco_top_layer) are touched,
# so that the masks above them stay as they are. The stage ends with the patched database unrouted on those nets;
# flow/eco_route.tcl routes them.

source flow/settings.tcl
source flow/read_views.tcl
read_db $::env(FROZEN_DATABASE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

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

# The highest routing level that a net's wiring reaches, 0 for none
set eco_top_level [[$tech findLayer $eco_top_layer] getRoutingLevel]
proc top_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set level 0
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[$shape getTechVia] getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        set level [expr {max($level, [$layer getRoutingLevel])}]
    }
    return $level
}

proc on_change_layers {net} {
    global eco_top_level
    expr {[top_level $net] <= $eco_top_level}
}

# The output net of an instance
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Spare groups and their free cells by master, from the names that the spare stage gave them
set groups {}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}_(\\d+)_(.+)_(\\d+)\$" [$inst getName] -> group kind index]} {
        dict lappend groups $group [$inst getName]
    }
}
puts "ECO spares: [dict size $groups] groups"

set spare_cells_used {}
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

# Cells by kind: a two-input NOR is a nor2_1, or a nor4_1 whose two further inputs stay on the tie net
set kinds [dict create flop [list ${scan_master}_1] nor [list sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__nor4_1] \
    inv [list sky130_fd_sc_hd__inv_2] o21ai [list sky130_fd_sc_hd__o21ai_1] nand [list sky130_fd_sc_hd__nand2_1] \
    buffer [list sky130_fd_sc_hd__buf_2]]

proc kind_count {group kind} {
    global kinds
    set count 0
    foreach master [dict get $kinds $kind] {
        incr count [llength [group_cells $group $master]]
    }
    return $count
}

proc group_fits {group needs} {
    dict for {kind count} $needs {
        if {[kind_count $group $kind] < $count} {
            return 0
        }
    }
    return 1
}

# The nearest group within the patch's reach of a point that has the cells left
proc choose_group {x y needs} {
    global group_centres dbu patch_reach
    set best ""
    set best_distance 0
    foreach group [dict keys $group_centres] {
        if {![group_fits $group $needs]} {
            continue
        }
        lassign [dict get $group_centres $group] gx gy
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$distance <= $patch_reach * $dbu && ($best eq "" || $distance < $best_distance)} {
            set best $group
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO: no spare group with the cells left lies within $patch_reach um"
    }
    return $best
}

# A spare of a kind takes the patch's nets on its pins, which were on the group's tie net
proc use_spare {group kind connections} {
    global kinds spare_cells_used
    set inst ""
    foreach master [dict get $kinds $kind] {
        set free [group_cells $group $master]
        if {[llength $free]} {
            set inst [lindex $free 0]
            break
        }
    }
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

proc move_load {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Held dumps, for each head in the spare group nearest its pending flop, within 150 um:
#   wanted_n  = ~(dump_relay | held)
#   copy_load = ~(pending | wanted_n), through a buf_2 to both copies of the copy gate, in place of release 2.0's
#   ~copy_load from an inv_2, at the pending flop's next state in place of release 2.0's
#   held_n    = ~((dump_relay | held) & pending), and held takes ~held_n
# copy_load leaves its nor through a buffer, since the nor2_1 is held to 50 fF and the copy gates lie up to 130 um
# away. The request is tapped on its buffer chain at the last net that stays on the change's layers; an inverted tap
# takes an inverter. Release 2.0's gates that made copy_load stay, with nothing left to drive. With 150 um as the
# reach, groups 30 and 32 serve the four heads; group 35, which would keep every register within 203 um of a whole
# group rather than 306 um, lies 350 um from the counters, and its long wires needed three buffers beside the
# pending flops, where group 30 has two (run R29).
set patch_reach 150
set taken_groups {}
set held_flops {}
for {set head 0} {$head < 4} {incr head} {
    set pending [find_net "counters.pending\\\[$head\\\]"]
    set pending_flop [find_inst "counters.pending\\\[$head\\\]\$_SDFFE_PP0P_"]

    # Release 2.0's copy_load: the net at the copy gates, and ~copy_load before its inverter
    set gate [find_inst "counters.head\\\[$head\\\].copy_gate.gate"]
    set copy_load_old [[$gate findITerm GATE] getNet]
    set inverter ""
    foreach iterm [$copy_load_old getITerms] {
        if {[$iterm isOutputSignal]} {
            set inverter [$iterm getInst]
        }
    }
    if {$inverter eq "" || ![string match *__inv_* [[$inverter getMaster] getName]]} {
        error "ECO: copy_load of head $head does not come from an inverter"
    }
    set copy_load_n_old [[$inverter findITerm A] getNet]

    # The request's tap
    set net [find_net "counters.dump_relay\\\[$head\\\]"]
    set inverted 0
    set tap ""
    while {1} {
        if {[on_change_layers $net]} {
            set tap [list $net $inverted]
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
                lappend loads $iterm
            }
        }
        set master [[[lindex $loads 0] getInst] getMaster]
        if {[llength $loads] != 1 || ![regexp {__(clk)?(buf|inv)_} [$master getName] -> clock kind]} {
            break
        }
        set inverted [expr {$inverted ^ ($kind eq "inv")}]
        set net [output_net [[lindex $loads 0] getInst]]
    }
    if {$tap eq ""} {
        error "ECO: no net of head $head's request stays on the change's layers"
    }
    lassign $tap relay inverted
    set tap_name [$relay getName]

    lassign [centre $pending_flop] px py
    set needs [dict create flop 1 nor 2 inv [expr {1 + $inverted}] o21ai 1 nand 1 buffer 1]
    set group [choose_group $px $py $needs]
    lappend taken_groups $group

    set held [new_net "counters.held\\\[$head\\\]"]
    set held_n [new_net "counters.held_n\\\[$head\\\]"]
    set held_next [new_net "counters.held_next\\\[$head\\\]"]
    set wanted_n [new_net "counters.wanted_n\\\[$head\\\]"]
    set copy_load [new_net "counters.copy_load\\\[$head\\\]"]
    set copy_load_n [new_net "counters.copy_load_n\\\[$head\\\]"]
    if {$inverted} {
        set request [new_net "counters.request\\\[$head\\\]"]
        use_spare $group inv [list A $relay Y $request]
        set relay $request
    }

    set flop [use_spare $group flop [list D $held_next Q $held]]
    # copy_load's nor takes a nor2_1 before wanted_n may take the nor4_1, whose output is held to 20 fF
    set copy_load_near [new_net "counters.copy_load_near\\\[$head\\\]"]
    use_spare $group nor [list A $pending B $wanted_n Y $copy_load_near]
    use_spare $group buffer [list A $copy_load_near X $copy_load]
    use_spare $group inv [list A $copy_load_near Y $copy_load_n]
    use_spare $group nor [list A $relay B $held Y $wanted_n]
    use_spare $group o21ai [list A1 $relay A2 $held B1 $pending Y $held_n]
    use_spare $group nand [list A $held_n B $held_n Y $held_next]

    foreach iterm [$copy_load_old getITerms] {
        if {[$iterm isInputSignal]} {
            move_load $iterm $copy_load
        }
    }
    foreach iterm [$copy_load_n_old getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $inverter} {
            move_load $iterm $copy_load_n
        }
    }
    lappend held_flops $flop
    puts "ECO head $head: spare group $group, request tapped at $tap_name[expr {$inverted ? " inverted" : ""}]"
}
puts [format "ECO spare groups used: %s; farthest register from a whole group %.1f um" \
    [lsort -unique $taken_groups] [expr {double([reach_without $taken_groups]) / $dbu}]]

# Scan: each held flop joins the chain after the nearest flop whose output feeds the next flop's scan input, of those
# whose output and scan enable stay on the change's layers, and takes that flop's scan enable. Its scan inputs were
# on the tie net.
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
        if {$best ne "" && $distance >= $best_distance} {
            continue
        }
        if {![on_change_layers [[$inst findITerm Q] getNet]] || ![on_change_layers [[$inst findITerm SCE] getNet]]} {
            continue
        }
        set best [list $inst $next]
        set best_distance $distance
    }
    return $best
}

foreach flop $held_flops {
    lassign [nearest_chain_link $flop] link next
    $flop setDoNotTouch 0
    foreach pin {SCD SCE} {
        [$flop findITerm $pin] disconnect
    }
    move_load $next [[$flop findITerm Q] getNet]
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

# Every net whose pins changed loses its wires, which must lie on the change's layers
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
        continue
    }
    if {![on_change_layers $net]} {
        error "ECO: net $name would be routed anew, and its wiring reaches above $eco_top_layer"
    }
    lappend changed $net
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO nets changed: [llength $changed]"
set listing [open $reports/eco_nets_changed.txt w]
foreach net $changed {
    puts $listing [$net getName]
}
close $listing

write_db $build/8_eco.odb
write_def $build/8_eco.def
