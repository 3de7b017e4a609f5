# ----------------------------------------------------------------
# clock_tree.tcl  partition clock tree from the column's foot
# ----------------------------------------------------------------

source flow/setup.tcl
read_db $build_dir/6_detail_place.odb
read_constraints
set_dont_use [get_lib_cells -quiet $tech_dont_use]

# ----------------------------------------------------------------
# Tree
# ----------------------------------------------------------------

# Liberty's fanout limit of 8 binds the clock nets too, so no cluster
# takes more sinks. Routing and derates added about 0.14 ns to the
# builder's own skew, so the bound is 0.15 ns, well inside the copy's 0.35.
clock_tree_synthesis -root_buf $tech_clock_root -buf_list $tech_clock_buffers \
    -sink_clustering_size 8 -max_skew 0.15
set ::clock_tree_built 1

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

set reports $build_dir/reports
file mkdir $reports
report_cts -out_file $reports/7_cts.rpt
report_clock_latency -digits 3 > $reports/7_clock_latency.rpt
report_clock_skew -digits 3 > $reports/7_clock_skew.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_clock_latency -digits 3
report_clock_skew -digits 3

save_stage 7_clock_tree
