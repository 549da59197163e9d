# Detailed routing

source flow/settings.tcl
source flow/read_views.tcl
read_db $build/7_groute.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
free_scan_enable

set reports $build/reports
file mkdir $reports
detailed_route -bottom_routing_layer met1 -top_routing_layer $top_layer -output_drc $reports/8_droute_drc.rpt \
    -verbose 1

# Long met5 nets into the SRAMs' inputs, whose gate area is the least, can keep an antenna fault through the
# router's own cure; those get diodes and are routed again
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer met1 -top_routing_layer $top_layer -output_drc $reports/8_droute_drc.rpt \
        -verbose 1
}

write_db $build/8_droute.odb
write_def $build/8_droute.def
check_antennas -report_file $reports/8_droute_antennas.txt
