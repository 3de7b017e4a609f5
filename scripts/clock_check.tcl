# ----------------------------------------------------------------
# clock_check.tcl  core clock arrival over both levels at one corner
# ----------------------------------------------------------------

source scripts/flat_timing_design.tcl

set out_dir $env(TIMING_OUT)
file mkdir $out_dir

# ----------------------------------------------------------------
# Register clock pins by level
# ----------------------------------------------------------------

# SRAMs are left out, as the flow's own arrival reports leave them out.
# Each register's arrival is kept early, late and midway between them.
set registers [dict create]
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set level top
    regexp {^(u_part\d+)/} [get_full_name $pin] -> level
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    dict lappend registers $level [list $early $late [expr {($early + $late) / 2.0}]]
}

foreach level [concat top $partitions] {
    if {![dict exists $registers $level]} {
        error "no core_clk register found in $level"
    }
}

# ----------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------

# The pin itself is a port of the hierarchy, so its arrival is taken at
# the loads it drives inside the partition, which the pin's own wire
# reaches first.
set pin_arrival [dict create]
foreach instance $partitions {
    set loads [get_pins -quiet -of_objects [get_nets $instance/core_clk] -filter "direction == input"]
    set times {}
    foreach load $loads {
        if {[string match $instance/* [get_full_name $load]]} {
            lappend times [expr {([get_property $load arrival_min_rise] + [get_property $load arrival_max_rise]) / 2.0}]
        }
    }
    if {![llength $times]} {
        error "no load of $instance/core_clk inside the partition"
    }
    dict set pin_arrival $instance [tcl::mathfunc::min {*}$times]
}

# ----------------------------------------------------------------
# Summary
# ----------------------------------------------------------------

set summary [open $out_dir/clock_$corner.txt w]
puts $summary "corner $corner"
dict for {level entries} $registers {
    set early [lmap entry $entries { lindex $entry 0 }]
    set late  [lmap entry $entries { lindex $entry 1 }]
    set mid   [lmap entry $entries { lindex $entry 2 }]
    puts $summary [format "registers %s %d earliest %.4f latest %.4f min %.4f mean %.4f max %.4f" $level \
                       [llength $entries] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
                       [tcl::mathfunc::min {*}$mid] [expr {[tcl::mathop::+ {*}$mid] / [llength $mid]}] \
                       [tcl::mathfunc::max {*}$mid]]
}
dict for {instance time} $pin_arrival {
    puts $summary [format "pin %s %.4f" $instance $time]
}
close $summary

report_clock_latency -clock core_clk -digits 3 > $out_dir/clock_${corner}_latency.rpt
