# Lane power grid: met1 rails and met4 straps, with the supply pins on met4 for the top's met5 to join

source flow/settings.tcl
source flow/read_views.tcl
read_db $build/1_floorplan.odb

add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name lane -pins met4 -starts_with POWER
add_pdn_stripe -layer met1 -width 0.48 -followpins
add_pdn_stripe -layer met4 -width $lane_strap_width -pitch $lane_strap_pitch -offset [expr {$lane_strap_pitch / 2}] \
    -extend_to_boundary
add_pdn_connect -layers {met1 met4}
pdngen

write_db $build/2_pdn.odb
