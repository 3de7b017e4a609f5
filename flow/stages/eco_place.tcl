# ----------------------------------------------------------------
# eco_place.tcl  new cells placed legally around locked ones
# ----------------------------------------------------------------

source flow/setup.tcl
source flow/$level/plan.tcl
read_db $build_dir/9_eco_netlist.odb

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set eco_dir $build_dir/eco
set reports $build_dir/reports

proc read_list {path} {
    set file  [open $path]
    set items [split [string trim [read $file]] \n]
    close $file
    return [lsearch -all -inline -not -exact $items ""]
}
set added        [read_list $eco_dir/placed_cells.txt]
set changed_nets [read_list $eco_dir/changed_nets.txt]

global_route -start_incremental

# ----------------------------------------------------------------
# Clock leaves of the new flops
# ----------------------------------------------------------------

# The router hangs a new flop on a leaf of the released tree, which can
# leave that leaf with more sinks than the tree builder gave any leaf
# (the cells' fanout limit). Such a flop moves to a leaf of the same
# clock net, gate or port that has room and already reaches that far.
# Where none does, it gets a new leaf: a copy of the full leaf's buffer,
# hung on the nearest net of the full leaf's parent level that has room,
# so that its clock arrives through as many buffers as its neighbours'.

# Root net, inversion and buffer depth of a net of the clock trees
proc tree_position {net} {
    set inverted 0
    set depth 0
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        incr depth
    }
    return [list [$net getName] $inverted $depth]
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    expr {abs($ix - $x) + abs($iy - $y)}
}

proc input_count {net} {
    llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]
}

set scan_masters [dict values $tech_scan_map]
set new_flops {}
foreach name [lsort $added] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] in $scan_masters} {
        lappend new_flops $inst
    }
}

# Released leaves and their parents: position, sinks and the reach of
# each leaf's driver
set leaves  [dict create]
set parents [dict create]
set leaf_limit 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || [$inst getName] in $added} continue
    set net  [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if {![dict exists $leaves $name]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver [$driver getInst]
        dict set leaves $name [dict create position [tree_position $net] sinks 0 reach 0 driver $driver]
        set parent [[$driver findITerm A] getNet]
        set parent_driver [$parent getFirstOutput]
        if {$parent_driver ne "NULL" && ![dict exists $parents [$parent getName]]} {
            dict set parents [$parent getName] [dict create position [tree_position $parent] \
                sinks [input_count $parent] driver [$parent_driver getInst]]
        }
    }
    lassign [$inst getLocation] x y
    dict set leaves $name reach [expr {max([dict get $leaves $name reach], \
                                           [distance [dict get $leaves $name driver] $x $y])}]
    dict set leaves $name sinks [expr {[dict get $leaves $name sinks] + 1}]
    set leaf_limit [expr {max($leaf_limit, [dict get $leaves $name sinks])}]
}

# Nearest entry of a table that matches a position, has room and, where
# reach is asked for, reaches (x, y)
proc nearest_with_room {table position x y use_reach} {
    global leaf_limit
    set nearest ""
    set best ""
    dict for {name entry} $table {
        if {[dict get $entry position] ne $position || [dict get $entry sinks] >= $leaf_limit} continue
        set span [distance [dict get $entry driver] $x $y]
        if {$use_reach && $span > [dict get $entry reach]} continue
        if {$best eq "" || $span < $best} {
            set best $span
            set nearest $name
        }
    }
    return $nearest
}

set rehung {}
set copies 0
foreach flop $new_flops {
    set clock_pin [$flop findITerm CLK]
    set leaf [$clock_pin getNet]
    if {[input_count $leaf] <= $leaf_limit} continue

    set position [tree_position $leaf]
    lassign [$flop getLocation] x y
    set target [nearest_with_room $leaves $position $x $y 1]
    if {$target eq ""} {
        set full_driver [[$leaf getFirstOutput] getInst]
        set parent_position [tree_position [[$full_driver findITerm A] getNet]]
        set parent [nearest_with_room $parents $parent_position $x $y 0]
        if {$parent eq ""} {
            error "eco_place: no net beside [[$full_driver findITerm A] getNet] has room for a leaf of [$flop getName]"
        }
        set copy [odb::dbInst_create $block [$full_driver getMaster] "clkbuf_eco_$copies"]
        set target "clknet_eco_$copies"
        set copy_net [odb::dbNet_create $block $target]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [$block findNet $parent]
        [$copy findITerm X] connect $copy_net
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        lappend added [$copy getName]
        lappend changed_nets $parent $target
        dict set parents $parent sinks [expr {[dict get $parents $parent sinks] + 1}]
        dict set leaves $target [dict create position $position sinks 0 driver $copy \
                                     reach [dict get $leaves [$leaf getName] reach]]
        incr copies
    }
    $clock_pin disconnect
    $clock_pin connect [$block findNet $target]
    dict set leaves $target sinks [expr {[dict get $leaves $target sinks] + 1}]
    lappend rehung [list [$flop getName] [$leaf getName] $target]
    lappend changed_nets [$leaf getName] $target
}
global_connect

# ----------------------------------------------------------------
# Legal places for the new cells
# ----------------------------------------------------------------

# Every released cell is locked, so that the placer and the legalizer
# move only the new ones; the fillers go and come back in the fill
# stage, by the same names wherever a gap is unchanged. The router's
# netlist update leaves new cells near one of their loads, which strung
# long wires on small gates, so they first take the places of least wire
# length among their locked neighbours.
remove_fillers

set released [dict create]
foreach inst [$block getInsts] {
    if {[$inst getName] in $added} continue
    dict set released [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

global_placement -skip_nesterov_place
detailed_placement

dict for {name state} $released {
    lassign $state status location
    set inst [$block findInst $name]
    $inst setPlacementStatus $status
}
check_placement -verbose

set moved {}
dict for {name state} $released {
    if {[[$block findInst $name] getLocation] ne [lindex $state 1]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "eco_place: [llength $moved] released cells moved, first [lindex $moved 0]"
}

# ----------------------------------------------------------------
# New registers into the scan chains
# ----------------------------------------------------------------

# Each new scan flop is spliced into a chain of its clock, ahead of the
# nearest released flop of that chain that is not a synchronizer's first
# stage: it takes over that flop's scan input and feeds the flop from
# its own output, so chain ends and scan ports stay as released. The
# chains of one clock must stay within one flop of each other, so each
# takes new flops up to an even share, the flops with most to lose by a
# farther chain choosing first.
proc clock_port {net} {
    global tech_clock_gate
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $tech_clock_gate} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Released chains: the members that remain, walked from each scan input
set successor [dict create]
set file [open $eco_dir/scan_links.txt]
while {[gets $file line] >= 0} {
    lassign [split $line \t] kind name source_kind source
    if {$kind eq "flop"} {
        dict set successor "$source_kind $source" $name
    }
}
close $file
set members [dict create]
set lengths [dict create]
dict for {clock chains} $plan_scan_chains {
    foreach chain $chains {
        set list {}
        set length 0
        set step "port scan_in\[$chain\]"
        while {[dict exists $successor $step]} {
            set name [dict get $successor $step]
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                incr length
                if {![regexp $plan_sync_first_stage $name]} {
                    lappend list $inst
                }
            }
            set step "flop $name"
        }
        dict set members $chain $list
        dict set lengths $chain $length
    }
}

proc nearest_member {chain x y} {
    global members
    set nearest ""
    set best ""
    foreach inst [dict get $members $chain] {
        set span [distance $inst $x $y]
        if {$best eq "" || $span < $best} {
            set best $span
            set nearest $inst
        }
    }
    list $nearest $best
}

# Chain and released flop for each new flop
set choices {}
foreach flop $new_flops {
    set clock [clock_port [[$flop findITerm CLK] getNet]]
    if {![dict exists $plan_scan_chains $clock]} {
        error "eco_place: [$flop getName] is clocked from $clock, which has no scan chain"
    }
    lassign [$flop getLocation] x y
    set options {}
    foreach chain [dict get $plan_scan_chains $clock] {
        lappend options [list $chain {*}[nearest_member $chain $x $y]]
    }
    set options [lsort -integer -index 2 $options]
    set regret [expr {[llength $options] > 1 ? [lindex $options 1 2] - [lindex $options 0 2] : 0}]
    lappend choices [list $flop $clock $regret $options]
}

# Room of each chain: its even share of its clock's flops, old and new
set new_count [dict create]
foreach choice $choices {
    dict incr new_count [lindex $choice 1]
}
set room [dict create]
dict for {clock count} $new_count {
    set chains [dict get $plan_scan_chains $clock]
    set total $count
    foreach chain $chains {
        incr total [dict get $lengths $chain]
    }
    set share [expr {($total + [llength $chains] - 1) / [llength $chains]}]
    foreach chain $chains {
        dict set room $chain [expr {$share - [dict get $lengths $chain]}]
    }
}

set splices {}
foreach choice [lsort -integer -decreasing -index 2 $choices] {
    lassign $choice flop clock regret options
    set taken ""
    foreach option $options {
        lassign $option chain nearest span
        if {$nearest ne "" && [dict get $room $chain] > 0} {
            set taken $option
            break
        }
    }
    if {$taken eq ""} {
        error "eco_place: no chain of $clock has room for [$flop getName]"
    }
    lassign $taken chain nearest span
    dict incr room $chain -1

    set link [[$nearest findITerm SCD] getNet]
    set output [[$flop findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm Q] connect $output
    }
    [$flop findITerm SCD] connect $link
    [$nearest findITerm SCD] disconnect
    [$nearest findITerm SCD] connect $output
    lappend splices [list [$flop getName] [$nearest getName] $chain [expr {double($span) / $dbu}]]
    lappend changed_nets [$link getName] [$output getName]
}

# ----------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------

# The router's update left the nets that it rewired without wires; the
# nets of the new cells and of the splices lose theirs here, and global
# routing gives them all new guides.
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend changed_nets [$net getName]
        }
    }
}
set changed_nets [lsort -unique $changed_nets]
set unwired 0
foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
global_route -end_incremental

# ----------------------------------------------------------------
# Lists and report
# ----------------------------------------------------------------

set file [open $eco_dir/reroute_nets.txt w]
foreach name $changed_nets {
    puts $file $name
}
close $file
set file [open $eco_dir/new_cells.txt w]
foreach name [lsort $added] {
    puts $file $name
}
close $file

set file [open $reports/10_eco_place.rpt w]
puts $file [format "%-24s %6d" "cells placed"        [llength $added]]
puts $file [format "%-24s %6d" "clock leaf copies"   $copies]
puts $file [format "%-24s %6d" "released cells moved" [llength $moved]]
puts $file [format "%-24s %6d" "nets to reroute"     [llength $changed_nets]]
puts $file [format "%-24s %6d" "wires removed here"  $unwired]
puts $file "\nnew cells"
foreach name [lsort $added] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $file [format "  %-60s %-18s %9.2f %9.2f" $name [[$inst getMaster] getName] \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $file "\nclock leaves of new flops (flop, router's leaf, leaf taken); largest released leaf $leaf_limit sinks"
foreach move $rehung {
    puts $file [format "  %-50s %-34s %s" {*}$move]
}
puts $file "\nscan splices (new flop, ahead of, chain, distance um)"
foreach splice $splices {
    puts $file [format "  %-50s %-50s %5s %8.2f" {*}$splice]
}
close $file
puts "eco_place: [llength $added] cells placed, [llength $splices] flops spliced,\
      [llength $changed_nets] nets to reroute"

save_stage 10_eco_place
