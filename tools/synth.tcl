# Synthesis of one level with gatesyn

source flow/settings.tcl
set netlist $::env(NETLIST)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Libraries: the slow corner first, since the first file sets the units, and the macros last
read_liberty -dont_use $dont_use $cell_libs/sky130_fd_sc_hd__$slow_corner.lib
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $tech_lef
read_lef $cell_lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# Registers stay as written, with their own polarity, so that sign-off can pair them with the RTL
set_design_rules -same_polarity -keep_cells
set_register_policy keep
set_keep_registers
set_tie_cells -high [list $tie_cell HI] -low [list $tie_cell LO]

# Sources
set options [list -top $design]
foreach module $::env(BLACKBOXES) {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(RTL)
link_design

# Kit cells that the RTL places (clock gates, SRAM pin drivers) are kept as they are
set placed [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*"]
if {[llength $placed]} {
    set_dont_touch $placed
}

read_sdc -read_dir /opt/signoff constraints/$design.func.sdc
synthesize -stages $build/synth_stages
write_netlist $netlist

# Reports
report_results
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_check_types > $reports/synth_limits.txt
