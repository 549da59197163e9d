# Parasitics of the top with every lane's routing in place, by the kit's rules of one corner

source flow/settings.tcl
set corner $::env(CORNER)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def build/flat/extracted.def
extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
set spef build/flat/extracted_$corner.spef
write_spef $spef.flat

# The lanes' cells and nets carry their lane's name and an underscore; the name map gives them the lane's hierarchy
# instead, so that the file annotates the netlist that flat timing reads
set file [open $spef.flat]
set text [read $file]
close $file
set start [string first "\n*NAME_MAP" $text]
set end [string first "\n*D_NET" $text $start]
set names [string range $text $start $end]
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] eq "pic_lane"} {
        set lane [$instance getName]
        set names [regsub -all -line "^(\\*\\d+ )${lane}_" $names "\\1$lane/"]
    }
}
set file [open $spef w]
puts -nonewline $file [string range $text 0 $start-1]$names[string range $text $end+1 end]
close $file
file delete $spef.flat
