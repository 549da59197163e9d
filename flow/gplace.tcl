# Global placement, scan chains stitched by location, and design repair

source flow/settings.tcl
source flow/read_views.tcl
read_db $build/3_scan.odb
read_sdc constraints/$design.func.sdc

free_scan_enable

set_routing_layers -signal met1-$top_layer
global_placement -density $place_density -timing_driven

# Each cell of the top on its side of the lane band
source flow/channel_sides.tcl

# Spare cells, from release 2.0: placed among the registers once each cell is on its side of the lane band, then
# legalized and locked. Put in only at detailed placement, they pushed cells at the edges of the band across it.
if {$spare_cells} {
    source flow/spare_cells.tcl
    set_placement_padding -masters $tie_cell -left 1 -right 1
    place_spare_cells
    detailed_placement
    puts "Spare cells locked: [lock_spare_cells]"
}

# SRAM pin drivers beside their pins, before repair sees the nets into them
source flow/sram_drivers.tcl
puts "SRAM pin drivers placed: [place_sram_drivers]"

# Chains by location. Scan pins on the north or south edge (the lane) cut the flops into as many columns as there are
# chains, pins on the west edge (the top) into stripes. Each group is taken out along one half and back along the
# other in bands four rows or 11 um wide, so that its chain starts and ends at the edge that holds the scan pins, and
# the groups go to the chains in the order of their pins along that edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {4 * $row_height * $dbu}]
set flops {}
foreach inst [$block getInsts] {
    if {[string match ${scan_master}_* [[$inst getMaster] getName]] && ![string match ${spare_prefix}_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set count [llength $flops]
if {$count > $chains * $chain_limit} {
    error "$count flops need more than $chains chains of $chain_limit"
}

proc snake {members rising} {
    global band across along
    set rows {}
    foreach member $members {
        dict lappend rows [expr {int([lindex $member $along] / $band)}] $member
    }
    set ordered {}
    set keys [lsort -integer [dict keys $rows]]
    if {!$rising} {
        set keys [lreverse $keys]
    }
    set forward 1
    foreach key $keys {
        set row [lsort -integer -index $across [dict get $rows $key]]
        if {!$forward} {
            set row [lreverse $row]
        }
        lappend ordered {*}$row
        set forward [expr {!$forward}]
    }
    return $ordered
}

proc port_net {port} {
    global block
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[regsub -all {[^A-Za-z0-9_]} $port _]scan"]
        $bterm connect $net
    }
    return $net
}

proc output_net {iterm} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[regsub -all {[^A-Za-z0-9_]} [[$iterm getInst] getName] _]_scan"]
        $iterm connect $net
    }
    return $net
}

# A cell whose outputs drive nothing goes, and so do the cells before it that served only it (the RTL's tie-offs)
proc sweep {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
        return
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return
        }
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
        sweep $input
    }
}

proc drive_port {port net} {
    global block
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old eq $net} {
        return
    }
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL"} {
        sweep $old
    }
}

# A flop whose data comes straight from a port is the first stage behind that pin, which a chain must not end on
proc fed_by_port {inst} {
    set net [[$inst findITerm D] getNet]
    expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

set die [$block getDieArea]
set pins {}
set across 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set index [expr {$chain_first + $chain}]
    set box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
    if {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]} {
        set across 1
    }
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $index]
}
set along [expr {1 - $across}]
set pins [lsort -integer -index $across $pins]

# At the top the lane band parts the flops into channel N and channel S. Each side gets its share of the chains, so
# that no chain crosses the band: a stripe that straddled it took the chain across in every column.
set middle {}
foreach inst [$block getInsts] {
    if {[string match $lane_instances [$inst getName]]} {
        set box [$inst getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set flops [lsort -integer -index $across $flops]
set sides [list $flops]
set shares [list $chains]
if {$middle ne ""} {
    set south {}
    set north {}
    foreach flop $flops {
        if {[lindex $flop 1] < $middle} {
            lappend south $flop
        } else {
            lappend north $flop
        }
    }
    set south_chains [expr {max(1, min($chains - 1, round(double($chains) * [llength $south] / $count)))}]
    set sides [list $south $north]
    set shares [list $south_chains [expr {$chains - $south_chains}]]
}
set groups {}
foreach side $sides share $shares {
    set size [llength $side]
    for {set part 0} {$part < $share} {incr part} {
        lappend groups [lrange $side [expr {$part * $size / $share}] [expr {($part + 1) * $size / $share - 1}]]
    }
}

set longest 0
for {set group 0} {$group < $chains} {incr group} {
    set members [lindex $groups $group]
    if {[llength $members] > $chain_limit} {
        error "chain $group would hold [llength $members] flops, over $chain_limit"
    }
    set half [expr {[llength $members] / 2}]
    set ordered [concat [snake [lrange $members 0 [expr {$half - 1}]] 1] [snake [lrange $members $half end] 0]]
    set order [lmap member $ordered {lindex $member 2}]
    set end [llength $order]
    while {$end > 1 && [fed_by_port [lindex $order [expr {$end - 1}]]]} {
        incr end -1
    }
    if {$end < [llength $order]} {
        set order [concat [lrange $order 0 [expr {$end - 2}]] [lrange $order $end end] [lindex $order [expr {$end - 1}]]]
    }
    set index [lindex $pins $group 2]
    set from [port_net "scan_in\[$index\]"]
    foreach flop $order {
        [$flop findITerm SCD] connect $from
        set from [output_net [$flop findITerm Q]]
    }
    drive_port "scan_out\[$index\]" $from
    set longest [expr {max($longest, [llength $order])}]
}
puts "Scan chains: $count flops in $chains chains, the longest $longest"

# The lanes' chains run from the top's scan inputs through each lane to its scan outputs
set lanes {}
foreach inst [$block getInsts] {
    if {[string match $lane_instances [$inst getName]]} {
        lappend lanes [list [$inst getName] $inst]
    }
}
foreach entry [lsort -dictionary -index 0 $lanes] {
    set lane [lindex $entry 1]
    regexp {(\d+)$} [$lane getName] -> head
    for {set chain 0} {$chain < $lane_chains} {incr chain} {
        set index [expr {$lane_chains * $head + $chain}]
        set input [$lane findITerm "scan_in\[$chain\]"]
        set old [$input getNet]
        $input disconnect
        $input connect [port_net "scan_in\[$index\]"]
        if {$old ne "NULL"} {
            sweep $old
        }
        drive_port "scan_out\[$index\]" [output_net [$lane findITerm "scan_out\[$chain\]"]]
    }
}

# A buffer at every port, which sign-off asks of each port that switches, then the design rules
buffer_ports
estimate_parasitics -placement
repair_design

write_db $build/4_gplace.odb
