# ----------------------------------------------------------------
# antenna_repair.tcl  diodes on global routes that break the rule
# ----------------------------------------------------------------

source flow/setup.tcl
read_db $build_dir/9_global_route.odb
set_dont_use [get_lib_cells -quiet $tech_dont_use]

# The ratio margin leaves room for the detours of detailed routing,
# which lengthen some wires over their global routes.
check_antennas
repair_antennas $tech_antenna_cell -ratio_margin 20
global_connect
check_placement -verbose

set reports $build_dir/reports
file mkdir $reports
check_antennas -report_file $reports/10_antenna.rpt

save_stage 10_antenna
