# Flat timing of the top with its four lanes, on the extracted parasitics of both levels, in one mode at one corner

source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set top_build build/pic_top
set lane_build build/pic_lane
set reports build/flat/${mode}_$corner
file mkdir $reports

# Cells and SRAMs by their Liberty, the lane by its routed netlist. No LEF is read, so the design is linked for timing
# alone, and the lane's module is defined once for its four instances.
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty $top_build/macros/${master}_TT_1p8V_25C.lib
}
read_verilog $lane_build/final.v
read_verilog $top_build/final.v
link_design -hier pic_top

# Parasitics: the top's, then the lane's once for each placement
read_spef $top_build/final_$corner.spef
set lanes [lsort -dictionary [lmap cell [get_cells $lane_instances] {get_full_name $cell}]]
foreach lane $lanes {
    read_spef -path $lane $lane_build/final_$corner.spef
}

# A driver without parasitics is one that neither file covers. Only drivers that nothing loads may stay so (unused SRAM
# outputs, antenna cells); any other would be timed without its wire.
report_parasitic_annotation -report_unannotated > $reports/annotation.txt
set failures {}
set file [open $reports/annotation.txt]
foreach line [split [read $file] \n] {
    if {![string match " *" $line]} {
        continue
    }
    set pin [get_pins -quiet [string trim $line]]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $pin] == 1 && [llength $net] == 1 && [llength [get_pins -of_objects $net]] > 1} {
        lappend failures "[string trim $line] has loads but no parasitics"
    }
}
close $file

# The top's port budgets count from the mean clock arrival of its own registers, as in its sign-off, where the lanes
# are macros. Flat, the lanes hold two registers for every one of the top's and would pull that mean about 0.09 ns
# early, so their registers are hidden from the SDC's query while it is read.
rename all_registers all_registers_flat
proc all_registers {args} {
    global lane_instances
    set found {}
    foreach pin [all_registers_flat {*}$args] {
        if {![string match $lane_instances/* [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    return $found
}
set ::clock_tree_built 1
read_sdc constraints/pic_top.$mode.sdc
rename all_registers {}
rename all_registers_flat all_registers
set_propagated_clock [all_clocks]

# Setup is judged at the slow corner, hold at both
if {$corner eq $slow_corner} {
    set sides {max min}
} else {
    set sides {min}
}
set side_name {max setup min hold}

# Whole design
set line "Flat timing $mode $corner:"
foreach side $sides {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    append line [format "%s %s WNS %.3f ns TNS %.3f ns" [expr {$side eq [lindex $sides 0] ? "" : ","}] \
        [dict get $side_name $side] $worst $total]
    if {$worst < 0} {
        lappend failures "[dict get $side_name $side] WNS [format %.3f $worst] ns"
    }
    report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -fields {net cap slew} \
        > $reports/[dict get $side_name $side].txt
}
set summary [list $line]

# Mean clock arrival of the top's registers and of each lane's, midway between early and late
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
    expr {$sum / [llength $pins]}
}
set registers [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks clk]]
set top_registers {}
foreach pin $registers {
    set name [get_full_name $pin]
    if {[regexp {^([^/]+)/} $name -> owner] && $owner in $lanes} {
        dict lappend lane_registers $owner $pin
    } else {
        lappend top_registers $pin
    }
}
set means {}
foreach lane $lanes {
    dict set means $lane [mean_arrival [dict get $lane_registers $lane]]
}
lappend summary [format "Mean clock arrival: top registers %.3f ns, lanes %s ns" [mean_arrival $top_registers] \
    [join [lmap lane $lanes {format %.3f [dict get $means $lane]}] " "]]

# Port budgets of the lane in this mode, read from its SDC by a scratch interpreter that records the delays and the
# clock's uncertainty, and ignores every other command. LANE_SDC can name another file, to try budgets before the
# lane's SDC takes them.
set budget_sdc constraints/pic_lane.$mode.sdc
if {[info exists ::env(LANE_SDC)]} {
    set budget_sdc $::env(LANE_SDC)
}
set reader [interp create]
$reader eval {
    set delays {}
    set uncertainty {setup 0.0 hold 0.0}
    rename source tcl_source
    proc source {file} {
        if {![string match */signoff/sdc.tcl $file]} {
            uplevel #0 [list tcl_source $file]
        }
    }
    proc unknown {args} {
        return ""
    }
    proc at_mean_arrival {clock} {
        list -clock $clock
    }
    proc all_inputs {args} {
        list input *
    }
    proc all_outputs {args} {
        list output *
    }
    proc get_ports {args} {
        list any [lindex $args end]
    }
    proc set_clock_uncertainty {args} {
        global uncertainty
        set value [lindex $args end-1]
        foreach side {setup hold} {
            if {"-$side" in $args || ("-setup" ni $args && "-hold" ni $args)} {
                dict set uncertainty $side $value
            }
        }
    }
    proc record {direction arguments} {
        global delays
        set sides {}
        set values {}
        for {set i 0} {$i < [llength $arguments]} {incr i} {
            set word [lindex $arguments $i]
            switch -- $word {
                -max - -min { lappend sides [string range $word 1 end] }
                -clock - -reference_pin { incr i }
                default {
                    if {![string match -* $word]} {
                        lappend values $word
                    }
                }
            }
        }
        if {![llength $sides]} {
            set sides {max min}
        }
        lassign $values delay ports
        foreach side $sides {
            lappend delays [list $direction $side $delay $ports]
        }
    }
    proc set_input_delay {args} {
        record input $args
    }
    proc set_output_delay {args} {
        record output $args
    }
}
$reader eval [list source $budget_sdc]
set delays [$reader eval {set delays}]
set uncertainty [$reader eval {set uncertainty}]
interp delete $reader

# The budget of one port on one side: the last delay that names it, as in the SDC
proc budget {port direction side} {
    global delays
    set found ""
    foreach entry $delays {
        lassign $entry entry_direction entry_side delay ports
        lassign $ports kind patterns
        if {$entry_direction ne $direction || $entry_side ne $side || $kind ni [list any $direction]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set found $delay
            }
        }
    }
    return $found
}

proc known {value} {
    expr {[string is double -strict $value] && abs($value) < 1e9}
}

proc number {value} {
    if {[known $value]} {
        return [format %.3f $value]
    }
    return "-"
}

# What each lane port sees in the flat design, as a delay outside the lane from the lane's mean clock arrival. An
# input is taken at the lane's first cell on its net, the input buffer at the pin. An output is taken at the lane's
# driving cell, from the required time of the branch that leaves the lane (its arrival plus the slack of the paths
# through the port), so that loads inside the lane don't count.
set period [get_property [get_clocks clk] period]
set details [open $reports/budgets.txt w]
puts $details [format "%-24s %-5s %10s %10s %10s %10s" Port Dir "Late seen" Budget "Early seen" Budget]
set seen {}
set crossing {}
foreach lane $lanes {
    set mean [dict get $means $lane]
    set inputs {}
    set outputs {}
    foreach pin [get_pins $lane/*] {
        set port [get_name $pin]
        if {$port eq "clk"} {
            continue
        }
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
        set inside [get_pins -of_objects [get_nets $lane/$port]]
        set late -1e30
        set early 1e30
        if {$direction eq "input"} {
            foreach load $inside {
                if {[get_property $load direction] ne "input"} {
                    continue
                }
                foreach edge {rise fall} {
                    set arrival [get_property $load arrival_max_$edge]
                    if {[known $arrival]} {
                        set late [expr {max($late, $arrival - $mean)}]
                    }
                    set arrival [get_property $load arrival_min_$edge]
                    if {[known $arrival]} {
                        set early [expr {min($early, $arrival - $mean)}]
                    }
                }
            }
        } else {
            foreach driver $inside {
                if {[get_property $driver direction] ne "output"} {
                    continue
                }
                foreach edge {rise fall} {
                    set arrival [get_property $driver arrival_max_$edge]
                    set slack [get_property $pin slack_max_$edge]
                    if {[known $arrival] && [known $slack]} {
                        set required [expr {$arrival + $slack}]
                        set late [expr {max($late, $period + $mean - [dict get $uncertainty setup] - $required)}]
                    }
                    set arrival [get_property $driver arrival_min_$edge]
                    set slack [get_property $pin slack_min_$edge]
                    if {[known $arrival] && [known $slack]} {
                        set required [expr {$arrival - $slack}]
                        set early [expr {min($early, $mean + [dict get $uncertainty hold] - $required)}]
                    }
                }
            }
        }
        set group $port
        regexp {^(win|ref|cfg|rec|scan)_} $port -> group
        set key [list $group $direction]
        set late_budget [budget $port $direction max]
        set early_budget [budget $port $direction min]
        puts $details [format "%-24s %-5s %10s %10s %10s %10s" $lane/$port $direction [number $late] $late_budget \
            [number $early] $early_budget]
        foreach side {max min} value [list $late $early] budget_value [list $late_budget $early_budget] {
            if {![dict exists $seen $key $side budget]} {
                dict set seen $key $side budget $budget_value
            } elseif {[dict get $seen $key $side budget] ne $budget_value} {
                dict set seen $key $side budget mixed
            }
            if {![dict exists $seen $key $side $lane]} {
                dict set seen $key $side $lane $value
            }
            set worst [dict get $seen $key $side $lane]
            dict set seen $key $side $lane [expr {$side eq "max" ? max($worst, $value) : min($worst, $value)}]
            if {$side ni $sides || ![known $value] || ![known $budget_value]} {
                continue
            }
            if {($side eq "max" && $value > $budget_value) || ($side eq "min" && $value < $budget_value)} {
                lappend failures [format "%s %s %s %.3f ns against %s ns" $lane/$port [dict get $side_name $side] \
                    $direction $value $budget_value]
            }
        }
    }

    # Worst paths into the lane and out of it
    foreach side $sides {
        foreach way {into out} pins [list $inputs $outputs] {
            set worst 1e30
            foreach pin $pins {
                set slack [get_property $pin slack_$side]
                if {[known $slack]} {
                    set worst [expr {min($worst, $slack)}]
                }
            }
            dict set crossing $lane $way $side $worst
            if {[known $worst] && $worst < 0} {
                lappend failures [format "%s %s %s slack %.3f ns" $lane $way [dict get $side_name $side] $worst]
            }
            report_checks -path_delay $side -through $pins -group_path_count 5 -format full_clock_expanded \
                -fields {net cap slew} > $reports/${lane}_${way}_[dict get $side_name $side].txt
        }
    }
}
close $details

# Summary
set head [format "%-10s" Placement]
foreach side $sides {
    append head [format "%12s%12s" "into [dict get $side_name $side]" "out [dict get $side_name $side]"]
}
lappend summary "" "Worst slack across the lane boundary (ns)" $head
foreach lane $lanes {
    set row [format "%-10s" $lane]
    foreach side $sides {
        append row [format "%12s%12s" [number [dict get $crossing $lane into $side]] \
            [number [dict get $crossing $lane out $side]]]
    }
    lappend summary $row
}
lappend summary "" "Lane ports against the budgets of $budget_sdc (ns outside the lane from its mean clock arrival;\
    late at most the budget, early at least)"
set groups {}
foreach group {win ref cfg rst_n rec scan} {
    foreach direction {input output} {
        if {[dict exists $seen [list $group $direction]]} {
            lappend groups [list $group $direction]
        }
    }
}
foreach side $sides {
    set label [expr {$side eq "max" ? "late" : "early"}]
    lappend summary [format "%-16s%8s%s" "Ports, $label" Budget [join [lmap lane $lanes {format %10s $lane}] ""]]
    foreach key $groups {
        lassign $key group direction
        set row [format "%-16s%8s" "$group $direction" [dict get $seen $key $side budget]]
        foreach lane $lanes {
            append row [format %10s [number [dict get $seen $key $side $lane]]]
        }
        lappend summary $row
    }
}
if {[llength $failures]} {
    lappend summary "Flat timing $mode $corner: FAIL, [llength $failures] violations" {*}[lrange $failures 0 19]
} else {
    lappend summary "Flat timing $mode $corner: PASS"
}
set file [open $reports/summary.txt w]
puts $file [join $summary \n]
close $file
set file [open $reports/status.txt w]
puts $file [lindex $summary [expr {[llength $failures] ? "end-[llength [lrange $failures 0 19]]" : "end"}]]
close $file
puts [join $summary \n]
if {[llength $failures]} {
    exit 1
}
