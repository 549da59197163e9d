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
proc check_annotation {report} {
    global failures
    report_parasitic_annotation -report_unannotated > $report
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![string match " *" $line]} {
            continue
        }
        set pin [get_pins -quiet [string trim $line]]
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $pin] == 1 && [llength $net] == 1 && [llength [get_pins -of_objects $net]] > 1} {
            lappend failures "[string trim $line] has loads but no parasitics in [file tail $report]"
        }
    }
    close $file
}
set failures {}
check_annotation $reports/annotation.txt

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
# Coupling between the levels, which the stitched parasitics leave out. Each level was extracted alone, so the top's
# wires in and beside the lane band see none of the lane's wires, and the lane's port nets see none of the top's wires
# over them. We bound it from this corner's extraction rules: each such wire is taken as coupled, over its whole length
# there, to a neighbour that switches the other way (twice the coupling capacitance), or to a supply strap (once). The
# bound goes onto the late parasitics alone, so that setup sees it on data and launch clocks and hold on capture clocks.
# Then we measure it on one extraction of the top with all four lanes' routing in place, and time the design on that
# extraction, and on it with each top net's coupling to the lanes counted twice on the late side. Only that last step
# is held to positive slack, because the bound assumes a full layer of switching wires wherever a lane lies.

# Coupling tables by routing level: lateral coupling by spacing, and the capacitance of an isolated wire to a whole
# layer above or below
set rules_file [open [dict get $extraction_rules $corner]]
set lateral_tables {}
set plane {}
set table ""
foreach line [split [read $rules_file] \n] {
    if {[regexp {^Metal (\d+) (OVER|UNDER) (\d+)( UNDER \d+)?$} $line -> level kind other overunder]} {
        set table [list $level $kind $other $overunder]
        dict lappend lateral_tables $level $table
        continue
    }
    if {[string match Metal* $line] || [string match END* $line]} {
        set table ""
        continue
    }
    if {$table ne "" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
        lassign $line distance coupling fringe
        dict lappend rows $table [list $distance $coupling]
        lassign $table level kind other overunder
        if {$other > 0 && $overunder eq ""} {
            set key [list $level $other]
            if {![dict exists $plane $key] || [dict get $plane $key] < $fringe} {
                dict set plane $key $fringe
            }
        }
    }
}
close $rules_file

# Lateral coupling per micron at one spacing, the largest over the level's tables, and the spacing past which the
# rules give none
proc lateral {level distance} {
    global lateral_tables rows
    set worst 0.0
    foreach table [dict get $lateral_tables $level] {
        set previous {}
        foreach row [dict get $rows $table] {
            lassign $row at value
            if {$distance <= $at} {
                if {![llength $previous]} {
                    set found $value
                } else {
                    lassign $previous before before_value
                    set found [expr {$before_value + ($value - $before_value) * ($distance - $before) \
                        / ($at - $before)}]
                }
                set worst [expr {max($worst, $found)}]
                break
            }
            set previous $row
        }
    }
    return $worst
}
proc reach {level} {
    global lateral_tables rows
    set farthest 0.0
    foreach table [dict get $lateral_tables $level] {
        set farthest [expr {max($farthest, [lindex [dict get $rows $table] end 0])}]
    }
    return $farthest
}
proc to_plane {level other} {
    global plane
    if {[dict exists $plane [list $level $other]]} {
        return [dict get $plane [list $level $other]]
    }
    return 0.0
}

# Wiring of both levels, from their databases
set top_nets {}
set top_wires {}
set straps {}
set lane_boxes {}
set file [open build/flat/crossings_pic_top.txt]
foreach line [split [read $file] \n] {
    switch -- [lindex $line 0] {
        lane {
            lassign $line - name orientation x0 y0 x1 y1
            if {$orientation ne "R0"} {
                error "$name is placed $orientation; only unrotated lanes are handled"
            }
            dict set lane_boxes $name [list $x0 $y0 $x1 $y1]
        }
        net { dict set top_nets [lindex $line 1] [lrange $line 2 3] }
        wire { lappend top_wires [lrange $line 1 end] }
        strap { lappend straps [lrange $line 1 end] }
    }
}
close $file
set port_wires {}
set file [open build/flat/crossings_pic_lane.txt]
foreach line [split [read $file] \n] {
    switch -- [lindex $line 0] {
        top_level { set lane_top_level [lindex $line 1] }
        port {
            dict set port_wires [lindex $line 2] {}
            dict set port_of [lindex $line 2] [lindex $line 1]
        }
        wire { dict lappend port_wires [lindex $line 1] [lrange $line 2 end] }
    }
}
close $file
if {[lsort [dict keys $lane_boxes]] ne [lsort $lanes]} {
    error "the lanes of the top's database ([dict keys $lane_boxes]) are not those of its netlist ($lanes)"
}

proc add {name key capacitance length} {
    upvar #0 $name table
    foreach {field value} [list capacitance $capacitance length $length] {
        if {![dict exists $table $key $field]} {
            dict set table $key $field 0.0
        }
        dict set table $key $field [expr {[dict get $table $key $field] + $value}]
    }
}

# Top wires: over a lane, coupled to the lane's layer below, and in a corridor to the lane's wires along both of its
# edges; beside a lane, to the lane's wires along its edge
set top_added {}
foreach wire $top_wires {
    lassign $wire net level x0 y0 x1 y1
    set upright [expr {$y1 - $y0 >= $x1 - $x0}]
    dict for {lane box} $lane_boxes {
        lassign $box lx0 ly0 lx1 ly1
        set inside_x [expr {min($x1, $lx1) - max($x0, $lx0)}]
        set inside_y [expr {min($y1, $ly1) - max($y0, $ly0)}]
        if {$inside_x > 0 && $inside_y > 0} {
            set inside [expr {$upright ? $inside_y : $inside_x}]
            set per_micron [to_plane $level [expr {$level - 1}]]
            if {$level == $lane_top_level && $upright} {
                set centre [expr {($x0 + $x1) / 2 - $lx0}]
                set edges {0 0}
                foreach {west east} [lane_corridors [expr {$lx1 - $lx0}]] {
                    if {$centre >= $west && $centre <= $east} {
                        set edges [list [expr {max(0, $x0 - $lx0 - $west)}] [expr {max(0, $lx0 + $east - $x1)}]]
                    }
                }
                foreach edge $edges {
                    set per_micron [expr {$per_micron + [lateral $level $edge]}]
                }
            }
            add top_added $net [expr {2 * $per_micron * $inside}] $inside
        } elseif {$level <= $lane_top_level} {
            if {$upright && $inside_y > 0} {
                set beside $inside_y
                set spacing [expr {$x1 <= $lx0 ? $lx0 - $x1 : $x0 - $lx1}]
            } elseif {!$upright && $inside_x > 0} {
                set beside $inside_x
                set spacing [expr {$y1 <= $ly0 ? $ly0 - $y1 : $y0 - $ly1}]
            } else {
                continue
            }
            if {$spacing < [reach $level]} {
                add top_added $net [expr {2 * [lateral $level $spacing] * $beside}] $beside
            }
        }
    }
}

# Lane port nets in each placement: under a top wire or strap, coupled to it over the wire's width and the reach of
# the lane layer's coupling on either side; beside a top wire on the same layer, by their spacing. The top's shapes
# are sorted into columns of the lane first.
set column 20.0
set port_added {}
foreach lane $lanes {
    lassign [dict get $lane_boxes $lane] lx0 ly0 lx1 ly1
    set margin [reach $lane_top_level]
    set columns {}
    set index 0
    foreach {kind shapes} [list wire $top_wires strap $straps] {
        foreach shape $shapes {
            lassign $shape net level x0 y0 x1 y1
            if {$x1 + $margin < $lx0 || $x0 - $margin > $lx1 || $y1 + $margin < $ly0 || $y0 - $margin > $ly1} {
                continue
            }
            set aggressors($index) [list $kind $level $x0 $y0 $x1 $y1]
            for {set bin [expr {int(floor(($x0 - $margin - $lx0) / $column))}]} \
                {$bin <= int(floor(($x1 + $margin - $lx0) / $column))} {incr bin} {
                dict lappend columns $bin $index
            }
            incr index
        }
    }
    dict for {net wires} $port_wires {
        foreach wire $wires {
            lassign $wire level x0 y0 x1 y1
            set x0 [expr {$x0 + $lx0}]
            set x1 [expr {$x1 + $lx0}]
            set y0 [expr {$y0 + $ly0}]
            set y1 [expr {$y1 + $ly0}]
            set upright [expr {$y1 - $y0 >= $x1 - $x0}]
            set near [reach $level]
            set candidates {}
            for {set bin [expr {int(floor(($x0 - $lx0) / $column))}]} {$bin <= int(floor(($x1 - $lx0) / $column))} \
                {incr bin} {
                if {[dict exists $columns $bin]} {
                    lappend candidates {*}[dict get $columns $bin]
                }
            }
            foreach candidate [lsort -integer -unique $candidates] {
                lassign $aggressors($candidate) kind other ax0 ay0 ax1 ay1
                set factor [expr {$kind eq "strap" ? 1 : 2}]
                if {$other > $level} {
                    set over_x [expr {min($x1, $ax1 + $near) - max($x0, $ax0 - $near)}]
                    set over_y [expr {min($y1, $ay1 + $near) - max($y0, $ay0 - $near)}]
                    if {$over_x > 0 && $over_y > 0} {
                        set length [expr {$upright ? $over_y : $over_x}]
                        add port_added [list $lane $net] [expr {$factor * [to_plane $level $other] * $length}] $length
                    }
                } elseif {$other == $level && ($ay1 - $ay0 >= $ax1 - $ax0) == $upright} {
                    if {$upright} {
                        set length [expr {min($y1, $ay1) - max($y0, $ay0)}]
                        set spacing [expr {max($ax0 - $x1, $x0 - $ax1)}]
                    } else {
                        set length [expr {min($x1, $ax1) - max($x0, $ax0)}]
                        set spacing [expr {max($ay0 - $y1, $y0 - $ay1)}]
                    }
                    if {$length > 0 && $spacing >= 0 && $spacing < $near} {
                        add port_added [list $lane $net] [expr {$factor * [lateral $level $spacing] * $length}] $length
                    }
                }
            }
        }
    }
    array unset aggressors
}

# Parasitics with the bound: each net's extracted section, with the added capacitance shared among its loads, read
# over the late parasitics of that net alone
proc spef_names {text} {
    set start [string first "\n*NAME_MAP" $text]
    set end [string first "\n*D_NET" $text $start]
    set names {}
    foreach line [split [string range $text $start+10 $end] \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] == 2 && [regexp {^\*\d+$} [lindex $words 0]]} {
            dict set names {*}$words
        }
    }
    list [string range $text 0 $start] $names
}

proc spef_sections {text} {
    set starts {}
    foreach {whole key} [regexp -all -indices -inline -line {^\*D_NET (\S+) } $text] {
        dict set starts [string range $text {*}$key] [lindex $whole 0]
    }
    return $starts
}

proc bounded_spef {source nets target} {
    set file [open $source]
    set text [read $file]
    close $file
    lassign [spef_names $text] header names
    set starts [spef_sections $text]
    set index {}
    dict for {key name} $names {
        dict set index [string map {\\ ""} $name] $key
    }
    set output [open $target w]
    puts -nonewline $output $header
    set missing {}
    dict for {net capacitance} $nets {
        set plain [string map {\\ ""} $net]
        if {![dict exists $index $plain]} {
            lappend missing $net
            continue
        }
        set key [dict get $index $plain]
        if {![dict exists $starts $key]} {
            lappend missing $net
            continue
        }
        set start [expr {[dict get $starts $key] - 1}]
        set end [string first "\n*END" $text $start]
        set lines {}
        foreach line [split [string range $text $start+1 $end] \n] {
            set words {}
            foreach word [regexp -all -inline {\S+} $line] {
                if {[regexp {^(\*\d+)(:.*)?$} $word -> reference pin] && [dict exists $names $reference]} {
                    set word [dict get $names $reference]$pin
                }
                lappend words $word
            }
            lappend lines $words
        }
        set loads {}
        set caps 0
        set last_cap 0
        set section ""
        for {set i 0} {$i < [llength $lines]} {incr i} {
            set words [lindex $lines $i]
            switch -- [lindex $words 0] {
                *CONN - *RES { set section [lindex $words 0] }
                *CAP { set section *CAP }
                *I { if {[lindex $words 2] eq "I"} { lappend loads [lindex $words 1] } }
                *P { if {[lindex $words 2] eq "O"} { lappend loads [lindex $words 1] } }
                default {
                    if {$section eq "*CAP" && [llength $words] >= 3} {
                        incr caps
                        set last_cap $i
                    }
                }
            }
        }
        if {![llength $loads]} {
            lappend missing $net
            continue
        }
        set share [expr {$capacitance / [llength $loads]}]
        set extra {}
        foreach load $loads {
            lappend extra [list [incr caps] $load [format %.6g $share]]
        }
        set first [lindex $lines 0]
        lset first 2 [format %.6g [expr {[lindex $first 2] + $capacitance}]]
        lset lines 0 $first
        set lines [linsert $lines [expr {$last_cap + 1}] {*}$extra]
        puts $output "\n[join [lmap words $lines {join $words " "}] \n]\n*END"
    }
    close $output
    return $missing
}

# Nets as the timer knows them, by name without escapes
set timer_nets {}
foreach net [get_nets *] {
    dict set timer_nets [string map {\\ ""} [get_full_name $net]] $net
}
proc net_slack {pins side} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {[known $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}
set coupled {crossing {} beside {} ports {}}
dict for {net figures} $top_added {
    set plain [string map {\\ ""} $net]
    if {![dict exists $timer_nets $plain]} {
        lappend failures "coupling bound: top net $net is not in the netlist"
        continue
    }
    set group [expr {[lindex [dict get $top_nets $net] 0] ? "crossing" : "beside"}]
    dict set coupled $group $net [dict merge $figures [dict create pins [get_pins -quiet -of_objects \
        [dict get $timer_nets $plain]]]]
}
dict for {key figures} $port_added {
    lassign $key lane net
    dict set coupled ports "$lane/[dict get $port_of $net]" [dict merge $figures \
        [dict create pins [get_pins $lane/[dict get $port_of $net]]]]
}
# The bound is read in two steps, first on the nets that cross the band and the lane's port nets, then on the rest of
# the top's nets in and beside the band
proc slacks_now {step} {
    global coupled sides
    foreach group [dict keys $coupled] {
        dict for {net entry} [dict get $coupled $group] {
            foreach side $sides {
                dict set coupled $group $net $step $side [net_slack [dict get $entry pins] $side]
            }
        }
    }
    set worst {}
    foreach side $sides {
        dict set worst $side [worst_slack -$side]
    }
    return $worst
}
set design_worst [dict create before [slacks_now before]]

set missing {}
foreach {step groups} {crossing {crossing ports} all {beside}} {
    set top_bounded {}
    foreach group $groups {
        dict for {net entry} [dict get $coupled $group] {
            if {$group ne "ports"} {
                dict set top_bounded $net [dict get $entry capacitance]
            }
        }
    }
    if {[dict size $top_bounded]} {
        set bounded $reports/coupling_${step}_pic_top.spef
        lappend missing {*}[bounded_spef $top_build/final_$corner.spef $top_bounded $bounded]
        read_spef -max $bounded
    }
    if {"ports" in $groups} {
        foreach lane $lanes {
            set lane_bounded {}
            dict for {key figures} $port_added {
                if {[lindex $key 0] eq $lane} {
                    dict set lane_bounded [lindex $key 1] [dict get $figures capacitance]
                }
            }
            lappend missing {*}[bounded_spef $lane_build/final_$corner.spef $lane_bounded $reports/coupling_$lane.spef]
            read_spef -max -path $lane $reports/coupling_$lane.spef
        }
    }
    dict set design_worst $step [slacks_now $step]
}
foreach net $missing {
    lappend failures "coupling bound: no extracted section or load for $net"
}

# The same with one extraction of the top and all four lanes' routing, which holds the coupling itself
read_spef build/flat/extracted_$corner.spef
check_annotation $reports/annotation_extracted.txt
dict set design_worst extracted [slacks_now extracted]
foreach side $sides {
    set worst [dict get $design_worst extracted $side]
    if {[known $worst] && $worst < 0} {
        lappend failures [format "one extraction of both levels: %s WNS %.3f ns" [dict get $side_name $side] $worst]
    }
}

# Coupling capacitance of each top net to the lanes' nets in the one extraction
proc lane_coupling {source nets} {
    global lanes
    set file [open $source]
    set text [read $file]
    close $file
    lassign [spef_names $text] header names
    set starts [spef_sections $text]
    set index {}
    set lane_keys {}
    dict for {key name} $names {
        dict set index [string map {\\ ""} $name] $key
        if {[regexp {^([^/]+)/} $name -> owner] && $owner in $lanes} {
            dict set lane_keys $key 1
        }
    }
    set sums {}
    foreach net $nets {
        set plain [string map {\\ ""} $net]
        if {![dict exists $index $plain] || ![dict exists $starts [dict get $index $plain]]} {
            continue
        }
        set key [dict get $index $plain]
        set start [dict get $starts $key]
        set own {}
        set sum 0.0
        set section ""
        foreach line [split [string range $text $start [string first "\n*END" $text $start]] \n] {
            set words [regexp -all -inline {\S+} $line]
            switch -- [lindex $words 0] {
                *CONN - *CAP - *RES { set section [lindex $words 0] }
                *I - *P { dict set own [lindex $words 1] 1 }
                default {
                    if {$section ne "*CAP" || [llength $words] != 4} {
                        continue
                    }
                    lassign $words - first second value
                    set other [expr {[dict exists $own $first] || [string match $key:* $first] ? $second : $first}]
                    if {[dict exists $lane_keys [lindex [split $other :] 0]]} {
                        set sum [expr {$sum + $value}]
                    }
                }
            }
        }
        dict set sums $net $sum
    }
    return $sums
}

# Capacitance that the one extraction adds to each top net over the stitched files. A net on a lane pin is one net
# there, so the lane's part of it, from the lane's file, comes off.
proc spef_totals {source} {
    set file [open $source]
    set text [read $file]
    close $file
    lassign [spef_names $text] header names
    set totals {}
    foreach {- key total} [regexp -all -inline -line {^\*D_NET (\S+) (\S+)$} $text] {
        if {[dict exists $names $key]} {
            set key [dict get $names $key]
        }
        dict set totals [string map {\\ ""} $key] $total
    }
    return $totals
}
set stitched_totals [spef_totals $top_build/final_$corner.spef]
set lane_totals [spef_totals $lane_build/final_$corner.spef]
set extracted_totals [spef_totals build/flat/extracted_$corner.spef]
set net_of_port {}
dict for {net port} $port_of {
    dict set net_of_port [string map {\\ ""} $port] [string map {\\ ""} $net]
}
foreach group {crossing beside} {
    dict for {net entry} [dict get $coupled $group] {
        set plain [string map {\\ ""} $net]
        if {![dict exists $extracted_totals $plain] || ![dict exists $stitched_totals $plain]} {
            lappend failures "one extraction of both levels: no section for $net"
            continue
        }
        set measured [expr {[dict get $extracted_totals $plain] - [dict get $stitched_totals $plain]}]
        foreach pin [dict get $entry pins] {
            if {[regexp {^([^/]+)/(.+)$} [get_full_name $pin] -> lane port] && $lane in $lanes} {
                set port [string map {\\ ""} $port]
                if {[dict exists $net_of_port $port] && [dict exists $lane_totals [dict get $net_of_port $port]]} {
                    set measured [expr {$measured - [dict get $lane_totals [dict get $net_of_port $port]]}]
                }
            }
        }
        dict set coupled $group $net measured $measured
    }
}

# The one extraction once more on the late side, with each top net's coupling to the lanes counted again, which is
# the measured coupling at a Miller factor of 2. The extraction lumps small coupling capacitances to ground, so the
# larger of the explicit coupling and the net's whole gain over the stitched files is taken. The early side goes back
# to the stitched files, which have none of it, as a neighbour that switches the same way would leave it.
set measured_nets [concat [dict keys [dict get $coupled crossing]] [dict keys [dict get $coupled beside]]]
set lane_couplings [lane_coupling build/flat/extracted_$corner.spef $measured_nets]
set doubled {}
foreach group {crossing beside} {
    dict for {net entry} [dict get $coupled $group] {
        set coupling [expr {[dict exists $lane_couplings $net] ? [dict get $lane_couplings $net] : 0.0}]
        if {[dict exists $entry measured]} {
            set coupling [expr {max($coupling, [dict get $entry measured])}]
        }
        if {$coupling > 0} {
            dict set doubled $net $coupling
        }
    }
}
read_spef $top_build/final_$corner.spef
foreach lane $lanes {
    read_spef -path $lane $lane_build/final_$corner.spef
}
read_spef -max build/flat/extracted_$corner.spef
foreach net [bounded_spef build/flat/extracted_$corner.spef $doubled $reports/coupling_measured.spef] {
    lappend failures "one extraction of both levels: no section or load for $net"
}
read_spef -max $reports/coupling_measured.spef
dict set design_worst doubled [slacks_now doubled]
foreach group {crossing beside} {
    dict for {net entry} [dict get $coupled $group] {
        if {[dict exists $lane_couplings $net]} {
            dict set coupled $group $net coupling [dict get $lane_couplings $net]
        }
    }
}

# Report, by group of nets: the capacitance that the bound adds, what the one extraction adds and how much of it
# couples to the lanes, and the worst slack through the nets at each step
set group_name {crossing "top, crossing the band" ports "lane ports, 4 placements" beside "top, in or beside the band"}
set steps {before crossing all extracted doubled}
set details [open $reports/coupling.txt w]
puts $details "Coupling bound from [dict get $extraction_rules $corner] (twice the coupling to the other level's\
    wires, once to its straps, on the late side), and the capacitance change and the coupling to the lanes in one\
    extraction of both levels. Slack on the stitched parasitics, with the bound on the crossing and port nets, with\
    it on every net, on the one extraction, and on it with the coupling to the lanes counted twice on the late side."
set line [format "%-40s %-8s %9s %9s %9s %9s" Net Group "Length um" "Bound fF" "Extra fF" "Coupl. fF"]
foreach side $sides {
    foreach step $steps {
        append line [format " %14s" "[dict get $side_name $side] $step"]
    }
}
puts $details $line
lappend summary "" "Coupling between the levels that the stitched parasitics leave out: bounded from the extraction\
    rules (twice the full coupling to a wire of the other level, once to a strap, on the late side), and measured by\
    one extraction of the top with all four lanes' routing (the change in each top net's capacitance, and its coupling\
    to the lanes' nets). Worst slack through each group of nets on the stitched parasitics, with the bound on the\
    crossing and port nets, with it on every net, on the one extraction, and on the one extraction with the coupling\
    to the lanes counted twice on the late side."
set line [format "%-28s %5s %10s %9s %9s %9s %9s" "Nets" Count "Length mm" "Bound pF" "Worst fF" "Extra pF" \
    "Coupl. pF"]
foreach side $sides {
    append line [format " %37s" "[dict get $side_name $side] (ns)"]
}
lappend summary $line
foreach group {crossing ports beside} {
    set entries [dict get $coupled $group]
    set length 0.0
    set total 0.0
    set largest 0.0
    set extra 0.0
    set lane_coupling_total 0.0
    set worst {}
    dict for {net entry} $entries {
        set capacitance [dict get $entry capacitance]
        set length [expr {$length + [dict get $entry length]}]
        set total [expr {$total + $capacitance}]
        set largest [expr {max($largest, $capacitance)}]
        set measured "-"
        set coupling "-"
        if {[dict exists $entry measured]} {
            set extra [expr {$extra + [dict get $entry measured]}]
            set measured [format %.2f [expr {[dict get $entry measured] * 1000}]]
        }
        if {[dict exists $entry coupling]} {
            set lane_coupling_total [expr {$lane_coupling_total + [dict get $entry coupling]}]
            set coupling [format %.2f [expr {[dict get $entry coupling] * 1000}]]
        }
        set line [format "%-40s %-8s %9.1f %9.2f %9s %9s" $net $group [dict get $entry length] \
            [expr {$capacitance * 1000}] $measured $coupling]
        foreach side $sides {
            foreach step $steps {
                set slack [dict get $entry $step $side]
                if {![dict exists $worst $side $step] || $slack < [dict get $worst $side $step]} {
                    dict set worst $side $step $slack
                }
                append line [format " %14s" [number $slack]]
            }
        }
        puts $details $line
    }
    set line [format "%-28s %5d %10.2f %9.3f %9.1f %9s %9s" [dict get $group_name $group] [dict size $entries] \
        [expr {$length / 1000}] $total [expr {$largest * 1000}] \
        [expr {$group eq "ports" ? "-" : [format %.3f $extra]}] \
        [expr {$group eq "ports" ? "-" : [format %.3f $lane_coupling_total]}]]
    foreach side $sides {
        append line " [join [lmap step $steps {format %7s [number [dict get $worst $side $step]]}] ""]"
    }
    lappend summary $line
}
set line [format "%-74s" "Whole design"]
foreach side $sides {
    append line " [join [lmap step $steps {format %7s [number [dict get $design_worst $step $side]]}] ""]"
}
lappend summary $line
close $details

# With the measured coupling at a Miller factor of 2 no slack may go negative, unless the open items list the miss
source scripts/checks.tcl
foreach side $sides {
    set worst [dict get $design_worst doubled $side]
    set key flat/pic_top/coupling_${mode}_${corner}_[dict get $side_name $side]
    set miss [expr {[known $worst] && $worst < 0}]
    if {$miss && [dict exists $pending $key]} {
        lappend summary [format "Open: measured coupling %s %.3f ns, listed as %s" [dict get $side_name $side] $worst \
            $key]
    } elseif {$miss} {
        lappend failures [format "measured coupling: %s WNS %.3f ns" [dict get $side_name $side] $worst]
    } elseif {[dict exists $pending $key]} {
        lappend failures "measured coupling: [dict get $side_name $side] holds, so the pending row $key must go"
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
