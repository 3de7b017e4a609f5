# ----------------------------------------------------------------
# placement_spef.tcl  placement estimate of a level as SPEF
# ----------------------------------------------------------------

source flow/setup.tcl
read_db $build_dir/8_clock_repair.odb
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement -spef_file $env(RC_PLACEMENT_SPEF)
