# Constraints of one mode for the hand-off, as they read on the final layout with the tree's mean arrival resolved

source flow/settings.tcl
set mode $::env(MODE)
set session_corners [list $slow_corner]
source flow/read_views.tcl
read_db $build/final.odb
read_spef $build/final_$slow_corner.spef
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
file mkdir $build/views
write_sdc $build/views/$design.$mode.sdc
