# Routing of a metal-only change. Every net that the change left keeps its wires as special wiring, which the router
# neither moves nor rips up, so only the changed nets are routed, on the layers that the change may use. Their
# wiring, with that of the nets that it was free to move, goes out in a DEF of its own, which flow/eco_splice.py puts
# into the patched DEF.

source flow/settings.tcl
source flow/read_views.tcl
read_def $build/8_eco.def

set block [ord::get_db_block]
set reports $build/reports

# The changed nets are those left without wires. Around each of their cells lies a zone in which nets of the
# change's layers stay free, since the router needs room to reach the pins: in the spare groups the cells abut and
# their pins lie close, and with every neighbour held 12 violations were left there.
set zone_margin 5.0
set dbu [$block getDbUnitsPerMicron]
set margin [expr {int($zone_margin * $dbu)}]
set zones {}
set changed {}
set file [open $reports/eco_nets_changed.txt]
while {[gets $file name] >= 0} {
    lappend changed [$block findNet $name]
}
close $file
foreach net $changed {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend zones [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set all_zones [list [tcl::mathfunc::min {*}[lmap zone $zones {lindex $zone 0}]] \
    [tcl::mathfunc::min {*}[lmap zone $zones {lindex $zone 1}]] \
    [tcl::mathfunc::max {*}[lmap zone $zones {lindex $zone 2}]] \
    [tcl::mathfunc::max {*}[lmap zone $zones {lindex $zone 3}]]]
set eco_top_level [[[[ord::get_db] getTech] findLayer $eco_top_layer] getRoutingLevel]

proc in_zone {shape} {
    global zones all_zones
    lassign $all_zones x0 y0 x1 y1
    if {[$shape xMax] < $x0 || [$shape xMin] > $x1 || [$shape yMax] < $y0 || [$shape yMin] > $y1} {
        return 0
    }
    foreach zone $zones {
        lassign $zone x0 y0 x1 y1
        if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
            return 1
        }
    }
    return 0
}

# A net on the change's layers alone with a wire in a zone stays free, and the router may move it. Every other net is
# held: each wire shape becomes a box of special wiring on its layer, and each via a special via at its place.
set held {}
set released {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $changed} {
        continue
    }
    set wire [$net getWire]
    set top_level 0
    set zoned 0
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set level [[$via getTopLayer] getRoutingLevel]
        } else {
            set level [[$shape getTechLayer] getRoutingLevel]
        }
        set top_level [expr {max($top_level, $level)}]
        if {!$zoned && [in_zone $shape]} {
            set zoned 1
        }
    }
    if {$zoned && $top_level <= $eco_top_level} {
        lappend released [$net getName]
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
set listing [open $reports/eco_nets_released.txt w]
puts $listing [join $released \n]
close $listing
set open_nets {}
foreach net [$block getNets] {
    if {$net in $changed} {
        lappend open_nets [$net getName]
    }
}
puts "ECO route: [llength $held] nets held, [llength $released] free in the zones, [llength $open_nets] to route on\
    met1-$eco_top_layer"

# Global routing checks every macro pin against its top layer, so it keeps the level's layers and gives the ones
# above the change's no capacity
set_routing_layers -signal met1-$top_layer
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $eco_top_level} {
        set_global_routing_layer_adjustment [$layer getName] 1.0
    }
}
global_route -congestion_report_file $reports/eco_route_congestion.rpt
detailed_route -bottom_routing_layer met1 -top_routing_layer $eco_top_layer \
    -output_drc $reports/eco_droute_drc.rpt -bridge_antennas -verbose 1
if {[file size $reports/eco_droute_drc.rpt] > 0} {
    error "ECO route: violations are left, see $reports/eco_droute_drc.rpt"
}

# The held nets go back to their own wiring in the patched DEF, so here they lose the copy
foreach net $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $build/8_eco_routed.def
