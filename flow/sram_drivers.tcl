# Drivers of the SRAMs' address and mask pins, which the SRAM wrappers instantiate against each pin

# {pin driver} for every addr0, addr1 and wmask0 pin of every SRAM, as database objects, with the instance that drives
# the pin's net
proc sram_pin_drivers {} {
    global sram_masters
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]]} {
                continue
            }
            set driver NULL
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
            }
            lappend found [list $iterm $driver]
        }
    }
    return $found
}

# Each driver goes to the row beside its pin, just outside the macro's halo. A pin on an edge that faces the core's
# boundary has no row beyond it, so its driver goes to the nearer side of the macro, in the row at that edge.
proc place_sram_drivers {} {
    global macro_halo_x macro_halo_y row_height
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row [expr {round($row_height * $dbu)}]
    set halo_x [expr {round($macro_halo_x * $dbu)}]
    set halo_y [expr {round($macro_halo_y * $dbu)}]
    set moved 0
    foreach entry [sram_pin_drivers] {
        lassign $entry iterm driver
        set macro [[$iterm getInst] getBBox]
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set width [[$driver getMaster] getWidth]
        set edges [list \
            west [expr {$x - [$macro xMin]}] east [expr {[$macro xMax] - $x}] \
            south [expr {$y - [$macro yMin]}] north [expr {[$macro yMax] - $y}]]
        set edge [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
        if {$edge eq "south" && [$macro yMin] - $halo_y - $row < [$core yMin]} {
            set edge [expr {$x - [$macro xMin] < [$macro xMax] - $x ? "west" : "east"}]
            set y [expr {[$core yMin] + $row / 2}]
        } elseif {$edge eq "north" && [$macro yMax] + $halo_y + $row > [$core yMax]} {
            set edge [expr {$x - [$macro xMin] < [$macro xMax] - $x ? "west" : "east"}]
            set y [expr {[$core yMax] - $row / 2}]
        }
        switch $edge {
            west {
                set x [expr {[$macro xMin] - $halo_x - $width}]
            }
            east {
                set x [expr {[$macro xMax] + $halo_x}]
            }
            south {
                set x [expr {$x - $width / 2}]
                set y [expr {[$macro yMin] - $halo_y - $row / 2}]
            }
            north {
                set x [expr {$x - $width / 2}]
                set y [expr {[$macro yMax] + $halo_y + $row / 2}]
            }
        }
        set y [expr {[$core yMin] + $row * (($y - [$core yMin]) / $row)}]
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        incr moved
    }
    return $moved
}

# A driver whose input is constant (the mask of an SRAM that always writes whole words) gets a tie cell of its own
# beside it. Else one tie cell feeds the drivers of three SRAMs over 5 mm of wire, at 1.7 ns against the 1.5 ns slew
# limit, and repair can't buffer a net into cells that are held. Tie cells left without loads go. Returns the count.
proc tie_sram_drivers {} {
    global tie_cell
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $tie_cell]
    set sources {}
    set tied 0
    foreach entry [sram_pin_drivers] {
        set driver [lindex $entry 1]
        foreach input [$driver getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            set source ""
            foreach other [[$input getNet] getITerms] {
                if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $tie_cell} {
                    set source $other
                }
            }
            if {$source eq ""} {
                continue
            }
            lappend sources $source
            set name sram_driver_tie_$tied
            set tie [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm [[$source getMTerm] getName]] connect $net
            $driver setDoNotTouch 0
            $input disconnect
            $input connect $net
            $driver setDoNotTouch 1
            lassign [$driver getLocation] x y
            $tie setLocation [expr {$x - [$master getWidth]}] $y
            $tie setPlacementStatus PLACED
            incr tied
        }
    }
    foreach source [lsort -unique $sources] {
        set inst [$source getInst]
        set used 0
        foreach output [$inst getITerms] {
            set net [$output getNet]
            if {$net eq "NULL" || ![$output isOutputSignal]} {
                continue
            }
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                set used 1
            } else {
                odb::dbNet_destroy $net
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
    global_connect
    return $tied
}
