# Pins copied from a frozen layout's DEF: each signal pin of the level takes the frozen layer, shape and place, so a
# layout laid out again keeps its predecessor's pins and their order

proc copy_frozen_pins {def} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set file [open $def]
    set text [read $file]
    close $file
    if {![regexp {\nPINS [0-9]+ ;\n(.*?)\nEND PINS} $text -> pins]} {
        error "$def has no PINS section"
    }
    set copied 0
    foreach entry [split [string map [list "\n" " "] $pins] ";"] {
        if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $entry -> name] || [string match "*+ SPECIAL*" $entry]} {
            continue
        }
        if {![regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)\s+\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N\s*$} \
                $entry -> layer x0 y0 x1 y1 status x y]} {
            error "pin $name of $def has no single placed shape"
        }
        set bterm [$block findBTerm [string map {"\\" ""} $name]]
        if {$bterm eq "NULL"} {
            error "pin $name of $def is not a port of [$block getName]"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
        incr copied
    }
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
            error "port [$bterm getName] has no pin in $def"
        }
    }
    return $copied
}
