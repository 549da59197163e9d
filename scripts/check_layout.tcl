# Last layout of the flow: legal placement and macros, supplies, routing, router DRC and slack

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
set def $::env(LAYOUT_DEF)
read_def $def

set check_group flow
source scripts/checks.tcl
puts "Layout check of $design on $def"

# Stage reached
set stage [file rootname [file tail $def]]
check reached [expr {$stage eq "final"}] "the newest layout of the flow is $stage"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set grid [expr {round(0.005 * $dbu)}]

# Placement
set unplaced 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        incr unplaced
    }
}
set legal [expr {![catch {check_placement} message]}]
check placement [expr {$unplaced == 0 && $legal}] "$unplaced unplaced instances, detailed placement [expr {$legal ? "legal" : "illegal: $message"}]"

# Macros: inside the die, on the manufacturing grid, apart from each other
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set faults {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "[$macro getName] outside the die"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "[$macro getName] off the grid"
    }
    if {[$macro getPlacementStatus] ni {FIXED FIRM LOCKED}} {
        lappend faults "[$macro getName] free to move"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set one [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$one xMax] > [$other xMin] && [$other xMax] > [$one xMin] && [$one yMax] > [$other yMin] && [$other yMax] > [$one yMin]} {
            lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
check macros [expr {[llength $faults] == 0}] "[llength $macros] macros, [llength $faults] faults [lrange $faults 0 4]"

# Supplies: every supply pin on a supply net of its kind
set loose {}
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check supply [expr {[llength $loose] == 0}] "[expr {$pins - [llength $loose]}] of $pins supply pins on their net [lrange $loose 0 4]"

foreach net [list $power_net $ground_net] {
    set whole [expr {![catch {check_power_grid -net $net} message]}]
    check grid/$net $whole [expr {$whole ? "in one piece" : "broken: $message"}]
}

# Routing: once any signal net is routed, every net with two pins or more must be
set routed 0
set unrouted {}
set nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    incr nets
    if {[$net getWire] ne "NULL"} {
        incr routed
    } else {
        lappend unrouted [$net getName]
    }
}
if {$routed} {
    check routing/nets [expr {[llength $unrouted] == 0}] "$routed of $nets nets routed [lrange $unrouted 0 4]"

    set report $::env(DRC_REPORT)
    set readable [file readable $report]
    set markers 0
    if {$readable} {
        set file [open $report]
        while {[gets $file line] >= 0} {
            if {[string match "*violation type*" $line]} {
                incr markers
            }
        }
        close $file
    }
    check routing/drc [expr {$readable && $markers == 0}] \
        [expr {$readable ? "$markers router violations in $report" : "no router report $report"}]
} else {
    puts "NOTE  routing: no signal net is routed yet, so routing and the router's violations are not judged"
}

# Slack from the flow's timing reports of this layout
set reports [lsort [glob -nocomplain {*}$::env(TIMING_REPORTS)]]
check slack/reports [expr {[llength $reports] > 0}] "[llength $reports] timing reports of the layout"
foreach report $reports {
    set file [open $report]
    set worst Inf
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    close $file
    set name [file rootname [file tail $report]]
    regsub {^(final|[0-9]+_[a-z]+)_} $name {} name
    check slack/$name [expr {$worst ne "Inf" && $worst >= 0}] \
        [expr {$worst eq "Inf" ? "no path in $report" : "worst slack $worst ns in $report"}]
}

finish "Layout check of $design"
