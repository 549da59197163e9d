# Top power grid: a met4 and met5 core ring, met1 rails, met4 vertical and met5 horizontal straps, and vias from met5
# down to the SRAMs' met4 rings and the lanes' met4 straps

source flow/settings.tcl
source flow/read_views.tcl
read_db $build/1_floorplan.odb

add_global_connection -net $power_net -pin_pattern {^(VPWR|vccd1)$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^(VGND|vssd1)$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name top -pins met5 -starts_with POWER
add_pdn_ring -layers {met4 met5} -widths $top_ring_width -spacings $top_ring_spacing -core_offsets 2
add_pdn_stripe -layer met1 -width 0.48 -followpins
add_pdn_stripe -layer met4 -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 2}] \
    -extend_to_core_ring
add_pdn_stripe -layer met5 -width $top_met5_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 2}] \
    -extend_to_core_ring
add_pdn_connect -layers {met1 met4}
add_pdn_connect -layers {met4 met5}

define_pdn_grid -macro -name srams -cells {sky130_sram_.*} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

define_pdn_grid -macro -name lanes -cells {pic_lane} -grid_over_boundary
add_pdn_connect -grid lanes -layers {met4 met5}

pdngen

write_db $build/2_pdn.odb
