# ----------------------------------------------------------------
# detail_route.tcl  detailed routing and repair on its wires
# ----------------------------------------------------------------

set flow_corners {slow fast}
source flow/setup.tcl
source flow/margins.tcl
source flow/stages/reports.tcl
read_db $build_dir/10_antenna.odb

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells -quiet $tech_dont_use]

# ----------------------------------------------------------------
# Routes
# ----------------------------------------------------------------

set reports $build_dir/reports
file mkdir $reports
detailed_route -output_drc $reports/11_drc_first.rpt -verbose 1
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 11_detail_route_first

# ----------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------

# Only the nets that repair touches are routed again.
global_route -start_incremental
repair_timing -setup -setup_margin $margin(detail_route) -skip_pin_swap
unset_dont_use [get_lib_cells $tech_delay_cells]
repair_timing -hold -hold_margin $margin(hold) -skip_pin_swap
set_dont_use [get_lib_cells $tech_delay_cells]
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/11_drc.rpt -verbose 1
check_antennas -report_file $reports/11_antenna.rpt

# The stage's estimate is what its repair worked on, the first routes'
# extraction with the repaired nets' global routes. The final stage
# extracts the routes again, which is the figure it is held against.
save_stage 11_detail_route
report_stage 11_detail_route
