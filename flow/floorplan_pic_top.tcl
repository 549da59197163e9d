# Top floorplan: outline from the SRAM rows and the lane band, macros, rows, taps and pins

source flow/settings.tcl
source flow/read_views.tcl
read_verilog $build/synth.v
link_design $design
read_sdc constraints/$design.func.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc snap {value step} {
    expr {$step * floor($value / $step + 1e-6)}
}

# Lane size from its LEF
set lane_master [$db findMaster pic_lane]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

# SRAMs by row
proc find_sram {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [regsub -all {[^a-z0-9]} [string tolower [$inst getName]] {}]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "SRAM pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

set north [lmap pattern $row_north_srams {find_sram $pattern}]
set south [lmap pattern $row_south_srams {find_sram $pattern}]

# Outline as frozen. The SRAM rows and the lane band must still fit its width.
lassign $top_outline die_width die_height
set band_width [expr {4 * $lane_width + 3 * $lane_gap + 2 * $lane_band_end}]
set row_width 0.0
foreach row [list $north $south] {
    set widths [lmap inst $row {microns [[$inst getMaster] getWidth]}]
    set width [expr {[tcl::mathop::+ {*}$widths] + ([llength $row] - 1) * $sram_gap_least + 2 * $sram_end_room}]
    set row_width [expr {max($row_width, $width)}]
}
set core_left [expr {$site_width * ceil($top_margin_side / $site_width)}]
set core_width [expr {$die_width - 2 * $core_left}]
if {max($band_width, $row_width) > $core_width} {
    error "the frozen outline is [format %.2f $core_width] um wide inside its margins, and the SRAM rows or the lane band need [format %.2f [expr {max($band_width, $row_width)}]] um"
}
set core_bottom [expr {$row_height * ceil($top_margin_south / $row_height)}]
set rows [expr {int(($die_height - $top_margin_north - $core_bottom) / $row_height)}]
set core_top [expr {$core_bottom + $rows * $row_height}]
set core_right [expr {$core_left + $core_width}]
puts "Top outline ($sram_arrangement): [format %.2f $die_width] x [format %.2f $die_height] um,\
    aspect [format %.4f [expr {$die_width / $die_height}]], area [format %.3f [expr {$die_width * $die_height / 1e6}]] mm2"

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
make_tracks

# The core as the rows came out
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]

# SRAM rows. A row N macro is mirrored so that its read port faces south and hangs from the core's top edge, a
# row S macro stands on the bottom edge. Each is moved inwards by less than one pitch so that its top edge lies
# just above a multiple of the pitch, and the rows in that sliver fall under the tap halo.
proc edge_below {top} {
    global sram_edge_pitch sram_edge_offset
    expr {$sram_edge_pitch * floor(($top - $sram_edge_offset) / $sram_edge_pitch + 1e-6) + $sram_edge_offset}
}

proc edge_above {top} {
    global sram_edge_pitch sram_edge_offset
    expr {$sram_edge_pitch * ceil(($top - $sram_edge_offset) / $sram_edge_pitch - 1e-6) + $sram_edge_offset}
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation -exact
}

set widths [lmap inst $north {microns [[$inst getMaster] getWidth]}]
set gap [expr {($core_width - 2 * $sram_end_room - [tcl::mathop::+ {*}$widths]) / ([llength $north] - 1)}]
set x [expr {$core_left + $sram_end_room}]
set north_bottom $core_top
foreach inst $north width $widths {
    set height [microns [[$inst getMaster] getHeight]]
    set top [edge_below $core_top]
    place_at $inst [snap $x $site_width] [expr {$top - $height}] MX
    set north_bottom [expr {min($north_bottom, $top - $height)}]
    set x [expr {$x + $width + $gap}]
}

# Row S: the FIFO at the east end, beside the east link, and the other SRAMs spread evenly west of it
set fifo [lindex $south end]
set fifo_width [microns [[$fifo getMaster] getWidth]]
set fifo_x [snap [expr {$core_right - $sram_end_room - $fifo_width}] $site_width]
set buffers [lrange $south 0 end-1]
set widths [lmap inst $buffers {microns [[$inst getMaster] getWidth]}]
set gap [expr {($fifo_x - $core_left - $sram_end_room - [tcl::mathop::+ {*}$widths]) / [llength $buffers]}]
set x [expr {$core_left + $sram_end_room}]
set south_top $core_bottom
foreach inst [concat $buffers [list $fifo]] {
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    set top [edge_above [expr {$core_bottom + $height}]]
    if {$inst eq $fifo} {
        set x $fifo_x
    }
    place_at $inst [snap $x $site_width] [expr {$top - $height}] R0
    set south_top [expr {max($south_top, $top)}]
    set x [expr {$x + $width + $gap}]
}

# Soft blockages keep the placer out of the narrow channels between SRAMs, which would crowd their mouths
foreach row [list $north $south] {
    set boxes {}
    foreach inst $row {
        lappend boxes [list [[$inst getBBox] xMin] $inst]
    }
    set boxes [lsort -integer -index 0 $boxes]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        set west [[lindex $boxes [expr {$i - 1}] 1] getBBox]
        set east [[lindex $boxes $i 1] getBBox]
        if {[microns [expr {[$east xMin] - [$west xMax]}]] < $sram_gap_blocked} {
            set blockage [odb::dbBlockage_create $block [$west xMax] [expr {max([$west yMin], [$east yMin])}] \
                [$east xMin] [expr {min([$west yMax], [$east yMax])}]]
            $blockage setSoft
        }
    }
}

# Lanes: one band, west to east by index, centred between the rows and on the top's row grid
set band_room [expr {$north_bottom - $south_top}]
if {$band_room < $lane_height + 2 * $channel_least} {
    error "the lane band needs [format %.1f [expr {$lane_height + 2 * $channel_least}]] um between the SRAM rows,\
        which leave [format %.1f $band_room] um"
}
set lanes {}
foreach inst [$block getInsts] {
    if {[string match $lane_instances [$inst getName]]} {
        regexp {(\d+)$} [$inst getName] -> head
        lappend lanes [list $head $inst]
    }
}
set lanes [lsort -integer -index 0 $lanes]
set lane_y [expr {$core_bottom + [snap [expr {($south_top + $north_bottom - $lane_height) / 2 - $core_bottom}] $row_height]}]
set band_start [expr {$core_left + ($core_width - 4 * $lane_width - 3 * $lane_gap) / 2}]
set lane_x {}
foreach entry $lanes {
    lassign $entry head inst
    set x [snap [expr {$band_start + $head * ($lane_width + $lane_gap)}] $site_width]
    place_at $inst $x $lane_y R0
    lappend lane_x $x
}
puts "Bands: row S top [format %.2f $south_top], lanes [format %.2f $lane_y] to [format %.2f [expr {$lane_y + $lane_height}]],\
    row N bottom [format %.2f $north_bottom] um"


# The halo clears the slivers above and below the SRAMs; across, it stays small so that the rows between lanes
# stay wide enough for taps.
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# The gaps between lanes and the ends of the band carry every wire that crosses the band, so no cell is placed there.
# Their row segments go too, with any tap in them, so that the grid puts no rails or vias there and no row is left
# without a tap.
set band_bottom [expr {round($lane_y * $dbu)}]
set band_top [expr {round(($lane_y + $lane_height) * $dbu)}]
set edges [list [$core xMin]]
foreach x $lane_x {
    lappend edges [expr {round($x * $dbu)}] [expr {round(($x + $lane_width) * $dbu)}]
}
lappend edges [$core xMax]
proc inside {box west east bottom top} {
    expr {[$box xMin] >= $west && [$box xMax] <= $east && [$box yMin] >= $bottom && [$box yMax] <= $top}
}
set removed 0
foreach {west east} $edges {
    odb::dbBlockage_create $block $west $band_bottom $east $band_top
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [inside [$inst getBBox] $west $east $band_bottom $band_top]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach row [$block getRows] {
        if {[inside [$row getBBox] $west $east $band_bottom $band_top]} {
            odb::dbRow_destroy $row
            incr removed
        }
    }
}
puts "Lane band: $removed row segments removed over its gaps and ends"

# Pins: clock and reset at the middle of the north edge, each head's bus over and under its lane, the defect link
# east and scan west
set middle [expr {$site_width * round($die_width / 2 / $site_width) + $site_width / 2}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $middle $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list [expr {$middle + 4 * $site_width}] $die_height] \
    -force_to_die_boundary
set placed {clk rst_n}
foreach entry $lanes x $lane_x {
    set head [lindex $entry 0]
    set span [format %.2f-%.2f $x [expr {$x + $lane_width}]]
    set names [lmap port [get_ports rast${head}_*] {get_name $port}]
    set_io_pin_constraint -pin_names $names -region top:$span
    lappend placed {*}$names
    set names [lmap port [get_ports fmt${head}_*] {get_name $port}]
    set_io_pin_constraint -pin_names $names -region bottom:$span
    lappend placed {*}$names
}
set names [lmap port [get_ports defect_*] {get_name $port}]
set_io_pin_constraint -pin_names $names -region right:*
lappend placed {*}$names
set names [lmap port [get_ports scan_*] {get_name $port}]
set_io_pin_constraint -pin_names $names -region left:*
lappend placed {*}$names
foreach port [get_ports *] {
    if {[get_name $port] ni $placed} {
        error "port [get_name $port] has no edge"
    }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 40

# Release 2.0 keeps release 1.3's pins, shapes and order, which placing them anew from this netlist would not
if {$release >= 2} {
    source flow/frozen_pins.tcl
    puts "Pins copied from release 1.3: [copy_frozen_pins $::env(FROZEN_PINS)]"
}

# SRAM pin drivers. Each address and mask pin of an SRAM has its own inverter in the wrapper, which repair would
# otherwise resize, merge or move away from the pin, so the inverter and its net to the pin are held from here on.
source flow/sram_drivers.tcl
set drivers {}
foreach entry [sram_pin_drivers] {
    lassign $entry iterm driver
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$driver eq "NULL" || ![regexp {(address|mask)_driver} [$driver getName]] || $driver in $drivers} {
        error "$pin has no driver of its own from the SRAM wrapper"
    }
    lappend drivers $driver
    $driver setDoNotTouch 1
    [$iterm getNet] setDoNotTouch 1
}
puts "SRAM pin drivers held: [llength $drivers]"

# Utilization of the top: its own cells over the core that the macros leave, each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set twin [$db findMaster [string map [list sky130_fd_sc_hd__dfxtp $scan_master] [$master getName]]]
    if {$twin ne "NULL"} {
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set free [expr {$core_width * ($core_top - $core_bottom) - $macro_area}]
puts "Top cells [format %.0f $cell_area] um2 in [format %.0f $free] um2 beside the macros:\
    utilization [format %.1f [expr {100 * $cell_area / $free}]]% against [format %.0f [expr {100 * $top_utilization}]]%"

write_db $build/1_floorplan.odb
