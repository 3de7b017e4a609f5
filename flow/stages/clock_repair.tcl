# ----------------------------------------------------------------
# clock_repair.tcl  setup and hold repair behind the tree
# ----------------------------------------------------------------

set flow_corners {slow fast}
source flow/setup.tcl
source flow/margins.tcl
source flow/stages/reports.tcl
read_db $build_dir/7_clock_tree.odb

# With the tree built, the port budgets count from the registers' mean
# clock arrival at each corner.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells -quiet $tech_dont_use]
estimate_parasitics -placement
report_stage 7_clock_tree

# ----------------------------------------------------------------
# Setup
# ----------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $margin(clock_tree) -skip_pin_swap

# ----------------------------------------------------------------
# Hold at both corners
# ----------------------------------------------------------------

# The delay cells are freed for this repair alone.
unset_dont_use [get_lib_cells $tech_delay_cells]
repair_timing -hold -hold_margin $margin(hold) -skip_pin_swap
set_dont_use [get_lib_cells $tech_delay_cells]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 8_clock_repair

save_stage 8_clock_repair
