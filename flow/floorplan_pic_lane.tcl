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

# Outline as frozen; the core is what the margins leave, in whole sites and rows
lassign $lane_outline lane_width lane_height
set sites [expr {int(round(($lane_width - 2 * $lane_margin_x) / $site_width))}]
set rows [expr {int(round(($lane_height - 2 * $lane_margin_y) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts "Lane outline: [format %.2f $lane_width] x [format %.2f $lane_height] um, core $sites sites x $rows rows,\
    cells [format %.0f $cell_area] um2, utilization [format %.1f [expr {100 * $cell_area / ($core_width * $core_height)}]]%"

initialize_floorplan -site $site \
    -die_area [list 0 0 $lane_width $lane_height] \
    -core_area [list $lane_margin_x $lane_margin_y [expr {$lane_width - $lane_margin_x}] [expr {$lane_height - $lane_margin_y}]]
make_tracks
tapcell -distance $tap_distance -tapcell_master $tap_cell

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

# Release 2.0 keeps release 1.3's pins, shapes and order, which placing them anew from this netlist would not
if {$release >= 2} {
    source flow/frozen_pins.tcl
    puts "Pins copied from release 1.3: [copy_frozen_pins $::env(FROZEN_PINS)]"
}

write_db $build/1_floorplan.odb
