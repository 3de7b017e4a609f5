# ----------------------------------------------------------------
# flat_timing.tcl  both levels timed flat at one mode and corner
# ----------------------------------------------------------------

source scripts/flat_timing_design.tcl

set out_dir $env(TIMING_OUT)
file mkdir $out_dir
set name    ${ceu_mode}_$corner

# ----------------------------------------------------------------
# Slack
# ----------------------------------------------------------------

# Worst slack and total come back only as printed text, so the last
# number of each report is taken.
proc figure {command} {
    with_output_to_variable text { uplevel #0 $command }
    if {![regexp {(-?\d+\.\d+)\s*$} [string trim $text] -> value]} {
        error "no figure in the output of '$command': [string trim $text]"
    }
    return $value
}

set summary [open $out_dir/$name.txt w]
puts $summary "mode $ceu_mode corner $corner"
puts $summary "setup wns [figure {report_worst_slack -max -digits 3}] tns [figure {report_tns -max -digits 3}]"
puts $summary "hold wns [figure {report_worst_slack -min -digits 3}] tns [figure {report_tns -min -digits 3}]"

report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 > $out_dir/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $out_dir/${name}_hold.rpt

# ----------------------------------------------------------------
# Paths across a partition boundary
# ----------------------------------------------------------------

proc level_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_part\d+)/} $name -> instance]} {
        return $instance
    }
    return top
}

set boundary {}
foreach instance $partitions {
    lappend boundary {*}[get_pins $instance/*]
}
foreach {side delay} {setup max hold min} {
    set paths [find_timing_paths -through $boundary -path_delay $delay -group_path_count 5 \
                   -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "no $side path crosses a partition boundary"
    }
    foreach path $paths {
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        puts $summary [format "boundary %s %.3f %s %s %s %s" $side [get_property $path slack] \
                           [level_of $start] [level_of $end] [get_full_name $start] [get_full_name $end]]
    }
    report_checks -through $boundary -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack -digits 3 > $out_dir/${name}_boundary_$side.rpt
}
close $summary
