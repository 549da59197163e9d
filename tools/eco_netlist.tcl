# laypnr: the functional change of an ECO, found by update_netlist on a copy of the frozen database. The
# connections are written before and after it, and flow/eco_connections.py keeps of the difference only what the
# function needs: update_netlist also takes the scan flops back to plain ones and drops the scan enable's tree.
# Nothing is written back to the database.

source flow/settings.tcl
source flow/read_views.tcl
read_db $::env(FROZEN_DATABASE)
set block [ord::get_db_block]

# One line for each instance: name, cell, then pin and net pairs, and one for each port: PORT, name, net
proc write_connections {path} {
    global block
    set file [open $path w]
    foreach inst [$block getInsts] {
        set fields [list [$inst getName] [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend fields [[$iterm getMTerm] getName] [$net getName]
            }
        }
        puts $file [join $fields "\t"]
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            puts $file [join [list PORT [$bterm getName] [$net getName]] "\t"]
        }
    }
    close $file
}

write_connections $::env(ECO_BEFORE)
update_netlist $::env(NEW_NETLIST)
write_connections $::env(ECO_AFTER)
