# ----------------------------------------------------------------
# global_place.tcl  first timing-driven global placement
# ----------------------------------------------------------------

source flow/setup.tcl
read_db $build_dir/3_power_grid.odb
read_constraints
set_dont_use [get_lib_cells -quiet $tech_dont_use]

# The scan chains are still open, so this placement follows the
# functional nets alone; the stitch goes by its result.
set density [dict get {part 0.62 top 0.55} $level]
global_placement -timing_driven -routability_driven -density $density

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 4_global_place
