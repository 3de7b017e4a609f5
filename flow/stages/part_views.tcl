# ----------------------------------------------------------------
# part_views.tcl  partition abstract and timing view of one corner
# ----------------------------------------------------------------

source flow/setup.tcl
read_db $build_dir/13_final.odb

# The view is written without the driving cells of the slow library,
# which would count into every arc, and with only this corner loaded.
# The tree is built, so the view carries its clock latency.
set ceu_view 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/13_final.spef

set views build/part/views
file mkdir $views
write_timing_model -library_name ceu_part_$corner $views/ceu_part_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/ceu_part.lef
}

# Mean register arrival behind the clock pin, which the top's register
# tap is matched to.
set file [open $views/ceu_part_clock_$corner.tcl w]
puts $file [format "set part_register_arrival(%s) %.4f" $corner [mean_clock_arrival core_clk]]
close $file
