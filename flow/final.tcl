# Fill, final checks, the final database and netlist, and the extracted parasitics of each corner

source flow/settings.tcl
source flow/read_views.tcl
read_db $build/8_droute.odb

filler_placement $fill_cells
global_connect
check_placement -verbose
set reports $build/reports
file mkdir $reports
check_antennas -report_file $reports/9_final_antennas.txt

# The database and DEF go out before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Parasitics of each corner, by the kit's rules
foreach {corner rules} $extraction_rules {
    extract_parasitics -ext_model_file $rules
    write_spef $build/final_$corner.spef
}
