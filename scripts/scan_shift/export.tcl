# Scan chains of a placed level traced from its database, and its netlist for simulation

source flow/settings.tcl
set output $::env(SIMS_DIR)
read_db $::env(DATABASE)

set block [ord::get_db_block]

# Lengths of the lanes' chains, for the chains of the top that run through them
set lane_lengths {}
if {$design eq "pic_top"} {
    set table [open $output/pic_lane.chains]
    foreach line [split [read $table] \n] {
        if {[regexp {^(\d+)\s+(\d+)\s+(\d+)} $line -> chain length inversion]} {
            dict set lane_lengths $chain [list $length $inversion]
        }
    }
    close $table
}

proc driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return [list none {}]
}

proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# Each chain is followed from its scan output back to a scan input, through buffers, inverters and lanes
set flops_on_chains {}
set lines {}
set failures 0
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {![regexp {^scan_out\[(\d+)\]$} $bterm -> chain]} {
        continue
    }
    set net [[$block findBTerm $bterm] getNet]
    set length 0
    set inversion 0
    set start ""
    while {$start eq ""} {
        if {$net eq "NULL"} {
            set start open
            break
        }
        lassign [driver $net] kind object
        if {$kind eq "port"} {
            set start $object
            break
        }
        if {$kind eq "none"} {
            set start "undriven net [$net getName]"
            break
        }
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        set pin [[$object getMTerm] getName]
        if {[string match ${scan_master}_* $master] && $pin eq "Q"} {
            if {[dict exists $flops_on_chains [$inst getName]]} {
                set start "flop [$inst getName] twice"
                break
            }
            dict set flops_on_chains [$inst getName] $chain
            incr length
            set net [input_net $inst SCD]
        } elseif {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$} $master]} {
            set net [input_net $inst A]
        } elseif {[regexp {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
            set inversion [expr {!$inversion}]
            set net [input_net $inst A]
        } elseif {[string match $lane_instances [$inst getName]] && [regexp {^scan_out\[(\d+)\]$} $pin -> lane_chain]} {
            lassign [dict get $lane_lengths $lane_chain] lane_length lane_inversion
            incr length $lane_length
            set inversion [expr {$inversion ^ $lane_inversion}]
            set net [input_net $inst "scan_in\[$lane_chain\]"]
        } else {
            set start "$master [$inst getName] pin $pin"
            break
        }
    }
    if {$start ne "scan_in\[$chain\]"} {
        puts "Chain $chain: traced back to $start"
        incr failures
    } elseif {$length > $chain_limit} {
        puts "Chain $chain: $length flops, over $chain_limit"
        incr failures
    }
    lappend lines [format "%-5d %6d %9d" $chain $length $inversion]
}

# Every scan flop lies on exactly one chain. A spare that drives nothing is unused and apart; one that a metal-only
# change wired in counts as any other flop.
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

set flops 0
set loose {}
set spares 0
foreach inst [$block getInsts] {
    if {[unused_spare $inst]} {
        incr spares
        continue
    }
    if {[string match ${scan_master}_* [[$inst getMaster] getName]]} {
        incr flops
        if {![dict exists $flops_on_chains [$inst getName]]} {
            lappend loose [$inst getName]
        }
    }
}
if {[llength $loose] > 0} {
    puts "[llength $loose] flops lie on no chain, among them [join [lrange $loose 0 4] {, }]"
    incr failures
}

puts "Scan chains of $design: [llength $lines], $flops flops, $spares unused spare cells apart"
puts [join $lines \n]
if {$failures > 0} {
    error "$failures faults in the scan chains of $design"
}

# Nothing is written for a level whose chains are broken, so that no stale table can pass a later run
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} \
    $output/$design.v
set table [open $output/$design.chains w]
puts $table "# chain length inversion"
puts $table [join $lines \n]
close $table
