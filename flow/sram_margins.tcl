# SRAM margins of the final layout in one mode at one corner: for each macro and pin group the worst slack, which is
# the delay that the macro's clock to output (read data) or its check (inputs) may gain before a path reaches zero

source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set session_corners [list $corner]
source flow/read_views.tcl
read_db $build/final.odb
read_spef $build/final_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc

# Setup at the slow corner and hold at the others, unless CHECK names one
set check [expr {$corner eq $slow_corner ? "setup" : "hold"}]
if {[info exists ::env(CHECK)]} {
    set check $::env(CHECK)
}
set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]

# Pin groups
set pin_groups {
    "read data"           {dout0* dout1*}
    "address and enables" {addr0* addr1* csb0 csb1 web0}
    "write data and mask" {din0* wmask0*}
}

# A net driven by a tie cell, or by a buffer or inverter from one, such as the mask drivers of the one-word macros
proc tied {net} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        return 0
    }
    set cell [get_cells -of_objects $driver]
    if {[string match *conb* [get_property $cell ref_name]]} {
        return 1
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] == 1 && [regexp {__(inv|buf)_} [get_property $cell ref_name]]} {
        return [tied [get_nets -of_objects $inputs]]
    }
    return 0
}

set reports $build/reports
file mkdir $reports
set file [open $reports/sram_margins_${mode}_${corner}[expr {[info exists ::env(CHECK)] ? "_$check" : ""}].txt w]
set header [format "%-42s %-20s %6s %10s %12s" macro pins $check "slack ns" "output ns"]
puts $header
puts $file $header
set worst 1e30
set unread 0
set idle 0
set reach_all [expr {$check eq "setup" ? 1e30 : -1e30}]
set macros {}
foreach cell [get_cells -hier -filter "ref_name =~ sky130_sram*"] {
    lappend macros [list [get_full_name $cell] $cell]
}
foreach entry [lsort -index 0 $macros] {
    lassign $entry macro cell
    set pins {}
    foreach pin [get_pins -of_objects $cell] {
        dict set pins [get_property $pin lib_pin_name] $pin
    }
    foreach {group patterns} $pin_groups {
        set least 1e30
        set timed 0
        set reach [expr {$check eq "setup" ? 1e30 : -1e30}]
        dict for {name pin} $pins {
            set wanted 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set wanted 1
                }
            }
            if {!$wanted} {
                continue
            }

            # Pins tied to a constant or read by nothing carry no path
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] < 2} {
                incr idle
                continue
            }
            if {[tied $net]} {
                incr idle
                continue
            }
            set slack [get_property $pin $property]
            if {$slack eq "" || abs($slack) > 1e20} {
                incr unread
                puts "no $check path: $macro/$name"
                continue
            }
            incr timed
            if {$slack < $least} {
                set least $slack
            }

            # Read data: the clock to output that the pin's paths allow, from the falling edge at the macro
            if {$group eq "read data"} {
                set clock_pin [dict get $pins clk[string index $name 4]]
                if {$check eq "setup"} {
                    set output [expr {[get_property $pin arrival_max] - [get_property $clock_pin arrival_max_fall]}]
                    set reach [expr {min($reach, $output + $slack)}]
                } else {
                    set output [expr {[get_property $pin arrival_min] - [get_property $clock_pin arrival_min_fall]}]
                    set reach [expr {max($reach, $output - $slack)}]
                }
            }
        }
        if {$timed == 0} {
            set line [format "%-42s %-20s %6s %10s" $macro $group $check "no path"]
            incr unread
        } else {
            set allowed ""
            if {$group eq "read data"} {
                set allowed [format "%.3f" $reach]
                set reach_all [expr {$check eq "setup" ? min($reach_all, $reach) : max($reach_all, $reach)}]
            }
            set line [format "%-42s %-20s %6s %10.3f %12s" $macro $group $check $least $allowed]
            if {$least < $worst} {
                set worst $least
            }
        }
        puts $line
        puts $file $line
    }
}

# Output ns: at ss the longest clock to read data that every path still captures, at ff the shortest that every
# path still holds
set summary [format "SRAM margins %s %s: worst %s slack %.3f ns, clock to read data %s %.3f ns, %d pins tied or\
    unread, %d pins or groups without a path" $mode $corner $check $worst \
    [expr {$check eq "setup" ? "at most" : "at least"}] $reach_all $idle $unread]
puts $summary
puts $file $summary
close $file
if {$unread > 0} {
    exit 1
}
