# ----------------------------------------------------------------
# mode_timing.tcl  slow-corner setup of a placed level in one mode
# ----------------------------------------------------------------

source flow/setup.tcl
read_db $build_dir/6_detail_place.odb

# The sign-off modes hold scan_en and test_mode by case analysis; the
# layout's own mode leaves scan_en free.
set ceu_mode $env(FLOW_MODE)
read_sdc constraints/$top.sdc
source build/tech/layer_rc.tcl
source build/tech/layer_rc_$level.tcl
set_wire_rc -signal {*}[set tech_${level}_wire_rc]
set_wire_rc -clock  {*}[set tech_${level}_clock_rc]
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 > $reports/6_paths_$ceu_mode.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 3 > $reports/6_endpoints_$ceu_mode.rpt
report_worst_slack -max -digits 3 > $reports/6_wns_$ceu_mode.rpt
report_tns -digits 3 > $reports/6_tns_$ceu_mode.rpt
