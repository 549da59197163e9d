# Functional ECO of the top on its signed-off routed database: the patch, its cells in the free space, incremental
# routing and repair with new cells, and after routing the old gates of paths that still miss. Old cells keep their
# places, and SRAMs, lanes, pins, the grid and the clock trunk stay as they are. The stage ends where detailed routing
# ends; the final stage fills.

source flow/settings.tcl
source flow/read_views.tcl
read_db $::env(FROZEN_DATABASE)
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
free_scan_enable

set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports
file mkdir $reports

set_routing_layers -signal met1-$top_layer -clock $clock_bottom_layer-$top_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cell -left 1 -right 1

# Pins of a net, and the state of every net and instance, to find what the ECO touched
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

proc snapshot {} {
    global block
    set state {}
    foreach net [$block getNets] {
        dict set state net [$net getName] [net_pins $net]
    }
    foreach inst [$block getInsts] {
        dict set state inst [$inst getName] [[$inst getMaster] getName]
    }
    return $state
}

# Old cells are locked while placement and repair run, so that only new cells move or change size
proc lock_frozen {} {
    global block frozen_cells
    foreach inst [$block getInsts] {
        if {[dict exists $frozen_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_frozen {} {
    global block frozen_cells locked_before
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $frozen_cells $name] && [$inst getPlacementStatus] eq "LOCKED" &&
                ![dict exists $locked_before $name]} {
            $inst setPlacementStatus PLACED
        }
    }
}

remove_fillers
set locked_before {}
foreach inst [$block getInsts] {
    dict set frozen_cells [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        dict set locked_before [$inst getName] 1
    }
}
set before [snapshot]
puts "ECO start: [dict size $frozen_cells] instances without fillers"
global_route -start_incremental

# Functional patch. The names are the database's, with their escapes, so each line is split at spaces. New flops come
# as their scan twins, as every flop of the top.
# Old cells that the patch leaves without a function are freed: disconnected, but kept where they stand until the new
# cells are placed, since a new cell of the same master may take one over
proc free_cell {inst} {
    global freed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            $iterm disconnect
        }
    }
    lappend freed $inst
}

set freed {}
set added {}
set removed 0
set clocked {}
set loosened {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign [split $line " "] command name argument target
    switch $command {
        net {
            odb::dbNet_create $block $name
        }
        add {
            if {[regexp {^sky130_fd_sc_hd__dfxtp_(\d+)$} $argument -> size]} {
                set argument ${scan_master}_$size
            }
            lappend added [odb::dbInst_create $block [$db findMaster $argument] $name]
        }
        connect - clock {
            set iterm [[$block findInst $name] findITerm $argument]
            if {[$iterm getNet] ne "NULL"} {
                lappend loosened [[$iterm getNet] getName]
                $iterm disconnect
            }
            $iterm connect [$block findNet $target]
            if {$command eq "clock"} {
                lappend clocked $iterm
            }
        }
        disconnect {
            set iterm [[$block findInst $name] findITerm $argument]
            lappend loosened [[$iterm getNet] getName]
            $iterm disconnect
        }
        remove {
            set inst [$block findInst $name]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    lappend loosened [[$iterm getNet] getName]
                }
            }
            free_cell $inst
            incr removed
        }
        default {
            error "unknown patch command: $line"
        }
    }
}
close $patch
global_connect

# Combinational cells that the patch left without loads are freed, with the cells that served only them. An antenna
# diode is no load, and goes with its net.
proc is_diode {iterm} {
    global antenna_diode
    expr {[[[$iterm getInst] getMaster] getName] eq $antenna_diode}
}

proc sweep {net} {
    global block
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    set driver ""
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[is_diode $iterm]} {
            lappend diodes [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            return 0
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && ([[$driver getMaster] isSequential] || [[$driver getMaster] isBlock])} {
        return 0
    }
    foreach diode $diodes {
        odb::dbInst_destroy $diode
    }
    odb::dbNet_destroy $net
    set swept [llength $diodes]
    if {$driver eq ""} {
        return $swept
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $swept
        }
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    free_cell $driver
    incr swept
    foreach input $inputs {
        incr swept [sweep $input]
    }
    return $swept
}

set swept 0
foreach name [lsort -unique $loosened] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        incr swept [sweep $net]
    }
}
puts "ECO patch: [llength $added] cells added, $removed old ones freed, $swept more freed by the sweep"

# New cells start at the mean of the placed cells that they share nets with, which a few rounds spread along chains
# of new cells. Clock and supply nets don't count, nor nets of over ten pins unless a cell has no other: the select
# of a stopped flush, which reaches 24 multiplexers, pulled each of them away from its own adder and flop.
proc neighbour_location {inst {fanout 10}} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" ||
                [llength [$net getITerms]] > $fanout} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour isPlaced] && ![[$neighbour getMaster] isBlock]} {
                lassign [$neighbour getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {$count == 0} {
        return [expr {$fanout < 40 ? [neighbour_location $inst 40] : {}}]
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set round 0} {$round < 6} {incr round} {
    foreach inst $added {
        if {[$inst isPlaced]} {
            continue
        }
        set location [neighbour_location $inst]
        if {$location ne ""} {
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $added {
    if {![$inst isPlaced]} {
        error "[$inst getName] has no placed neighbour"
    }
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        $inst setLocation {*}[neighbour_location $inst]
    }
}

# New tie cells of one kind within reach of each other share one
set tie_reach [expr {100 * [$block getDbUnitsPerMicron]}]
set ties {}
set shared {}
foreach inst $added {
    if {[[$inst getMaster] getName] ne $tie_cell} {
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    set pin [[$output getMTerm] getName]
    lassign [$inst getLocation] x y
    set host ""
    foreach tie $ties {
        lassign [$tie getLocation] tx ty
        if {[[$tie findITerm $pin] getNet] ne "NULL" && abs($x - $tx) + abs($y - $ty) <= $tie_reach} {
            set host $tie
            break
        }
    }
    if {$host eq ""} {
        lappend ties $inst
        continue
    }
    set net [$output getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect [[$host findITerm $pin] getNet]
        }
    }
    dict set shared $inst 1
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
set added [lmap inst $added {expr {[dict exists $shared $inst] ? [continue] : $inst}}]
puts "ECO ties: [dict size $shared] new tie cells share another's"

# A freed old cell takes over the connections of the nearest new cell of its master, within reach of where that one
# would stand, and the new cell goes. The old cell keeps its place and size, so it counts as no change; the freed
# cells that find no new one are removed.
set recycle_reach [expr {100 * [$block getDbUnitsPerMicron]}]
set pairs {}
foreach old $freed {
    set master [$old getMaster]
    lassign [$old getLocation] ox oy
    foreach inst $added {
        if {[$inst getMaster] ne $master} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$distance <= $recycle_reach} {
            lappend pairs [list $distance $old $inst]
        }
    }
}
set taken {}
set recycled 0
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance old inst
    if {[dict exists $taken $old] || [dict exists $taken $inst]} {
        continue
    }
    dict set taken $old 1
    dict set taken $inst 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$old findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    incr recycled
}
set added [lmap inst $added {expr {[dict exists $taken $inst] ? [continue] : $inst}}]
set gone 0
foreach old $freed {
    if {![dict exists $taken $old]} {
        odb::dbInst_destroy $old
        incr gone
    }
}
puts "ECO recycling: $recycled freed cells take new ones over, $gone removed"
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        $inst setLocation {*}[neighbour_location $inst]
    }
}
lock_frozen
detailed_placement
unlock_frozen

# Scan: each new flop joins the chain after the nearest old flop whose output feeds the next flop's scan input, and
# takes the scan enable from that flop's branch of the scan enable's tree
proc nearest_chain_link {flop} {
    global block scan_master frozen_cells
    lassign [$flop getLocation] fx fy
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $frozen_cells [$inst getName]] || ![string match ${scan_master}_* $master]} {
            continue
        }
        set next ""
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next $iterm
            }
        }
        if {$next eq ""} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list [[$inst findITerm Q] getNet] $next [[$inst findITerm SCE] getNet]]
            set best_distance $distance
        }
    }
    return $best
}

set stitched 0
foreach inst $added {
    if {![string match ${scan_master}_* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [nearest_chain_link $inst] net next enable
    $next disconnect
    $next connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $enable
    incr stitched
}
puts "ECO scan: $stitched new flops stitched"

# Clock: each new flop takes the leaf net of the nearest old flop under the same root, the net above the tree's
# buffers (the clock port or a clock gate's output), so that it arrives with its neighbours within the leaf clusters
# that the tree was balanced for
proc clock_root {net} {
    global clock_roots
    set start [$net getName]
    if {[dict exists $clock_roots $start]} {
        return [dict get $clock_roots $start]
    }
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {__(clk)?buf_} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    dict set clock_roots $start [$net getName]
    return [$net getName]
}

set clock_roots {}
set old_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $frozen_cells [$inst getName]] && [string match ${scan_master}_* [[$inst getMaster] getName]]} {
        lappend old_flops $inst
    }
}
foreach iterm $clocked {
    set flop [$iterm getInst]
    set root [clock_root [$iterm getNet]]
    lassign [$flop getLocation] fx fy
    set best ""
    set best_distance 0
    foreach old $old_flops {
        set leaf [[$old findITerm CLK] getNet]
        if {[clock_root $leaf] ne $root} {
            continue
        }
        lassign [$old getLocation] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no old flop under the clock root $root of [$flop getName]"
    }
    $iterm disconnect
    $iterm connect $best
    set distance [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]
    puts "ECO clock: [$flop getName] on [$best getName], [format %.1f $distance] um from its nearest old flop"
}

global_route -end_incremental -congestion_report_file $reports/eco_groute_congestion.rpt

# Repair on global-route parasitics: buffers, delay cells and the sizes of new cells only
estimate_parasitics -global_routing
global_route -start_incremental
lock_frozen
repair_design {*}$repair_design_options

# Timing repair is held to the endpoints that the ECO reaches, downstream of a net whose pins changed. The others keep
# their frozen cells and wires, and the global-route estimate reads some of them worse than the extraction, so repair
# would only pad them: with every endpoint open it added 30 to 40 hold buffers on frozen paths alone.
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
    }
    if {![dict exists $before net $name] || [dict get $before net $name] ne [net_pins $net]} {
        lappend touched {*}[get_nets -quiet $name]
    }
}
set reached {}
foreach pin [get_fanout -from $touched -endpoints_only -flat] {
    dict set reached [get_full_name $pin] 1
}
set held {}
foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.5] {
        set endpoint [get_property $path endpoint]
        if {![dict exists $reached [get_full_name $endpoint]]} {
            dict set held [get_full_name $endpoint] $endpoint
        }
    }
}
puts "ECO repair: [llength $touched] nets touched, [dict size $reached] endpoints reached,\
    [dict size $held] others held"
if {[dict size $held]} {
    set_false_path -to [dict values $held]
}

# New cells are sized before any buffer goes in, which halved the buffers. The margins are the ECO's own. Setup aims at
# no margin here, because sizing on the extraction after routing takes up what the estimates miss, for no cells; a
# margin of 0.05 ns here took 90 more. Hold keeps 0.10 ns, enough for the deframers' internal paths (the top's 0.20 ns
# is for the rasterizer inputs, which the ECO leaves).
set eco_setup_margin 0.0
set eco_hold_margin 0.10
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -skip_gate_cloning
if {$repair_after_hold} {
    repair_design {*}$repair_design_options
}
detailed_placement
unlock_frozen
global_route -end_incremental -congestion_report_file $reports/eco_groute_congestion_repair.rpt
check_placement -verbose

# Detailed routing of the touched nets, and antennas. A net whose pins or whose cells changed loses its wires, so
# that the router joins it anew.
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $before net $name] || [dict get $before net $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $before inst [$inst getName]] ||
            [dict get $before inst [$inst getName]] ne [[$inst getMaster] getName]} {
            set changed 1
        }
    }
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "ECO wires cleared: $cleared"
detailed_route -bottom_routing_layer met1 -top_routing_layer $top_layer -output_drc $reports/eco_droute_drc.rpt \
    -verbose 1

# Sizing on the slow corner's extraction, where the paths that the ECO reaches miss 0.05 ns, and their nets routed
# again
set routed_margin 0.05
extract_parasitics -ext_model_file [dict get $extraction_rules $slow_corner]
write_spef $build/8_droute_$slow_corner.spef
read_spef $build/8_droute_$slow_corner.spef
puts "ECO routed timing: setup WNS [format %.3f [worst_slack -max -scene $slow_corner]] ns at $slow_corner"
if {[worst_slack -max -scene $slow_corner] < $routed_margin} {
    global_route -start_incremental
    lock_frozen
    # Old gates on the paths that still miss may be resized too, as in the lane's ECO: the new cells there are the
    # loads of old decode gates sized for the frozen nets
    set opened {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
        foreach point [get_property $path points] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
            if {$inst eq "NULL" || [$inst getPlacementStatus] ne "LOCKED" || [[$inst getMaster] isSequential] ||
                    [dict exists $locked_before [$inst getName]]} {
                continue
            }
            $inst setPlacementStatus PLACED
            dict set opened [$inst getName] 1
        }
    }
    puts "ECO routed repair: [dict size $opened] old gates open to sizing"
    repair_timing -setup -setup_margin $routed_margin -sequence size
    detailed_placement
    unlock_frozen
    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer $top_layer -output_drc $reports/eco_droute_drc.rpt \
        -verbose 1
}

for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer met1 -top_routing_layer $top_layer -output_drc $reports/eco_droute_drc.rpt \
        -verbose 1
}
check_antennas -report_file $reports/eco_droute_antennas.txt

write_db $build/8_droute.odb
write_def $build/8_droute.def
