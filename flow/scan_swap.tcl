# Scan flops: every flop becomes its scan twin, with the scan enable on SCE; SCD is joined when the chains are stitched

source flow/settings.tcl
source flow/read_views.tcl
read_db $build/2_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm $scan_enable] getNet]

# The twin has two pins more, so the master can't be swapped in place: the flop is made anew under its own name
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__dfxtp_(\d+)$} $master -> size]} {
        continue
    }
    set name [$inst getName]
    $inst rename "${name}.plain"
    set flop [odb::dbInst_create $block [$db findMaster ${scan_master}_$size] $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            [$flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    [$flop findITerm SCE] connect $enable
    incr swapped
}
global_connect
puts "Scan flops: $swapped"

# No plain flop may remain
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__df* [[$inst getMaster] getName]]} {
        error "[$inst getName] is no scan flop"
    }
}

write_db $build/3_scan.odb
