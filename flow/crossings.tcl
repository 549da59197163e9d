# Wiring that one level's extraction cannot pair with the other's: at the top, its wires in and beside the lane band
# and the supply straps over the lanes, and in the lane, the wires of its port nets. The flat timing check bounds the
# coupling between them.

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $build/final.odb

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set table_file build/flat/crossings_$design.txt
file mkdir [file dirname $table_file]
set table [open $table_file w]

proc microns {box} {
    global micron
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {$value / $micron}]}
}

proc overlaps {box region} {
    lassign $box x0 y0 x1 y1
    lassign $region rx0 ry0 rx1 ry1
    expr {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0}
}

# Each wire segment of a net that meets the region, by routing level
proc write_wires {net regions} {
    global table
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set box [microns $shape]
        foreach region $regions {
            if {[overlaps $box $region]} {
                puts $table [list wire [$net getName] [[$shape getTechLayer] getRoutingLevel] {*}$box]
                break
            }
        }
    }
    odb::delete_dbWireShapeItr $shapes
    odb::delete_dbShape $shape
}

if {$design eq "pic_lane"} {
    # Port nets of the lane, in its own coordinates
    puts $table [list die {*}[microns [$block getDieArea]]]
    puts $table [list top_level [[[ord::get_db_tech] findLayer $lane_top_layer] getRoutingLevel]]
    set everywhere [list [microns [$block getDieArea]]]
    foreach port [$block getBTerms] {
        set net [$port getNet]
        puts $table [list port [$port getName] [$net getName]]
        write_wires $net $everywhere
    }
} else {
    # The lanes, and the band that they fill
    set lanes {}
    foreach instance [$block getInsts] {
        if {[string match $lane_instances [$instance getName]]} {
            set box [microns [$instance getBBox]]
            puts $table [list lane [$instance getName] [$instance getOrient] {*}$box]
            lappend lanes $box
        }
    }
    set band_south [tcl::mathfunc::min {*}[lmap box $lanes {lindex $box 1}]]
    set band_north [tcl::mathfunc::max {*}[lmap box $lanes {lindex $box 3}]]

    # Wires within reach of a lane: the rules give no coupling past 20 um on any layer
    set reach 20.0
    set regions [lmap box $lanes {
        lassign $box x0 y0 x1 y1
        list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]
    }]

    # A net crosses the band when it has pins both north and south of it
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set north 0
        set south 0
        foreach pin [$net getITerms] {
            lassign [$pin getAvgXY] found x y
            if {!$found} {
                lassign [[$pin getInst] getLocation] x y
            }
            set y [expr {$y / $micron}]
            set north [expr {$north || $y > $band_north}]
            set south [expr {$south || $y < $band_south}]
        }
        foreach pin [$net getBTerms] {
            set y [expr {[[$pin getBBox] yCenter] / $micron}]
            set north [expr {$north || $y > $band_north}]
            set south [expr {$south || $y < $band_south}]
        }
        puts $table [list net [$net getName] [expr {$north && $south}] [$net getSigType]]
        write_wires $net $regions
    }

    # Supply straps over and beside the lanes
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set rect [microns $box]
                foreach region $regions {
                    if {[overlaps $rect $region]} {
                        puts $table [list strap [$net getName] [[$box getTechLayer] getRoutingLevel] {*}$rect]
                        break
                    }
                }
            }
        }
    }
}
close $table
