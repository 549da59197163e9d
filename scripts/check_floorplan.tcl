# Placed level and flow settings against the floorplan and scan targets

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
set def $::env(FLOORPLAN_DEF)
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Targets of the specification
# The floorplan sizes the lane's core for its synthesized cells at 60%, and placement repair only adds to them.
# Above about 68% a partition on met1 to met4 no longer routes clean, which bounds what repair may add.
set utilization_target 60.0
set utilization_range {57.0 68.0}
set utilization_top_target 54.0
set utilization_tolerance 5.0
set aspect_range {3.465 3.535}
set die_area_limit 7.0e6
set frozen_outline [dict create pic_lane {1032.24 231.20} pic_top {4419.68 1262.76}]
set lane_channel_limit 30.0
set chain_count_target [dict create pic_lane 4 pic_top 8]
set chain_length_limit 2000
set layer_limit [dict create pic_lane met4 pic_top met5]
set centre_tolerance 25.0
set row_sram_targets {north 6 south 5}

set check_group floorplan
source scripts/checks.tcl

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc box_area {box} {
    expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}
}

proc short_name {inst} {
    regsub -all {[^a-z0-9]} [string tolower [$inst getName]] {}
}

puts "Floorplan check of $design on $def"

# Instances by kind
set macros {}
set lanes {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        if {[string match $lane_instances [$inst getName]]} {
            regexp {(\d+)$} [$inst getName] -> head
            lappend lanes [list $head $inst]
        }
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps $inst
    } elseif {[$master getType] ne "CORE_SPACER"} {
        lappend cells $inst
    }
}
set lanes [lsort -integer -index 0 $lanes]

# Utilization
set cell_area 0.0
foreach inst $cells {
    set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}]
}
set tap_area 0.0
foreach inst $taps {
    set tap_area [expr {$tap_area + [box_area [$inst getBBox]]}]
}
set macro_area 0.0
foreach inst $macros {
    set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
}
set free [expr {[box_area $core] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free}]
set with_taps [expr {100.0 * ($cell_area + $tap_area) / $free}]
if {$design eq "pic_lane"} {
    check utilization/setting [expr {abs(100.0 * $lane_utilization - $utilization_target) < 0.01}] \
        "the floorplan sizes the core for [format %.0f [expr {100.0 * $lane_utilization}]]%, target $utilization_target%"
    lassign $utilization_range low high
    check utilization/placed [expr {$utilization >= $low && $utilization <= $high}] \
        "[format %.1f $utilization]% of the core in cells ([format %.1f $with_taps]% with taps),\
        target $utilization_target%, from $low% to $high% once placed"
} else {
    check utilization/setting [expr {abs(100.0 * $top_utilization - $utilization_top_target) < 0.01}] \
        "the floorplan reports against [format %.0f [expr {100.0 * $top_utilization}]]%, target $utilization_top_target%"
    check utilization/placed [expr {abs($utilization - $utilization_top_target) <= $utilization_tolerance}] \
        "[format %.1f $utilization]% of the core beside the macros in cells ([format %.1f $with_taps]% with taps),\
        target $utilization_top_target% +- $utilization_tolerance"
}

# Keep-outs: no standard cell inside a macro's halo
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set left [expr {[$box xMin] - $halo_x}]
    set right [expr {[$box xMax] + $halo_x}]
    set bottom [expr {[$box yMin] - $halo_y}]
    set top [expr {[$box yMax] + $halo_y}]
    foreach inst [concat $cells $taps] {
        set cell [$inst getBBox]
        if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
            lappend intruders "[$inst getName] in [$macro getName]"
        }
    }
}
check keepouts [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells inside the halo ($macro_halo_x x $macro_halo_y um) of [llength $macros] macros\
    [lrange $intruders 0 4]"

# Pin sides
proc pin_sides {bterm} {
    global die
    set sides {}
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box yMax] == [$die yMax]} {
            lappend sides north
        } elseif {[$box yMin] == [$die yMin]} {
            lappend sides south
        } elseif {[$box xMax] == [$die xMax]} {
            lappend sides east
        } elseif {[$box xMin] == [$die xMin]} {
            lappend sides west
        } else {
            lappend sides inside
        }
    }
    lsort -unique $sides
}

proc pin_centre_x {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

set middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set sides [pin_sides $bterm]
    set span {}
    if {$design eq "pic_lane"} {
        if {$name eq "clk"} {
            set side north
            set span [list [expr {$middle - $site_width}] [expr {$middle + $site_width}]]
        } elseif {[string match win_south* $name] || [string match rec_* $name] || [string match scan_* $name]} {
            set side south
        } elseif {[string match win_* $name] || [string match ref_* $name] || [string match cfg_* $name] \
                || $name eq "rst_n"} {
            set side north
        } else {
            set side none
        }
    } else {
        if {$name in {clk rst_n}} {
            set side north
            set span [list [expr {$middle - $centre_tolerance}] [expr {$middle + $centre_tolerance}]]
        } elseif {[regexp {^(rast|fmt)(\d)_} $name -> bus head]} {
            set side [expr {$bus eq "rast" ? "north" : "south"}]
            set lane [lsearch -inline -integer -index 0 $lanes $head]
            if {$lane eq ""} {
                set span {0 0}
            } else {
                set box [[lindex $lane 1] getBBox]
                set span [list [microns [$box xMin]] [microns [$box xMax]]]
            }
        } elseif {[string match defect_* $name]} {
            set side east
        } elseif {[string match scan_* $name]} {
            set side west
        } else {
            set side none
        }
    }
    set ok [expr {$sides eq $side}]
    if {$ok && [llength $span]} {
        set x [pin_centre_x $bterm]
        set ok [expr {$x >= [lindex $span 0] && $x <= [lindex $span 1]}]
    }
    if {!$ok} {
        lappend misplaced "$name ($sides, wanted $side $span)"
    }
}
check pins [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] of $signal_pins signal pins off their edge or span [lrange $misplaced 0 4]"

# Macro orientation and rows
if {$design eq "pic_lane"} {
    check macros [expr {[llength $macros] == 0}] "[llength $macros] macros in the lane"
} else {
    set band_bottom Inf
    set band_top -Inf
    foreach entry $lanes {
        set box [[lindex $entry 1] getBBox]
        set band_bottom [expr {min($band_bottom, [$box yMin])}]
        set band_top [expr {max($band_top, [$box yMax])}]
    }
    set wrong {}
    set sorted 0
    foreach macro $macros {
        set name [short_name $macro]
        set orient [$macro getOrient]
        set box [$macro getBBox]
        set row none
        foreach pattern $row_north_srams {
            if {[string match $pattern $name]} {
                set row north
            }
        }
        foreach pattern $row_south_srams {
            if {[string match $pattern $name]} {
                set row south
            }
        }
        if {[string match $lane_instances [$macro getName]]} {
            set want R0
            set ok [expr {$orient eq $want}]
        } elseif {$row eq "north"} {
            set want MX
            set ok [expr {$orient eq $want && [$box yMin] >= $band_top}]
        } elseif {$row eq "south"} {
            set want R0
            set ok [expr {$orient eq $want && [$box yMax] <= $band_bottom}]
        } else {
            set want "a row"
            set ok 0
        }
        if {$ok} {
            incr sorted
        } else {
            lappend wrong "[$macro getName] $orient (wanted $want in its row)"
        }
    }
    set rows_ok [expr {[llength $row_north_srams] == [dict get $row_sram_targets north] \
        && [llength $row_south_srams] == [dict get $row_sram_targets south]}]
    set expected [expr {[dict get $row_sram_targets north] + [dict get $row_sram_targets south] + 4}]
    check macros [expr {$rows_ok && [llength $wrong] == 0 && $sorted == $expected && [llength $lanes] == 4}] \
        "$sorted of $expected macros in their row and orientation, [llength $lanes] lanes [lrange $wrong 0 4]"
}

# Buffers and inverters that a repair may put on a scan or enable net
proc repeater {master} {
    set name [$master getName]
    if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} $name]} {
        return {A X 0}
    }
    if {[regexp {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$} $name]} {
        return {A Y 1}
    }
    return {}
}

# Every sink of a net through repeaters: {iterm-or-bterm parity}
proc sinks {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net parity
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list $bterm $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [repeater [$inst getMaster]]
            if {[llength $kind] && [[$iterm getMTerm] getName] eq [lindex $kind 0]} {
                set next [[$inst findITerm [lindex $kind 1]] getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next [expr {$parity ^ [lindex $kind 2]}]]
                }
            } else {
                lappend found [list $iterm $parity]
            }
        }
    }
    return $found
}

# A spare cell that drives nothing is unused. A spare that a metal-only change wired in counts as any other cell.
proc unused_spare {inst} {
    global spare_prefix
    if {![string match ${spare_prefix}_* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Scan: every flop a scan flop, no other sequential cell
set flops {}
set plain {}
set spare_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[unused_spare $inst]} {
        incr spare_flops [string match ${scan_master}_* $master]
        continue
    }
    if {[string match ${scan_master}_* $master]} {
        lappend flops $inst
    } elseif {[regexp {^sky130_fd_sc_hd__(df|edf|sdf|sedf|dlx|dlr|dlclkp)} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
check scan/flops [expr {[llength $flops] > 0 && [llength $plain] == 0}] \
    "[llength $flops] scan flops, [llength $plain] other sequential cells [lrange $plain 0 4], $spare_flops spare\
    flops apart (unused: tied off, on no chain; the spare table checks them)"

# Scan: the enable on every SCE, through buffers only
set enable_pins [dict create]
set enable_bterm [$block findBTerm $scan_enable]
if {$enable_bterm ne "NULL" && [$enable_bterm getNet] ne "NULL"} {
    foreach sink [sinks [$enable_bterm getNet]] {
        lassign $sink term parity
        if {![catch {$term getInst} inst]} {
            dict set enable_pins "[$inst getName]/[[$term getMTerm] getName]" $parity
        }
    }
}
set unreached {}
set enable_count 0
foreach inst [$block getInsts] {
    set pins {}
    if {[unused_spare $inst]} {
        continue
    } elseif {[string match $lane_instances [$inst getName]]} {
        set pins [list $scan_enable]
    } elseif {[$inst findITerm SCE] ne "NULL"} {
        set pins [list SCE]
    }
    foreach pin $pins {
        incr enable_count
        set key "[$inst getName]/$pin"
        if {[$inst findITerm $pin] eq "NULL" || ![dict exists $enable_pins $key] || [dict get $enable_pins $key] != 0} {
            lappend unreached $key
        }
    }
}
check scan/enable [expr {$enable_count > 0 && [llength $unreached] == 0}] \
    "[expr {$enable_count - [llength $unreached]}] of $enable_count test enables on $scan_enable [lrange $unreached 0 4]"

# Scan: chains from scan_in to scan_out, each flop once
set target_chains [dict get $chain_count_target $design]
check scan/setting [expr {$chains == $target_chains && $chain_limit <= $chain_length_limit}] \
    "the flow stitches $chains chains of at most $chain_limit, target $target_chains of at most $chain_length_limit"
set on_chain [dict create]
set broken {}
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set index [expr {$chain_first + $chain}]
    set input [$block findBTerm "scan_in\[$index\]"]
    set output "scan_out\[$index\]"
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        lappend broken "chain $index has no input"
        continue
    }
    set net [$input getNet]
    set length 0
    while {1} {
        set next {}
        set ends 0
        set inverted 0
        foreach sink [sinks $net] {
            lassign $sink term parity
            if {[catch {$term getInst} inst]} {
                if {[$term getName] eq $output} {
                    incr ends
                    set inverted [expr {$inverted || $parity}]
                }
                continue
            }
            if {[[$term getMTerm] getName] eq "SCD" && [string match ${scan_master}_* [[$inst getMaster] getName]]} {
                lappend next $inst
                set inverted [expr {$inverted || $parity}]
            }
        }
        if {$inverted} {
            lappend broken "chain $index inverts after $length flops"
            break
        }
        if {$ends == 1 && [llength $next] == 0} {
            break
        }
        if {[llength $next] != 1 || $ends} {
            lappend broken "chain $index forks or stops after $length flops"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $on_chain [$flop getName]]} {
            lappend broken "chain $index meets [$flop getName] again"
            break
        }
        dict set on_chain [$flop getName] $index
        incr length
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend broken "chain $index stops at [$flop getName]"
            break
        }
    }
    lappend lengths $length
}
set longest [tcl::mathfunc::max 0 {*}$lengths]
check scan/chains [expr {[llength $broken] == 0 && [llength $lengths] == $target_chains \
        && [dict size $on_chain] == [llength $flops] && $longest <= $chain_length_limit}] \
    "[llength $lengths] chains of $lengths flops, [dict size $on_chain] of [llength $flops] flops on them,\
    longest $longest of $chain_length_limit [lrange $broken 0 4]"

# Scan: the lanes' chains pass from the top's pins through each lane
if {$design eq "pic_top"} {
    set through 0
    set missing {}
    foreach entry $lanes {
        lassign $entry head lane
        for {set chain 0} {$chain < [dict get $chain_count_target pic_lane]} {incr chain} {
            set index [expr {4 * $head + $chain}]
            set ok 0
            set input [$block findBTerm "scan_in\[$index\]"]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                foreach sink [sinks [$input getNet]] {
                    lassign $sink term parity
                    if {![catch {$term getInst} inst] && $inst eq $lane \
                            && [[$term getMTerm] getName] eq "scan_in\[$chain\]" && $parity == 0} {
                        set ok 1
                    }
                }
            }
            set reached 0
            set pin [$lane findITerm "scan_out\[$chain\]"]
            if {$ok && $pin ne "NULL" && [$pin getNet] ne "NULL"} {
                foreach sink [sinks [$pin getNet]] {
                    lassign $sink term parity
                    if {[catch {$term getInst}] && [$term getName] eq "scan_out\[$index\]" && $parity == 0} {
                        set reached 1
                    }
                }
            }
            if {$reached} {
                incr through
            } else {
                lappend missing "scan_in/out\[$index\] at [$lane getName]"
            }
        }
    }
    check scan/lanes [expr {$through == 16}] "$through of 16 lane chains joined to their pins [lrange $missing 0 4]"
}

# Routing layers: the setting, pins, supply wires and any signal wire already routed
set tech [ord::get_db_tech]
set limit [dict get $layer_limit $design]
set limit_level [[$tech findLayer $limit] getRoutingLevel]
check layers/setting [expr {$top_layer eq $limit}] "the flow routes up to $top_layer, target $limit"
set above {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
                lappend above "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
                lappend above "[$net getName] on [$layer getName]"
                break
            }
        }
    }
}
set routed 0
set text [open $def]
set inside 0
while {[gets $text line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set inside 1
    } elseif {[regexp {^END NETS} $line]} {
        set inside 0
    } elseif {$inside && [regexp {(?:ROUTED|NEW)\s+(\S+)} $line -> name]} {
        incr routed
        set layer [$tech findLayer $name]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
            lappend above "a signal wire on $name"
        }
    }
}
close $text
check layers/used [expr {[llength $above] == 0}] \
    "[llength $above] pins or wires above $limit ($routed signal wire segments read) [lrange [lsort -unique $above] 0 4]"
if {$design eq "pic_lane"} {
    set supply_layers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend supply_layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    set supply_layers [lsort -unique $supply_layers]
    check layers/supply_pins [expr {$supply_layers eq $limit}] "supply pins on $supply_layers, for the top to join from above"
}

# Outline as frozen at RTL freeze
set width [microns [expr {[$die xMax] - [$die xMin]}]]
set height [microns [expr {[$die yMax] - [$die yMin]}]]
lassign [dict get $frozen_outline $design] frozen_width frozen_height
check outline/frozen [expr {abs($width - $frozen_width) < 0.005 && abs($height - $frozen_height) < 0.005}] \
    "[format %.2f $width] x [format %.2f $height] um, frozen at $frozen_width x $frozen_height um"

# Nets across the lane band: a top net crosses when it has a pin on each side of the band, the lanes' own edge
# pins included. The plan expects the pass-through and the live write path of each head (about 96), besides the
# clock, reset and scan.
proc source_of {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return "(undriven)"
        }
        set inst [$driver getInst]
        set kind [repeater [$inst getMaster]]
        if {![llength $kind]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm [lindex $kind 0]] getNet]
        if {$net eq "NULL"} {
            return "(undriven)"
        }
    }
    return "(deep)"
}

if {$design eq "pic_top"} {
    set band_bottom Inf
    set band_top -Inf
    foreach lane $lanes {
        set box [[lindex $lane 1] getBBox]
        set band_bottom [expr {min($band_bottom, [microns [$box yMin]])}]
        set band_top [expr {max($band_top, [microns [$box yMax]])}]
    }
    set crossing [dict create clock 0 reset 0 scan_enable 0 scan_chain 0 data 0]
    set data_sources [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        # Sides of all pins, and of the pins other than scan-chain ones
        set sides [dict create all {} functional {}]
        set pins {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                set box [[$iterm getInst] getBBox]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend pins [list [microns $y] [[$iterm getMTerm] getName]]
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend pins [list [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$bterm getName]]
        }
        foreach pin $pins {
            lassign $pin y name
            if {$y >= $band_top - 1.0} {
                set side north
            } elseif {$y <= $band_bottom + 1.0} {
                set side south
            } else {
                continue
            }
            dict lappend sides all $side
            if {![regexp {^(SCD|scan_in\[\d+\]|scan_out\[\d+\])$} $name]} {
                dict lappend sides functional $side
            }
        }
        if {[llength [lsort -unique [dict get $sides all]]] < 2} {
            continue
        }
        set source [source_of $net]
        if {$source eq "clk" || [$net getSigType] eq "CLOCK"} {
            set kind clock
        } elseif {$source eq $scan_enable} {
            set kind scan_enable
        } elseif {[string match *reset_pipe* $source]} {
            set kind reset
        } elseif {[llength [lsort -unique [dict get $sides functional]]] < 2} {
            set kind scan_chain
        } else {
            set kind data
            set name [string map [list "\\" ""] $source]
            set path [split $name ./]
            if {[string match {head\[*} $name] || [string match {pair\[*} $name]} {
                set group [join [lrange $path 0 1] .]
            } elseif {[$block findBTerm $source] ne "NULL"} {
                regsub {_.*$} $source {} group
            } elseif {[llength $path] > 2} {
                set group [lindex $path 0]
            } else {
                set group (logic)
                if {[info exists ::env(CROSSING_DETAIL)]} {
                    puts "DETAIL [$net getName] from $source: $pins"
                }
            }
            dict incr data_sources $group
        }
        dict incr crossing $kind
    }
    set groups {}
    foreach group [lsort [dict keys $data_sources]] {
        lappend groups "$group [dict get $data_sources $group]"
    }
    puts "NOTE  crossings: [dict get $crossing data] data nets by source: [join $groups {, }]"
    set data_limit 96
    check band/crossings [expr {[dict get $crossing data] <= $data_limit}] \
        "[dict get $crossing data] data nets cross the lane band (at most $data_limit), besides\
        [dict get $crossing clock] clock, [dict get $crossing reset] reset, [dict get $crossing scan_enable] scan enable\
        and [dict get $crossing scan_chain] scan chain nets"
}

# Outline and channels of the top
if {$design eq "pic_top"} {
    set width [microns [expr {[$die xMax] - [$die xMin]}]]
    set height [microns [expr {[$die yMax] - [$die yMin]}]]
    set aspect [expr {$width / $height}]
    check outline/aspect [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
        "[format %.2f $width] x [format %.2f $height] um, aspect [format %.4f $aspect], target $aspect_range"
    set area [expr {$width * $height}]
    check outline/area [expr {$area < $die_area_limit}] \
        "[format %.3f [expr {$area / 1e6}]] mm2, under [format %.1f [expr {$die_area_limit / 1e6}]] mm2"
    set gaps {}
    set widest 0.0
    set overlap 0
    for {set i 1} {$i < [llength $lanes]} {incr i} {
        set west [[lindex $lanes [expr {$i - 1}] 1] getBBox]
        set east [[lindex $lanes $i 1] getBBox]
        set gap [microns [expr {[$east xMin] - [$west xMax]}]]
        lappend gaps [format %.2f $gap]
        set widest [expr {max($widest, $gap)}]
        if {$gap < 0} {
            set overlap 1
        }
    }
    check outline/channels [expr {[llength $gaps] == 3 && !$overlap && $widest <= $lane_channel_limit}] \
        "channels between lanes of $gaps um, at most $lane_channel_limit"
}

finish "Floorplan check of $design"
