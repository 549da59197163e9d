# Lane floorplan: outline, rows, tracks, taps and pins

source flow/settings.tcl
source flow/read_views.tcl
read_verilog $build/synth.v
link_design $design
read_sdc constraints/$design.func.sdc

# Cell area as placed, each flop counted as its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [$db findMaster [string map [list sky130_fd_sc_hd__dfxtp $scan_master] [$master getName]]]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_area [expr {$cell_area / $lane_utilization}]

# Size of the 512-word SRAM, from its LEF
set lef [open $sram_views/lef/[lindex $sram_masters 0].lef]
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lef] -> sram_width sram_height
close $lef

# The top's width is the least that holds SRAM row N and still gives four lanes in one band their area, with the
# height set by the aspect and everything but the band fixed: margins, two SRAM rows, two channels, and up to a pitch
# and a row at each row for the SRAM edge rule and the row grid.
set fixed_height [expr {$top_margin_north + $top_margin_south + 2 * $sram_height + 2 * $channel_least \
    + 2 * $sram_edge_pitch + 2 * $row_height}]
set die_width [expr {$row_north_count * $sram_width + ($row_north_count - 1) * $sram_gap_least + 2 * $sram_end_room \
    + 2 * $top_margin_side}]
while {1} {
    set lane_width [expr {($die_width - 2 * $top_margin_side - 2 * $lane_band_end - 3 * $lane_gap) / 4}]
    set band_height [expr {$die_width / $aspect - $fixed_height}]
    set room [expr {($lane_width - 2 * $lane_margin_x) * ($band_height - 2 * $lane_margin_y)}]
    if {$band_height > 2 * $lane_margin_y && $room >= $core_area} {
        break
    }
    set die_width [expr {$die_width + $site_width}]
}

# Lane core: the band's width in whole sites, and the height in whole rows that gives the utilization
set sites [expr {int(($lane_width - 2 * $lane_margin_x) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set lane_width [expr {$core_width + 2 * $lane_margin_x}]
set lane_height [expr {$core_height + 2 * $lane_margin_y}]
puts "Lane outline: [format %.2f $lane_width] x [format %.2f $lane_height] um, core $sites sites x $rows rows,\
    cells [format %.0f $cell_area] um2, utilization [format %.1f [expr {100 * $cell_area / ($core_width * $core_height)}]]%,\
    for a top of [format %.0f $die_width] um by [format %.0f [expr {$die_width / $aspect}]] um"

initialize_floorplan -site $site \
    -die_area [list 0 0 $lane_width $lane_height] \
    -core_area [list $lane_margin_x $lane_margin_y [expr {$lane_width - $lane_margin_x}] [expr {$lane_height - $lane_margin_y}]]
make_tracks
tapcell -distance $tap_distance -tapcell_master $tap_cell

# Corridors for the top's wires
set met4 [[ord::get_db_tech] findLayer met4]
foreach {west east} [lane_corridors $lane_width] {
    odb::dbObstruction_create $block $met4 [expr {round($west * $dbu)}] 0 [expr {round($east * $dbu)}] \
        [expr {round($lane_height * $dbu)}]
}

# Pins: the window, tile, settings and reset from channel N on the north edge, the odd-line window, records and
# scan on the south edge. The clock sits in the middle of the north edge, at the same place on every copy.
set north {}
set south {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {$name eq "clk"} {
        continue
    }
    if {[string match win_south* $name] || [string match rec_* $name] || [string match scan_* $name]} {
        lappend south $name
    } elseif {[string match win_* $name] || [string match ref_* $name] || [string match cfg_* $name] || $name eq "rst_n"} {
        lappend north $name
    } else {
        error "port $name has no edge"
    }
}
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
set middle [expr {$site_width * round($lane_width / 2 / $site_width) + $site_width / 2}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $middle $lane_height] -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 10

write_db $build/1_floorplan.odb
