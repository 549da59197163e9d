# Lane ECO on the frozen routed database: the functional patch, its cells in the free space, incremental routing and
# repair. The frozen cells keep their places; the stage ends where detailed routing ends, and the final stage fills.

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

# Pins of every net and the cell of every instance, to find what the ECO touched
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

# A net whose pins or whose cells changed since the snapshot loses its wires, so that the router joins it anew
proc clear_changed_wires {before} {
    global block
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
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
        if {$changed && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    return $cleared
}

# Frozen cells lock where they stand; repair can take some away, so they are found by name each time
proc lock_frozen {} {
    global block frozen_cells
    foreach inst [$block getInsts] {
        if {[dict exists $frozen_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_frozen {} {
    global block frozen_cells
    foreach inst [$block getInsts] {
        if {[dict exists $frozen_cells [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Frozen cells on the paths that miss the margin may be resized. Cells on a port's net stay, so that the abstract's
# pin capacitances keep their frozen values.
proc on_port {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

proc free_missing_paths {} {
    global block setup_margin
    set freed 0
    set kept 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max $setup_margin] {
        foreach point [get_property $path points] {
            set inst [$block findInst [get_full_name [get_property [get_property $point pin] instance]]]
            if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
                if {[on_port $inst]} {
                    incr kept
                } else {
                    $inst setPlacementStatus PLACED
                    incr freed
                }
            }
        }
    }
    puts "ECO repair: $freed frozen cells free to be resized, $kept on ports kept"
}

# Fillers out
remove_fillers
foreach inst [$block getInsts] {
    dict set frozen_cells [$inst getName] [[$inst getMaster] getName]
}
set before [snapshot]
puts "ECO start: [dict size $frozen_cells] instances without fillers"
global_route -start_incremental

# Functional patch. Flops come as their scan twins, as everywhere in the lane. A removed flop leaves its scan chain
# first: its successor takes the removed flop's scan input.
set added {}
set clocked {}
set loosened {}
set removed {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign $line command name argument target
    switch $command {
        net {
            odb::dbNet_create $block $name
        }
        add {
            if {[regexp {^sky130_fd_sc_hd__dfxtp_(\d+)$} $argument -> size]} {
                set argument ${scan_master}_$size
            }
            # Brackets are escaped as in the frozen names, or the sign-off's extraction and netlist part on them
            set inst [odb::dbInst_create $block [$db findMaster $argument] [string map {[ \\[ ] \\]} $name]]
            lappend added $inst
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
        remove {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "no flop $name to remove"
            }
            set chain_in [[$inst findITerm SCD] getNet]
            set output [[$inst findITerm Q] getNet]
            if {[llength [$output getBTerms]] > 0} {
                error "$name drives a port"
            }
            foreach iterm [$output getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    $iterm disconnect
                    $iterm connect $chain_in
                }
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend loosened [$net getName]
                    $iterm disconnect
                }
            }
            lappend removed [$output getName]
            odb::dbInst_destroy $inst
        }
        default {
            error "unknown patch command: $line"
        }
    }
}
close $patch
global_connect

# Cells that the patch left without loads go, with the cells that served only them
proc sweep {net} {
    global block
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
        return 0
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    set swept 1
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
puts "ECO patch: [llength $added] cells added, [llength $removed] flops and $swept other cells removed"

# Nothing may still read a removed flop. A new register of the same name may have taken over its output net.
foreach name $removed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0 && $drivers != 1} {
        error "a removed flop's output $name is still read, with $drivers drivers"
    }
}

# New cells start at the mean of the placed cells that they share nets with, which a few rounds spread along the
# chains of new cells; the clock and other wide nets don't count
proc neighbour_location {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour isPlaced]} {
                lassign [$neighbour getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {$count == 0} {
        return {}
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

# Then each new cell goes to the mean of all its neighbours, new ones included, so that a chain of new cells spreads
# between the frozen cells at its ends
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        $inst setLocation {*}[neighbour_location $inst]
    }
}
lock_frozen
detailed_placement
unlock_frozen

# Scan: each new flop joins the chain after the nearest frozen flop whose output feeds the next flop's scan input,
# and takes the scan enable from that flop's branch of the scan enable's buffer tree
proc nearest_chain_link {flop} {
    global block scan_master
    lassign [$flop getLocation] fx fy
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {$inst eq $flop || ![string match ${scan_master}_* [[$inst getMaster] getName]]} {
            continue
        }
        # A spare flop drives nothing
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set next ""
        foreach iterm [$net getITerms] {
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
            set best [list $net $next [[$inst findITerm SCE] getNet]]
            set best_distance $distance
        }
    }
    return $best
}

foreach inst $added {
    if {![string match ${scan_master}_* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [nearest_chain_link $inst] net next enable
    $next disconnect
    $next connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $enable
}

# Clock: each new flop takes the leaf of its gated clock's tree whose driver is nearest, among the leaves at the depth
# that clocks most frozen sinks. A leaf is a net that drives frozen sinks; the new flops, still on the root, don't make
# it one. The ungated tree also has shallow leaves, for the clock gates, whose clock comes about 1.7 ns early.
proc clock_leaves {root} {
    global frozen_cells
    set leaves {}
    set depth_sinks {}
    set nets [list [list $root 0]]
    while {[llength $nets] > 0} {
        lassign [lindex $nets 0] net depth
        set nets [lrange $nets 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set outputs {}
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend outputs [$output getNet]
                }
            }
            if {[string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]] ||
                [string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
                foreach output $outputs {
                    lappend nets [list $output [expr {$depth + 1}]]
                }
            } elseif {[dict exists $frozen_cells [$inst getName]]} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            lappend leaves [list $net $depth]
            dict incr depth_sinks $depth $sinks
        }
    }
    set common ""
    dict for {depth sinks} $depth_sinks {
        if {$common eq "" || $sinks > [dict get $depth_sinks $common]} {
            set common $depth
        }
    }
    set common_leaves {}
    foreach leaf $leaves {
        if {[lindex $leaf 1] == $common} {
            lappend common_leaves [lindex $leaf 0]
        }
    }
    return $common_leaves
}

set clock_reach 100000
set far_sinks {}
foreach iterm $clocked {
    set flop [$iterm getInst]
    lassign [$flop getLocation] fx fy
    set best ""
    set best_distance 0
    foreach leaf [clock_leaves [$iterm getNet]] {
        foreach pin [$leaf getITerms] {
            if {[$pin isOutputSignal]} {
                lassign [[$pin getInst] getLocation] x y
                set distance [expr {abs($x - $fx) + abs($y - $fy)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
    }
    $iterm disconnect
    $iterm connect $best
    if {$best_distance > $clock_reach} {
        dict lappend far_sinks $best $iterm
    }
}

# New flops over 100 um from their leaf's driver would load it with long wires past the slew limit at tt. Those under
# one branch take a leaf buffer of their own, of the leaf's cell, among them and fed from the branch, so that they
# keep the leaves' arrival.
set branches {}
dict for {leaf sinks} $far_sinks {
    foreach pin [$leaf getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        }
    }
    set branch [[$driver findITerm A] getNet]
    dict set branch_master [$branch getName] [$driver getMaster]
    dict lappend branches [$branch getName] {*}$sinks
}
set leaf_buffers {}
set index 0
dict for {name sinks} $branches {
    # A frozen layout from an earlier ECO has leaf buffers of its own, which keep their names even if swept
    while {[dict exists $frozen_cells eco_clkbuf_leaf_$index] || [$block findNet eco_clknet_leaf_$index] ne "NULL"} {
        incr index
    }
    set buffer [odb::dbInst_create $block [dict get $branch_master $name] eco_clkbuf_leaf_$index]
    set net [odb::dbNet_create $block eco_clknet_leaf_$index]
    $net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect [$block findNet $name]
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    lappend leaf_buffers $buffer
    puts "ECO clock: [llength $sinks] new flops on leaf buffer [$buffer getName] from $name"
}
if {[llength $leaf_buffers] > 0} {
    global_connect
    lock_frozen
    foreach inst $added {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $added {
        $inst setPlacementStatus PLACED
    }
    unlock_frozen
    lappend added {*}$leaf_buffers
}

global_route -end_incremental -congestion_report_file $reports/eco_groute_congestion.rpt

# Repair on global-route parasitics, the frozen cells held as they are
estimate_parasitics -global_routing
global_route -start_incremental
lock_frozen
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $setup_margin

# The frozen cells on paths that still miss the margin may then be resized, and only those: the mask stage's record
# count is copied whole, beside the frozen rank, and its cycle was short already
free_missing_paths
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_buffering -skip_buffer_removal -skip_pin_swap
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_cells $name] && [dict get $frozen_cells $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
unlock_frozen
global_route -end_incremental -congestion_report_file $reports/eco_groute_congestion_repair.rpt
check_placement -verbose

# Detailed routing of the touched nets, and antennas
puts "ECO wires cleared: [clear_changed_wires $before]"
detailed_route -bottom_routing_layer met1 -top_routing_layer $top_layer -output_drc $reports/eco_droute_drc.rpt \
    -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer met1 -top_routing_layer $top_layer -output_drc $reports/eco_droute_drc.rpt \
        -verbose 1
}

# Repair once more on the slow corner's extracted wires, where global routes foretold the record count's paths about
# 0.25 ns short. Again only the frozen cells on paths that miss the margin may be resized.
set slow_rules [dict get $extraction_rules $slow_corner]
extract_parasitics -ext_model_file $slow_rules
lock_frozen
free_missing_paths
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $slow_rules] \
    -repair_args {-skip_cell_moves -skip_gate_cloning} -skip_layers
unlock_frozen
check_antennas -report_file $reports/eco_droute_antennas.txt

write_db $build/8_droute.odb
write_def $build/8_droute.def

# Timing on the router's wires, in function mode
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -global_routing
puts "ECO timing: setup WNS [format %.3f [worst_slack -max]] ns TNS [format %.3f [total_negative_slack -max]] ns\
    at $slow_corner, hold WNS [format %.3f [worst_slack -min]] ns"
