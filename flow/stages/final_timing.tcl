# ----------------------------------------------------------------
# final_timing.tcl  routed level timed at one corner
# ----------------------------------------------------------------

source flow/setup.tcl
read_db $build_dir/13_final.odb

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/13_final.spef

set reports $build_dir/reports
file mkdir $reports
set summary $reports/13_timing_$corner.rpt
report_worst_slack -max -digits 3 >  $summary
report_tns -max -digits 3         >> $summary
report_worst_slack -min -digits 3 >> $summary
report_tns -min -digits 3         >> $summary
report_clock_latency -digits 3    >> $summary
report_clock_skew -digits 3       >> $summary
report_clock_skew -hold -digits 3 >> $summary
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 > $reports/13_setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/13_hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/13_limits_$corner.rpt
