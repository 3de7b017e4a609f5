# ----------------------------------------------------------------
# detail_route.tcl  detailed routing and its timing
# ----------------------------------------------------------------

set flow_corners {slow fast}
source flow/setup.tcl
source flow/stages/reports.tcl
read_db $build_dir/10_antenna.odb

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------
# Routes
# ----------------------------------------------------------------

set reports $build_dir/reports
file mkdir $reports
detailed_route -output_drc $reports/11_drc.rpt -verbose 1
check_antennas -report_file $reports/11_antenna.rpt
save_stage 11_detail_route

# ----------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------

# Extraction drops the router's patches, so it runs after the save.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 11_detail_route
