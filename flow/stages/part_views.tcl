# ----------------------------------------------------------------
# part_views.tcl  partition abstract and timing view of one corner
# ----------------------------------------------------------------

source flow/setup.tcl
read_db $build_dir/13_final.odb

# The view is written without the driving cells of the slow library,
# which would count into every arc, and with only this corner loaded, on
# its own RC corner. The tree is built, so the view carries its clock
# latency.
set ceu_view 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $env(FLOW_SPEF)

set views build/part/views
file mkdir $views
write_timing_model -library_name ceu_part_$corner $views/ceu_part_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/ceu_part.lef

    # TopMetal2 is obstructed between the lanes of the top's mesh, where
    # the partition's TopMetal2 fill lies, and left free in the lanes.
    source flow/stages/mesh_lanes.tcl
    set block   [ord::get_db_block]
    set dbu     [$block getDbUnitsPerMicron]
    set die     [$block getDieArea]
    set width   [expr {[$die dx] / double($dbu)}]
    set spacing [expr {[[[ord::get_db_tech] findLayer TopMetal2] getSpacing] / double($dbu)}]
    set rects   {}
    foreach band [mesh_bands [expr {[$die dy] / double($dbu)}] $spacing] {
        lassign $band bottom top
        lappend rects [format "     RECT  0 %.3f %.3f %.3f ;" $bottom $width $top]
    }
    set file [open $views/ceu_part.lef]
    set lef  [read $file]
    close $file
    set end [string last "  END\nEND ceu_part" $lef]
    if {$end < 0} {
        error "part_views: no obstruction section at the end of ceu_part.lef"
    }
    set obstruction "    LAYER TopMetal2 ;\n[join $rects \n]\n"
    set file [open $views/ceu_part.lef w]
    puts -nonewline $file [string replace $lef $end $end "$obstruction "]
    close $file
}

# Mean register arrival behind the clock pin, which the top's register
# tap is matched to.
set file [open $views/ceu_part_clock_$corner.tcl w]
puts $file [format "set part_register_arrival(%s) %.4f" $corner [mean_clock_arrival core_clk]]
close $file
