# ----------------------------------------------------------------
# grid_lane_ends.tcl  TopMetal2 lanes carried out to the die edges
# ----------------------------------------------------------------

# Sourced on the top's routed database. The lanes over the partitions
# stop 31 to 51 um inside the west and east edges, where the chip's
# straps cannot reach them. Each lane is extended in its own corridor to
# the margin that the full straps keep (0.96 um), on the lanes' own
# special wire. Pins, vias and every other shape stay as they are.

set block      [ord::get_db_block]
set tech       [ord::get_db_tech]
set dbu        [$block getDbUnitsPerMicron]
set top_metal2 [$tech findLayer TopMetal2]
set die        [$block getDieArea]
set edge_gap   [expr {round(0.96 * $dbu)}]
set west_end   [expr {[$die xMin] + $edge_gap}]
set east_end   [expr {[$die xMax] - $edge_gap}]

# ----------------------------------------------------------------
# TopMetal2 on the way
# ----------------------------------------------------------------

# Every TopMetal2 shape of the supply nets, and the partitions'
# TopMetal2 obstructions placed in the top, as {net x0 y0 x1 y1}
set blockers {}
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top_metal2} {
                lappend blockers [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set shapes {}
    if {[$master isBlock]} {
        foreach obstruction [$master getObstructions] {
            if {[$obstruction getTechLayer] eq $top_metal2} {
                lappend shapes $obstruction
            }
        }
    }
    if {$shapes eq ""} {
        continue
    }
    if {[$inst getOrient] ne "R0"} {
        error "grid_lane_ends: [$inst getName] is placed [$inst getOrient]; only R0 is read"
    }
    lassign [$inst getLocation] inst_x inst_y
    foreach obstruction $shapes {
        lappend blockers [list [$inst getName] \
                              [expr {$inst_x + [$obstruction xMin]}] [expr {$inst_y + [$obstruction yMin]}] \
                              [expr {$inst_x + [$obstruction xMax]}] [expr {$inst_y + [$obstruction yMax]}]]
    }
}

proc lane_end_clear {net x0 y0 x1 y1} {
    global blockers
    foreach blocker $blockers {
        lassign $blocker owner bx0 by0 bx1 by1
        if {$owner eq $net} {
            continue
        }
        if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} {
            error "grid_lane_ends: the $net lane end ($x0 $y0 $x1 $y1) meets TopMetal2 of $owner"
        }
    }
}

# ----------------------------------------------------------------
# Lane ends
# ----------------------------------------------------------------

set extended 0
foreach name {VDD VSS} {
    set net  [$block findNet $name]
    set rows [dict create]
    set home [dict create]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_metal2} {
                continue
            }
            set key  [list [$box yMin] [$box yMax]]
            set span [list [$box xMin] [$box xMax]]
            if {[dict exists $rows $key]} {
                lassign [dict get $rows $key] left right
                set span [list [expr {min($left, [$box xMin])}] [expr {max($right, [$box xMax])}]]
            }
            dict set rows $key $span
            if {![dict exists $home $key] || [$box xMax] - [$box xMin] > [lindex [dict get $home $key] 1]} {
                dict set home $key [list $wire [expr {[$box xMax] - [$box xMin]}]]
            }
        }
    }
    set count 0
    dict for {key span} $rows {
        lassign $key bottom top
        lassign $span left right
        set wire [lindex [dict get $home $key] 0]
        if {$left > $west_end} {
            lane_end_clear $name $west_end $bottom $left $top
            odb::dbSBox_create $wire $top_metal2 $west_end $bottom $left $top STRIPE
            incr count
        }
        if {$right < $east_end} {
            lane_end_clear $name $right $bottom $east_end $top
            odb::dbSBox_create $wire $top_metal2 $right $bottom $east_end $top STRIPE
            incr count
        }
    }
    puts "grid_lane_ends: $count TopMetal2 lane ends of $name carried to the die edges"
    incr extended $count
}
if {$extended == 0} {
    error "grid_lane_ends: no lane stops short of the edges; nothing was changed"
}
