# ----------------------------------------------------------------
# reports.tcl  summary of a layout stage
# ----------------------------------------------------------------

# Slack over the corners loaded, slack by path group, cell area and
# count (fill left out) and clock latency, into reports/STAGE.rpt and
# the log.
proc report_stage {stage} {
    global build_dir flow_corners
    set reports $build_dir/reports
    file mkdir $reports

    set cells 0
    set fill  0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            incr fill
        } else {
            incr cells
        }
    }

    with_output_to_variable setup_wns { report_worst_slack -max -digits 3 }
    with_output_to_variable setup_tns { report_tns -max -digits 3 }
    with_output_to_variable hold_wns  { report_worst_slack -min -digits 3 }
    with_output_to_variable hold_tns  { report_tns -min -digits 3 }
    with_output_to_variable groups    { report_checks -path_delay max -format slack_only }
    with_output_to_variable area      { report_design_area }
    set latency ""
    foreach corner $flow_corners {
        set scenes [expr {[llength $flow_corners] > 1 ? [list -scenes $corner] : {}}]
        with_output_to_variable text { report_clock_latency {*}$scenes -digits 3 }
        append latency "corner $corner\n[string trim $text]\n\n"
    }

    set summary "stage $stage\n"
    foreach text [list $setup_wns $setup_tns $hold_wns $hold_tns $area] {
        append summary "[string trim $text]\n"
    }
    append summary [format "cells %d, fill %d\n\n" $cells $fill]
    append summary "setup slack by path group\n[string trim $groups]\n\n$latency"
    set file [open $reports/$stage.rpt w]
    puts -nonewline $file $summary
    close $file
    puts $summary

    report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
        -digits 3 > $reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/${stage}_hold.rpt
}
