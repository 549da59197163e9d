# Netlist of a layout, or of synthesis, for the equivalence check, without scan outputs or cells that have no logic

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
if {[info exists ::env(LAYOUT_DEF)]} {
    read_def $::env(LAYOUT_DEF)
} else {
    read_verilog $::env(SOURCE_NETLIST)
    link_design $design
}

# The scan outputs are wired only in the layout, so the RTL can't be compared on them
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match scan_out* $name]} {
        set net [$bterm getNet]
        odb::dbBTerm_destroy $bterm
        if {$net ne "NULL"} {
            $net rename "[regsub -all {[^A-Za-z0-9]+} $name _]end"
        }
        incr removed
    }
}
puts "Scan outputs removed: $removed"

# A spare flop that a metal-only change wired in keeps its spare's name in the layout. Here it takes the name that
# synthesis gives the register on its output net, so that the proof pairs it with the RTL's register.
set renamed 0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        set output [[$inst findITerm Q] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
            $inst rename "[$output getName]\$_SDFF_PP0_"
            incr renamed
        }
    }
}
puts "Spare flops named after their registers: $renamed"

# Taps, fill, decap and antenna diodes
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach cell [$lib getMasters] {
        if {[$cell getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match *__decap_* [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
set netlist $::env(NETLIST)
write_verilog -remove_cells $physical $netlist

# The writer still declares the removed bus, now with nothing on it
set file [open $netlist]
set text [read $file]
close $file
regsub {,\n\s*scan_out\);} $text {);} text
regsub {\n\s*scan_out,} $text {} text
regsub {\n\s*output (\[\d+:\d+\] )?scan_out;} $text {} text
set file [open $netlist w]
puts -nonewline $file $text
close $file
