# Layout picture of a level from its DEF

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# About 2,000 pixels across, unless the caller asks for another width
set pixels 2000
if {[info exists ::env(PICTURE_PIXELS)]} {
    set pixels $::env(PICTURE_PIXELS)
}
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution [expr {$width / $pixels}] $::env(PICTURE_FILE)
