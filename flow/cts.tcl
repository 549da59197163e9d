# Clock tree, and timing repair against the latencies that it gives

source flow/settings.tcl
source flow/read_views.tcl
read_db $build/5_dplace.odb
read_sdc constraints/$design.func.sdc
free_scan_enable

set_placement_padding -masters $tie_cell -left 1 -right 1
source flow/clock_tree.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_nets {}
set clock_rooted [expr {$clock_trunk || $clock_region_count > 1}]
if {$clock_trunk} {
    source flow/clock_trunk.tcl
} elseif {$clock_rooted} {
    source flow/clock_regions.tcl
}

estimate_parasitics -placement
if {$clock_cluster_diameter ne ""} {
    lappend clock_tree_options -sink_clustering_max_diameter $clock_cluster_diameter
}
if {![llength $clock_nets]} {
    set clock_nets [list {}]
}

foreach nets $clock_nets {
    set options $clock_tree_options
    if {[llength $nets]} {
        lappend options -clk_nets $nets
    }
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -distance_between_buffers $clock_buffer_distance \
        {*}$options
    report_cts
    if {$clock_rooted && $nets eq $gated} {
        estimate_parasitics -placement
        puts "Clock trunk: [move_gated_roots $gated $clock_slew_aim] buffers moved beside their clock gates"
    }
}

if {$clock_trunk} {
    puts "Clock trunk: [place_macro_leaves] buffers moved beside their SRAM clock pins"
}

# Inner nets of the tree came out near 0.27 ns at the slow corner after extraction, so their drivers are upsized
# against an aim below the limit
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set resized [sharpen_clock_tree $clock_slew_aim]
    puts "Clock tree round $round: $resized drivers upsized"
    if {!$resized} {
        break
    }
}
if {$clock_split} {
    estimate_parasitics -placement
    puts "Clock tree: [split_clock_nets $clock_slew_aim] nets split"
}
if {$clock_rooted} {
    puts "Clock trunk: [balance_roots $roots $lane_taps] delay stages at the roots and lane taps"
}
if {$clock_trunk} {
    puts "Clock trunk: [balance_sram_reads] changes at the SRAM read clocks"
}

# Release 2.4: the top's tree is balanced to release 2.0's lane, whose registers the clock reached 0.25 ns later at ss
# and 0.09 ns later at ff than this lane's tree alone. A buffer at the clock pin brings the lane back to that
# arrival, or its outputs change before the top's relay registers hold them.
if {$release >= 2.4 && $design eq "pic_lane"} {
    insert_buffer -buffer_cell $clock_root -net [get_nets -of_objects [get_ports clk]] -buffer_name clock_pin_delay \
        -net_name clock_pin_delay_net
}
detailed_placement

# SRAM write clocks reach round the macro to its far edge, and their wires' resistance alone slowed the edge past the
# limit, so those nets are routed at twice the width and spacing. At the top, so are the trunk and the long tree
# nets, such as those behind a clock gate whose registers lie far apart along a channel. Release 2.0 leaves the SRAM
# nets at the default rule: wide, they were routed down to the pins from met5, and one via4 there holds ten times an
# SRAM clock pin's gate area against the rule's 6.
set wide {}
foreach entry [clock_tree_pins] {
    lassign $entry kind pin
    if {$kind eq "sram" && $release < 2} {
        lappend wide [get_full_name [get_nets -of_objects $pin]]
    }
}
if {$clock_rooted} {
    lappend wide {*}[lmap net $trunk_nets {$net getName}]
    foreach entry [clock_tree_pins] {
        lassign $entry kind pin
        if {$kind eq "output" && [long_net [sta::sta_to_db_net [get_nets -of_objects $pin]] $clock_wide_length]} {
            lappend wide [get_full_name [get_nets -of_objects $pin]]
        }
    }
    set wide [lsort -unique $wide]
}
if {[llength $wide]} {
    create_ndr -name clock_wide -width *2 -spacing *2
    foreach net $wide {
        assign_ndr -ndr clock_wide -net $net
    }
}

# Spare flops are sinks of the tree, so they are held only once it stands
if {$spare_cells} {
    source flow/spare_cells.tcl
    puts "Spare flops held: [keep_spare_flops]"
}

# The port budgets count from the tree's mean arrival once it stands, so the constraints are read again
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
free_scan_enable
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $build/6_cts.odb
write_def $build/6_cts.def

# Timing with the tree and placement parasitics, in function mode
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
puts "Clock tree timing: setup WNS [format %.3f [worst_slack -max]] ns TNS [format %.3f [total_negative_slack -max]] ns\
    at $slow_corner, hold WNS [format %.3f [worst_slack -min]] ns"
report_clock_skew
report_clock_latency
report_checks -path_delay max -scenes $slow_corner -group_path_count 10 -format full_clock_expanded \
    > $reports/6_cts_setup.txt
report_checks -path_delay min -scenes $fast_corner -group_path_count 10 -format full_clock_expanded > $reports/6_cts_hold.txt
report_design_area
