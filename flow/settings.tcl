# Layout settings of both levels, by stage

set design $::env(DESIGN)
set build build/$design

# Kit views, read at run time
set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_views $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# Corners
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95

# Cells kept out of synthesis and repair. Only sky130_fd_sc_hd__dfxtp stays among the registers, because every flop
# is swapped for sdfxtp after the floorplan; the clock gates come only from the wrapper.
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrb* sky130_fd_sc_hd__dfrt* sky130_fd_sc_hd__dfsb* sky130_fd_sc_hd__dfst*
    sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dl* sky130_fd_sc_hd__sdlclkp_*
}
set tie_cell sky130_fd_sc_hd__conb_1

# Floorplan
set site unithd
set site_width 0.46
set row_height 2.72
set lane_utilization 0.60
set top_utilization 0.54
set aspect 3.5
set lane_instances u_lane*

# Outlines in microns, width by height, as frozen at RTL freeze. The specification derives them, under Sizes, from
# the utilizations above and the SRAM rows; the floorplans read them, so that no later netlist moves a pin.
set lane_outline {1032.24 231.20}
set top_outline {4419.68 1262.76}

# The top's bands, north to south. The north and south strips between core and die carry the SRAMs' write ports, which
# face the die edge, and the supply ring.
set sram_gap_least 30.0
set top_margin_north 30.0
set top_margin_south 30.0
set top_margin_side 20.0
set lane_gap 30.0
set lane_margin_x 2.76
set lane_margin_y 2.72

# The lane keeps no met4 free for the top: the odd-line SRAMs take their control from channel S, so the nets that
# cross the band (the floorplan check counts them) fit the three gaps and the two band ends.

# SRAM arrangement: the rows, west to east, as patterns on the SRAMs' instance names (letters and digits only, lower
# case), the least channel between a row and the lane band, and the width of each end of the band. Every wire between
# channel N and channel S crosses the band in a gap or at an end. The gaps are held to 30 um, so the planned ends are
# wider to carry what the gaps can't. The other two arrangements are outline trials: south_tiles moves both tile SRAMs
# to row S, each between the odd-line SRAMs of its pair, and compact moves REF23 to row S and brings the rows closer,
# with band ends as narrow as the gaps.
set sram_arrangement planned
switch $sram_arrangement {
    planned {
        # LB0A REF01 LB1A LB2A REF23 LB3A in row N, LB0B LB1B LB2B LB3B and the FIFO in row S
        set row_north_srams {*head0*even* *pair0*tile* *head1*even* *head2*even* *pair1*tile* *head3*even*}
        set row_south_srams {*head0*odd* *head1*odd* *head2*odd* *head3*odd* *fifo*}
        set channel_least 60.0
        set lane_band_end 80.0
    }
    south_tiles {
        # LB0A LB1A LB2A LB3A in row N, LB0B REF01 LB1B LB2B REF23 LB3B and the FIFO in row S
        set row_north_srams {*head0*even* *head1*even* *head2*even* *head3*even*}
        set row_south_srams {*head0*odd* *pair0*tile* *head1*odd* *head2*odd* *pair1*tile* *head3*odd* *fifo*}
        set channel_least 60.0
        set lane_band_end 80.0
    }
    compact {
        # LB0A REF01 LB1A LB2A LB3A in row N, LB0B LB1B LB2B REF23 LB3B and the FIFO in row S
        set row_north_srams {*head0*even* *pair0*tile* *head1*even* *head2*even* *head3*even*}
        set row_south_srams {*head0*odd* *head1*odd* *head2*odd* *pair1*tile* *head3*odd* *fifo*}
        set channel_least 50.0
        set lane_band_end 30.0
    }
    default {
        error "unknown SRAM arrangement $sram_arrangement"
    }
}
set row_north_count [llength $row_north_srams]

# The SRAMs at each end of a row stand this far in from the core's edge. Their side pins (the read address on the
# east, the write port on the west) face the die edge, and their drivers need rows beside them.
set sram_end_room 25.0

# Channels between SRAMs narrower than this get a soft placement blockage
set sram_gap_blocked 100.0

# SRAM top edges sit this far above a multiple of the pitch, a placement that routed on sky130hd
set sram_edge_pitch 6.9
set sram_edge_offset 0.8

# Taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set macro_halo_x 1.38
set macro_halo_y 7.0

# Power grid
set power_net VPWR
set ground_net VGND
set lane_strap_width 1.6
set lane_strap_pitch 50.0
set top_strap_width 3.2
set top_strap_pitch 100.0
# The lanes draw their current through the top's met5 straps, which run the die's length between the ring's east and
# west sides; at 3.2 um the static drop reached 2.11% of VPWR over lane 1 against the top's 2% share
set top_met5_strap_width 4.8
set top_ring_width 5.0
set top_ring_spacing 1.7

# Routing layers, and the layers that pins take
set lane_top_layer met4
set top_top_layer met5
set pin_layer_vertical met2
set pin_layer_horizontal met3

# Placement
set place_density 0.70

# Sides of the lane band at the top, by instance name: the south half of each head (its deframer copy, the odd-line
# SRAM's writer, capture and rotation, the pass-through's channel S stages) and the record path in channel S, the rest
# of each head and the tile stores in channel N
set channel_south_patterns {
    head*.south_* head*.line_buffer.odd_* head*.line_buffer.win_south* head*.pass_through.relay_*
    head*.pass_through.fmt_* record_merger.* counters.* defect_fifo.* east_link.*
}
set channel_north_patterns {head*.* pair*.*}
set lane_chains 4
set top_chains 8
set top_chain_first 16
set chain_limit 2000
set scan_enable scan_en
set scan_master sky130_fd_sc_hd__sdfxtp

# Clock tree and repair. The tree aims at the sink slew at the registers, and its inner nets are sharpened after it,
# on placement estimates and again on the global routes, against aims above that of the registers so that the
# leaves keep their balance. The margins cover what the estimates before routing miss of the extracted wires.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root sky130_fd_sc_hd__clkbuf_16
set setup_margin 0.10
set hold_margin 0.10
set hold_delay_cell sky130_fd_sc_hd__buf_1
set clock_upsizes {
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
set clock_sink_slew 0.19
set clock_slew_aim 0.20
set clock_route_slew_aim 0.24
set clock_tree_masters {sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__inv_*
    sky130_fd_sc_hd__bufbuf_* sky130_fd_sc_hd__sdlclkp_*}

# Options of the tree builder beyond OpenROAD's, which the layout tool's hook sets from the level's figures below
set clock_tree_options {}

# Global routing. Capacity on the lower layers is cut harder than the stock 0.2, which crowds met1 and met2 and
# slows detailed routing. The top, with its SRAMs, takes the lighter cuts that routed such a block.
set lane_layer_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15}
set top_layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1 met5 0.1}
set clock_bottom_layer met3
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30

# Final stage: fill, and the extraction rules of each corner (slow with the largest RC, fast with the least)
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set extraction_rules [list \
    ss_100C_1v60 $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    tt_025C_1v80 $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
    ff_n40C_1v95 $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

# Stage by level. The clock window is the distance from the mean arrival within which the clock check of sign-off
# holds the port registers (2% of the period or 300 ps, 3% or 500 ps with macros); our own check holds every register
# and macro clock pin to it. The top's tree takes longer wires between its buffers than the lane's: at 250 um its
# trunk became a chain of 18 buffers and 7.3 ns of insertion delay at the slow corner, and at 400 and 800 um inner
# nets came out over the slew limit. Its skew limit is wider too, because the tree builder keeps a reserve for routing
# of about 0.4 ns there, and a limit below that reserve bounds nothing. The lane's tree may spend skew on the enables
# of its clock gates, which sit early in the tree and missed by 0.1 ns on a tree built for balance alone; the top's
# tree is built for balance alone, which took its registers' spread from 0.67 to 0.48 ns at the slow corner. The top's
# leaf clusters are held to 150 um across, so that none reaches over the lane band: one that did left a 0.2 pF net
# that no buffer drove under 0.32 ns. Tree nets that still come out over the aim at the top with the largest driver (a
# gated branch with sinks on both sides of the band, or 0.8 mm of wire) are split after the tree; the lane's shorter
# nets stay under it. The top's hold margin is wider: with 0.10 ns, the rasterizer inputs into the pass-through
# registers came out 1.6 ps short of hold at ff in sign-off's extraction after detailed routing. The top's design
# repair keeps a margin on slew and capacitance, because the hold buffers and antenna loads that come after it left
# three nets up to 3.5% over the limits in sign-off's extraction, and it runs again behind the hold repair. Its tree
# drivers are upsized on the global routes and split after the tree to lower aims, since one gated branch's root net
# came out at 0.335 ns in the final extraction.
if {$design eq "pic_lane"} {
    set clock_window 0.30
    set clock_skew_limit 0.15
    set clock_buffer_distance 250
    set clock_cluster_diameter {}
    set clock_balance_only 0
    set clock_split 0
    set repair_design_options {}
    set repair_after_hold 0
    set top_layer $lane_top_layer
    set layer_adjustments $lane_layer_adjustments
    set chains $lane_chains
    set chain_first 0
} else {
    set clock_window 0.50
    set clock_skew_limit 0.45
    set clock_buffer_distance 500
    set clock_cluster_diameter 150
    set clock_balance_only 1
    set clock_split 1
    set hold_margin 0.20
    set repair_design_options {-slew_margin 15 -cap_margin 15}
    set repair_after_hold 1
    set clock_route_slew_aim 0.20
    set clock_slew_aim 0.15
    set top_layer $top_top_layer
    set layer_adjustments $top_layer_adjustments
    set chains $top_chains
    set chain_first $top_chain_first
}

# Clock trunk of the top. The trunk's buffers are placed by query from the floorplan: one under the clock pin, one
# in channel N below it, then a balanced tree along channel N to a node above each lane's clock pin. Each node feeds
# the lane's pin through a buffer of its own, a root for its part of channel N and one for its part of channel S; the
# easternmost node also feeds a root for the east end of row S. The tree builder makes the leaf level under each
# root. The trunk's runs take a repeater every 600 um at most, because the nets at 800 um came out over the slew
# limit at ss.
set clock_region_count 1
set clock_gate_copies 0
set clock_south_trunk 0
if {$design eq "pic_top"} {
    set clock_trunk 1
} else {
    set clock_trunk 0
}
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_distance 600.0

# After the leaf level is built, the top's roots and the lanes' taps are brought to one latency, the lanes' counted
# with their internal delay from the lane's view, and each SRAM's read clock to the mean of its own capture flops.
# Both take whole delay stages, added until no group lies more than the step before its aim; one clkbuf_4 stage
# gives 0.15 to 0.25 ns at ss. Latencies in the tree stage are the slow corner's late arrivals, so the lane's
# internal delay, which its view gives without derates, is scaled by the SDC's late derate.
# Tree nets of the top that span more than this are routed wide, like the trunk: a gated branch's net of 700 um along
# channel S came out at 0.32 ns with a buf_16 at default width.
set clock_wide_length 300.0

set clock_stage_buffer sky130_fd_sc_hd__clkbuf_4
set clock_balance_step 0.10
set clock_lane_lead 0.0
set clock_sram_step 0.10
set clock_late_derate 1.05

# The clock check holds each SRAM's read clock to this distance from the mean of its capture flops, at every corner:
# two balance steps, of which one covers what the final extraction moves against the placement estimates.
set clock_capture_window 0.20

# Macros of the level
set macro_lefs {}
if {$design eq "pic_top"} {
    lappend macro_lefs build/pic_lane/views/pic_lane.lef
    foreach master $sram_masters {
        lappend macro_lefs $build/macros/$master.lef
    }
}

# The scan enable stays free in the layout, so that its tree is built and shift paths are repaired too. Its own paths
# change only in shift, whose period is over four times the function period, so they get four cycles there.
proc free_scan_enable {} {
    global scan_enable
    unset_case_analysis [get_ports $scan_enable]
    set_multicycle_path -setup 4 -from [get_ports $scan_enable]
    set_multicycle_path -hold 3 -from [get_ports $scan_enable]
}

# Release 2.0 (LAYOUT_RELEASE=2), laid out again from synthesis. At the top the clock gates are copied into each
# region that their registers reach, channel S has a trunk of its own, and each lane's width in each channel is cut
# into four regions, each with a root. The top's roots are balanced to within 0.15 ns of an aim 0.15 ns ahead of the
# lanes, which the clock window of 0.50 ns allows, rather than to the lanes themselves. With 0.30 ns and 0.20 ns,
# roots that launch into lane 0 came 0.5 ns ahead of it, and three of its inputs missed their early budget by up to
# 0.043 ns at ff in flat timing. The tree builder aims at 0.22 ns at the registers at ss, which keeps them about 10%
# under sign-off's 150 ps at tt (146 ps with an aim of 0.25 ns). The top's clock nets stay on met3 and met4: reaching
# an SRAM clock pin from met5, one via4 already holds ten times the pin's gate area against 6. The lane keeps the tree
# builder's tree over the whole lane: cut into regions, it came out no shallower.
set clock_top_layer $top_layer
set release [expr {[info exists ::env(LAYOUT_RELEASE)] ? $::env(LAYOUT_RELEASE) : 1}]
set spare_cells [expr {$release >= 2}]
if {$release >= 2} {
    set clock_balance_step 0.30
    set clock_sink_slew 0.22
    set clock_gate_copies 1
    if {$design eq "pic_top"} {
        set clock_region_count 4
        set clock_south_trunk 1
        set clock_lane_lead 0.15
        set clock_balance_step 0.15
        set clock_top_layer met4
    }
}

# Spare cells of release 2.0: groups of this mix, the specification's (Spare cells), placed before detailed placement
# so that every register lies within the reach of a group's centre, measured in x plus y
set spare_mix {
    sky130_fd_sc_hd__inv_2 3 sky130_fd_sc_hd__buf_2 2 sky130_fd_sc_hd__nand2_1 3 sky130_fd_sc_hd__nor2_1 3
    sky130_fd_sc_hd__and2_1 1 sky130_fd_sc_hd__nand3_1 1 sky130_fd_sc_hd__nand4_1 1 sky130_fd_sc_hd__nor4_1 1
    sky130_fd_sc_hd__a21oi_1 2 sky130_fd_sc_hd__o21ai_1 2 sky130_fd_sc_hd__a22oi_1 1 sky130_fd_sc_hd__o22ai_1 1
    sky130_fd_sc_hd__xor2_1 1 sky130_fd_sc_hd__xnor2_1 2 sky130_fd_sc_hd__fa_1 1 sky130_fd_sc_hd__sdfxtp_1 2
}
set spare_reach 150.0
set spare_prefix spare

# A metal-only change routes on met1 to met3 and touches no net whose wiring reaches higher, so that via3, met4, via4
# and met5 keep their masks
set eco_top_layer met3
