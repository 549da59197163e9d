# Results of the project's own checks, against the open items of signoff/pending
#
# A row whose key has no colon belongs to these checks, as CHECK/LEVEL/ITEM, a level of release 2.0 as LEVEL_v2 and a
# configuration named by CHECK_RELEASE as LEVEL_NAME (pic_top_dump for release 2.1's top). A
# listed miss is open and fails nothing, and a listed item that passes fails, so that a mended miss leaves the list.

set passed 0
set open 0
set failed 0

set pending [dict create]
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set key [lindex [split $line] 0]
        if {[string first : $key] < 0} {
            dict set pending $key [string trim [string range $line [string length $key] end]]
        }
    }
    close $file
}

proc check {name ok detail} {
    global passed open failed pending check_group design
    if {[info exists ::env(CHECK_RELEASE)]} {
        set key $check_group/${design}_$::env(CHECK_RELEASE)/$name
    } else {
        set key $check_group/$design[expr {[info exists ::env(LAYOUT_RELEASE)] && $::env(LAYOUT_RELEASE) >= 2 ? "_v2" : ""}]/$name
    }
    set listed [dict exists $pending $key]
    if {$ok && $listed} {
        incr failed
        puts "FAIL  $name: $detail; nothing fails under the pending row $key, so it must go"
    } elseif {$ok} {
        incr passed
        puts "PASS  $name: $detail"
    } elseif {$listed} {
        incr open
        puts "OPEN  $name: $detail ([dict get $pending $key])"
    } else {
        incr failed
        puts "FAIL  $name: $detail"
    }
}

proc finish {title} {
    global passed open failed
    puts "$title: $passed checks passed, $open open, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}
