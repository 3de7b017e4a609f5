# ----------------------------------------------------------------
# final.tcl  final database, DEF, netlist and parasitics
# ----------------------------------------------------------------

set flow_corners {slow fast}
source flow/setup.tcl
source flow/stages/reports.tcl
read_db $build_dir/12_fill.odb

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set reports $build_dir/reports
file mkdir $reports
check_antennas -report_file $reports/13_antenna.rpt

# ----------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------

# Database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 13_final
write_def $build_dir/13_final.def
write_verilog $build_dir/13_final.v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/13_final.spef
report_stage 13_final
