# ----------------------------------------------------------------
# part_views.tcl  partition abstract and timing view of one corner
# ----------------------------------------------------------------

source flow/setup.tcl
read_db $build_dir/6_detail_place.odb

# The view is written without the driving cells of the slow library,
# which would count into every arc, and with only this corner loaded.
set ceu_view 1
read_constraints
estimate_parasitics -placement

set views build/part/views
file mkdir $views
write_timing_model -library_name ceu_part_$corner $views/ceu_part_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/ceu_part.lef
}
