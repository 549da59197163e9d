# Global routing, timing repair on its parasitics, and antenna repair

source flow/settings.tcl
source flow/read_views.tcl
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
free_scan_enable

set_routing_layers -signal met1-$top_layer -clock $clock_bottom_layer-$clock_top_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set reports $build/reports
file mkdir $reports
global_route -congestion_report_file $reports/7_groute_congestion.rpt -verbose

# Clock nets that detour round macros and through the lane band are sharpened on the routes that they took
source flow/clock_tree.tcl
estimate_parasitics -global_routing
puts "Clock tree: [sharpen_clock_tree $clock_route_slew_aim] drivers upsized on global routes"

# Repair
set_placement_padding -masters $tie_cell -left 1 -right 1
estimate_parasitics -global_routing
repair_design {*}$repair_design_options
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin

# Hold repair leaves some paths from input ports under the margin (the lane's scan inputs, whose first flops sit on
# late gated branches, kept 15 ps at ff in sign-off). Each such endpoint gets a small buffer of its own, since a
# delay cell would take the 1.6 ns that the scan inputs' function-mode budget leaves.
set mended 0
foreach path [find_timing_paths -from [all_inputs] -path_delay min -scenes $fast_corner -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $path endpoint]

    # Release 2.0: a scan input whose first flop sits early in the tree has little setup to spare in function mode,
    # and one such buffer took it 0.11 ns short at ss. It keeps the hold that it has, if that is not negative.
    if {$release >= 2 && [get_property $path slack] >= 0} {
        set setup [lindex [find_timing_paths -to $pin -path_delay max -scenes $slow_corner] 0]
        if {[llength $setup] && [get_property $setup slack] < $setup_margin + 0.2} {
            continue
        }
    }
    incr mended
    insert_buffer -buffer_cell $hold_delay_cell -load_pins [list $pin] -buffer_name port_hold_$mended \
        -net_name port_hold_net_$mended
}
puts "Port hold: $mended endpoints given a delay cell"

# At the top, hold buffers came to drive long nets into SRAM data pins (one at 1.51 ns of slew against 1.5 in
# sign-off), so the design rules are repaired again behind them
if {$repair_after_hold} {
    repair_design {*}$repair_design_options
}
global_route -start_incremental

source flow/sram_drivers.tcl
puts "SRAM pin drivers: [tie_sram_drivers] tie cells of their own"

# A diode beside each input pin of a lane. The lane's abstract carries no gate area, so antenna repair here can't
# see the gates behind those pins, and sign-off, which reads the layout flat, found one input whose met3 inside
# the lane held 1,536 times its gate's area once joined to the top's wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach inst [$block getInsts] {
    if {![string match $lane_instances [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [$iterm getAvgXY] -> x y
        set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + $dbu : [$box yMin] - $dbu - [$diode_master getHeight]}]
        set diode [odb::dbInst_create $block $diode_master "lane_input_diode_$diodes"]
        [$diode findITerm DIODE] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
    }
}

# Release 2.0: a diode beside each SRAM clock pin too. The clock tree's leaf nets reach those pins on met5 through
# via4, which left two read clocks at 10.7 times the pin's gate area on via4 against 6, and antenna repair routed
# them again without a cure.
if {$release >= 2} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} {
            continue
        }
        foreach pin {clk0 clk1} {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] -> x y
            set diode [odb::dbInst_create $block $diode_master "sram_clock_diode_$diodes"]
            [$diode findITerm DIODE] connect $net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            incr diodes
        }
    }
}
if {$diodes} {
    global_connect
    puts "Lane input and SRAM clock diodes: $diodes"
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_groute_congestion_repair.rpt

# Antennas
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $reports/7_groute_antennas.txt

write_db $build/7_groute.odb
write_def $build/7_groute.def

# Timing on global-route parasitics, in function mode
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -global_routing
puts "Global route timing: setup WNS [format %.3f [worst_slack -max]] ns TNS [format %.3f [total_negative_slack -max]] ns\
    at $slow_corner, hold WNS [format %.3f [worst_slack -min]] ns"
report_checks -path_delay max -scenes $slow_corner -group_path_count 10 -format full_clock_expanded \
    > $reports/7_groute_setup.txt
report_checks -path_delay min -scenes $fast_corner -group_path_count 10 > $reports/7_groute_hold.txt
report_design_area
