# ----------------------------------------------------------------
# scan_swap.tcl  plain flops replaced by scan flops
# ----------------------------------------------------------------

source flow/setup.tcl
read_db $build_dir/1_floorplan.odb

# The scan flops have two pins more, which swapMaster refuses, so each
# flop is made anew under its own name with its nets. Scan data (SCD)
# stays open until the chains are stitched after global placement. This
# runs ahead of the power grid, since later swaps crash the router.
set block    [ord::get_db_block]
set scan_map [dict create {*}$tech_scan_map]
set scan_en  [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set plain_master [[$inst getMaster] getName]
    if {![dict exists $scan_map $plain_master]} continue

    set name        [$inst getName]
    set scan_master [[ord::get_db] findMaster [dict get $scan_map $plain_master]]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_en
    incr swapped
}
puts "scan_swap: $swapped flops swapped to scan flops"

save_stage 2_scan_swap
