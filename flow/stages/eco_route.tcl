# ----------------------------------------------------------------
# eco_route.tcl  changed nets routed, repair where they need it
# ----------------------------------------------------------------

set flow_corners {slow fast}
source flow/setup.tcl
source flow/margins.tcl
source flow/stages/reports.tcl
read_db $build_dir/10_eco_place.odb

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells -quiet $tech_dont_use]

set block   [ord::get_db_block]
set eco_dir $build_dir/eco
set reports $build_dir/reports
file mkdir $reports

proc read_list {path} {
    set file  [open $path]
    set items [lsearch -all -inline -not -exact [split [read $file] \n] ""]
    close $file
    return $items
}
set reroute [read_list $eco_dir/reroute_nets.txt]
set new_cells [dict create]
foreach name [read_list $eco_dir/new_cells.txt] {
    dict set new_cells $name 1
}

# A wire is known by a checksum of its path and via points, as the
# decoder walks them; the netlist stage wrote the released ones.
proc wire_shapes {} {
    set shapes  [dict create]
    set decoder [odb::dbWireDecoder]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        set points {}
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            lappend points $opcode [$decoder getPoint]
        }
        dict set shapes [$net getName] [zlib crc32 $points]
    }
    return $shapes
}

set released_wires [dict create]
set file [open $eco_dir/released_wires.txt]
while {[gets $file line] >= 0} {
    dict set released_wires {*}[split $line \t]
}
close $file

# ----------------------------------------------------------------
# Timing at sign-off's RC corners
# ----------------------------------------------------------------

# The flow's extraction is nominal, and the new logic's long wires on
# small gates read up to 0.52 ns slower at sign-off's maximum RC than
# there (first ECO of the C3 and C1 fixes). Each corner is therefore
# timed on the extraction scaled as sign-off scales it.
proc time_corners {} {
    global eco_dir platform env
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    write_spef $eco_dir/route_nom.spef
    foreach {corner rc scale} [list slow max $env(ECO_RC_SCALE_MAX) fast min $env(ECO_RC_SCALE_MIN)] {
        exec python3 scripts/flat_timing_spef.py $eco_dir/route_nom.spef $eco_dir/route_$rc.spef \
            --capacitance $scale
        read_spef -corner $corner $eco_dir/route_$rc.spef
    }
}

proc worst_slack {path} {
    with_output_to_variable text { report_worst_slack -$path -digits 3 }
    if {![regexp {worst slack \S+ (\S+)} $text -> slack]} {
        error "eco_route: no worst $path slack in '$text'"
    }
    return $slack
}

proc limit_violations {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    return [regexp -all -line {VIOLATED} $text]
}

# ----------------------------------------------------------------
# Routes
# ----------------------------------------------------------------

detailed_route -output_drc $reports/11_drc_first.rpt -verbose 1
time_corners
report_stage 11_eco_route_first

# ----------------------------------------------------------------
# Repair where the change needs it
# ----------------------------------------------------------------

# Repair may work on the rerouted nets, the new cells, the released
# cells that drive those nets, and the cells and nets of the paths that
# miss a margin: the release met every margin, so a path that misses one
# now carries the change. The patch hangs new loads on released drivers
# and puts new logic behind long released paths, which then bind. Every
# other cell and net is dont_touch for its span, and the legalizer may
# move only the new and resized cells. Up to three rounds, each routed
# and timed again.
proc path_objects {path_delay margin} {
    set cells {}
    set nets {}
    foreach end [find_timing_paths -path_delay $path_delay -slack_max $margin \
                     -group_path_count 10000 -endpoint_path_count 1] {
        foreach pin [[$end path] pins] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                lappend nets [get_full_name $net]
            }
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell ne ""} {
                lappend cells [get_full_name $cell]
            }
        }
    }
    list [lsort -unique $cells] [lsort -unique $nets]
}

set released_masters [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        dict set released_masters [$inst getName] [[$inst getMaster] getName]
    }
}

set setup_slack  [worst_slack max]
set hold_slack   [worst_slack min]
set limit_misses [limit_violations]
set first [list $setup_slack $hold_slack $limit_misses]
puts [format "eco_route: setup %.3f ns, hold %.3f ns, %d limit violations" {*}$first]

set rounds 0
while {$rounds < 3 && ($setup_slack < $margin(detail_route) || $hold_slack < $margin(hold) || $limit_misses > 0)} {
    incr rounds
    set open_nets  [dict create]
    set open_cells $new_cells
    foreach name $reroute {
        dict set open_nets $name 1
        set net [$block findNet $name]
        if {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
            dict set open_cells [[$driver getInst] getName] 1
        }
    }
    foreach {path_delay path_margin} [list max $margin(detail_route) min $margin(hold)] {
        lassign [path_objects $path_delay $path_margin] cells nets
        foreach name $cells {
            dict set open_cells $name 1
        }
        foreach name $nets {
            dict set open_nets $name 1
        }
    }
    set placed_cells [dict create]
    set held {}
    foreach inst [$block getInsts] {
        dict set placed_cells [$inst getName] 1
        if {![dict exists $open_cells [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $margin(detail_route) -skip_pin_swap
    unset_dont_use [get_lib_cells $tech_delay_cells]
    repair_timing -hold -hold_margin $margin(hold) -skip_pin_swap
    set_dont_use [get_lib_cells $tech_delay_cells]
    foreach object $held {
        $object setDoNotTouch 0
    }
    foreach inst [$block getInsts] {
        if {[dict exists $placed_cells [$inst getName]]} continue
        dict set new_cells [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend reroute [[$iterm getNet] getName]
            }
        }
    }
    set reroute [lsort -unique $reroute]

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $released_masters $name] &&
            [dict get $released_masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # A resized cell has pins of other shapes, so its nets are rerouted.
    dict for {name master} $released_masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] eq $master} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend reroute [$net getName]
        }
    }
    set reroute [lsort -unique $reroute]
    global_route -end_incremental
    detailed_route -output_drc $reports/11_drc.rpt -verbose 1

    time_corners
    set setup_slack  [worst_slack max]
    set hold_slack   [worst_slack min]
    set limit_misses [limit_violations]
    puts [format "eco_route: round %d, setup %.3f ns, hold %.3f ns, %d limit violations" \
              $rounds $setup_slack $hold_slack $limit_misses]
}
if {$rounds == 0 && [file exists $reports/11_drc_first.rpt]} {
    file copy -force $reports/11_drc_first.rpt $reports/11_drc.rpt
}
if {$setup_slack < 0 || $hold_slack < 0 || $limit_misses > 0} {
    error [format "eco_route: after %d rounds setup %.3f ns, hold %.3f ns, %d limit violations" \
               $rounds $setup_slack $hold_slack $limit_misses]
}
check_antennas -report_file $reports/11_antenna.rpt

# ----------------------------------------------------------------
# Rerouted nets
# ----------------------------------------------------------------

# Any net whose wire differs from the release's, those that the router
# moved out of the way included.
set wires_after [wire_shapes]
set reroute_set [dict create]
foreach name $reroute {
    dict set reroute_set $name 1
}
set rerouted {}
set beside {}
dict for {name crc} $wires_after {
    if {![dict exists $released_wires $name] || [dict get $released_wires $name] ne $crc} {
        lappend rerouted $name
        if {![dict exists $reroute_set $name]} {
            lappend beside $name
        }
    }
}
set resized {}
dict for {name master} $released_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
        lappend resized "$name $master [[$inst getMaster] getName]"
    }
}

set unwired 0
dict for {name crc} $released_wires {
    if {[$block findNet $name] eq "NULL"} {
        incr unwired
    }
}
set file [open $reports/11_eco_route.rpt w]
puts $file [format "%-28s %6d" "nets to reroute"           [llength $reroute]]
puts $file [format "%-28s %6d" "nets rerouted"             [llength $rerouted]]
puts $file [format "%-28s %6d" "of them beside the change" [llength $beside]]
puts $file [format "%-28s %6d" "released nets removed"     $unwired]
puts $file [format "%-28s %6d" "released cells resized"    [llength $resized]]
puts $file [format "%-28s %6d" "repair rounds"             $rounds]
puts $file [format "%-28s %9.3f %9.3f" "setup slack first, last (ns)" [lindex $first 0] $setup_slack]
puts $file [format "%-28s %9.3f %9.3f" "hold slack first, last (ns)"  [lindex $first 1] $hold_slack]
puts $file "slacks at sign-off's RC corners: maximum at the slow corner, minimum at the fast"
puts $file "\nreleased cells resized (cell, released, now)"
foreach line $resized {
    puts $file [format "  %-40s %-20s %s" {*}$line]
}
puts $file "\nnets rerouted beside the change"
foreach name [lsort $beside] {
    puts $file "  $name"
}
close $file

# Extraction drops the router's patches, so it runs after the save.
save_stage 11_eco_route
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 11_detail_route
