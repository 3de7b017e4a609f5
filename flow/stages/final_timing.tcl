# ----------------------------------------------------------------
# final_timing.tcl  routed level timed at one corner
# ----------------------------------------------------------------

source flow/setup.tcl
read_db $build_dir/13_final.odb

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set parasitics $env(FLOW_SPEF)
read_spef $parasitics

set reports $build_dir/reports
file mkdir $reports
set summary $reports/13_timing_$corner.rpt
set file [open $summary w]
puts $file "parasitics [file tail $parasitics]"
close $file
report_worst_slack -max -digits 3 >> $summary
report_tns -max -digits 3         >> $summary
report_worst_slack -min -digits 3 >> $summary
report_tns -min -digits 3         >> $summary
report_checks -path_delay max -format slack_only >> $summary
report_checks -path_delay min -format slack_only >> $summary
report_clock_latency -digits 3    >> $summary
report_clock_skew -digits 3       >> $summary
report_clock_skew -hold -digits 3 >> $summary
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 > $reports/13_setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/13_hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/13_limits_$corner.rpt

# ----------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------

# Each clock pin counts at the middle of its early and late arrival;
# SRAMs and partitions are left out, as sign-off leaves them out of
# the registers' latency.
proc arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

set file [open $summary a]
foreach clock [all_clocks] {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} {
            lappend times [arrival $pin]
        }
    }
    if {![llength $times]} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $file [format "registers of %-9s %5d  earliest %.3f  mean %.3f  latest %.3f  spread %.3f ns" \
                    [get_name $clock] [llength $times] [tcl::mathfunc::min {*}$times] $mean \
                    [tcl::mathfunc::max {*}$times] \
                    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
if {$level eq "top"} {
    source build/part/views/ceu_part_clock_$corner.tcl
    source flow/top/plan.tcl
    foreach name $plan_partitions {
        set pin_arrival [arrival [get_pins $name/core_clk]]
        puts $file [format "%-8s clock pin %.3f ns, registers %.3f ns" $name $pin_arrival \
                        [expr {$pin_arrival + $part_register_arrival($corner)}]]
    }
}
close $file
