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

# The top's bands, north to south. Row N is the widest row, so it sets the width at least. The north and south
# strips between core and die carry the SRAMs' write ports, which face the die edge, and the supply ring.
set row_north_count 6
set sram_gap_least 30.0
set top_margin_north 30.0
set top_margin_south 30.0
set top_margin_side 20.0
set channel_least 60.0
set lane_gap 20.0
set lane_band_end 20.0
set lane_margin_x 2.76
set lane_margin_y 2.72

# SRAMs of each row, west to east, as patterns on their instance names (letters and digits only, lower case)
# (LB0A REF01 LB1A LB2A REF23 LB3A in row N, LB0B LB1B LB2B LB3B and the FIFO in row S)
set row_north_srams {*head0*even* *pair0*tile* *head1*even* *head2*even* *pair1*tile* *head3*even*}
set row_south_srams {*head0*odd* *head1*odd* *head2*odd* *head3*odd* *fifo*}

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
set top_ring_width 5.0
set top_ring_spacing 1.7

# Routing layers, and the layers that pins take
set lane_top_layer met4
set top_top_layer met5
set pin_layer_vertical met2
set pin_layer_horizontal met3

# Placement
set place_density 0.70
set lane_chains 4
set top_chains 8
set top_chain_first 16
set chain_limit 2000
set scan_enable scan_en
set scan_master sky130_fd_sc_hd__sdfxtp

# Stage by level
if {$design eq "pic_lane"} {
    set top_layer $lane_top_layer
    set chains $lane_chains
    set chain_first 0
} else {
    set top_layer $top_top_layer
    set chains $top_chains
    set chain_first $top_chain_first
}

# Macros of the level
set macro_lefs {}
if {$design eq "pic_top"} {
    lappend macro_lefs build/pic_lane/views/pic_lane.lef
    foreach master $sram_masters {
        lappend macro_lefs $build/macros/$master.lef
    }
}
