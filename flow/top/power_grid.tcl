# ----------------------------------------------------------------
# power_grid.tcl  top TopMetal2 mesh, strip straps, SRAM straps
# ----------------------------------------------------------------

source flow/setup.tcl
read_db $build_dir/2_scan_swap.odb

# ----------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------

# TopMetal2 runs across the die and feeds the partitions. It lies
# parallel to the Metal1 rails, so vertical TopMetal1 straps tie the
# rails of the strip and the north margin up to it. Widths, gaps and
# pitches are whole pitches of their layers.
set tm1 $tech_pitch(TopMetal1)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width [expr {2 * $tm1}] \
    -spacing [expr {4 * $tm1}] -pitch [expr {20 * $tm1}] -offset [expr {4 * $tm1}] \
    -snap_to_grid

# The TopMetal2 straps keep to the lanes that each partition leaves free
# of its own TopMetal2 fill, so they are placed from the partitions'
# lower edge and not snapped to the track grid. The offset places a
# strap's center line.
source flow/stages/mesh_lanes.tcl
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set part_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ceu_part"} {
        lappend part_edges [[$inst getBBox] yMin]
    }
}
if {[llength [lsort -unique $part_edges]] != 1} {
    error "power_grid: the partitions do not share one lower edge: $part_edges"
}
set core_bottom [[$block getCoreArea] yMin]
set mesh_offset [expr {fmod(([lindex $part_edges 0] - $core_bottom) / double($dbu) + $mesh_phase \
                            + $mesh_width / 2.0, $mesh_pitch)}]
if {$mesh_offset < 0} {
    set mesh_offset [expr {$mesh_offset + $mesh_pitch}]
}
add_pdn_stripe -grid core -layer TopMetal2 -width $mesh_width \
    -spacing $mesh_gap -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------

# Their supply pins are TopMetal1 straps; the mesh above joins them in
# the lanes, at the same heights as the core grid's straps.
define_pdn_grid -name part -macro -cells {ceu_part} -grid_over_boundary
add_pdn_stripe -grid part -layer TopMetal2 -width $mesh_width \
    -spacing $mesh_gap -pitch $mesh_pitch -offset [expr {$mesh_phase + $mesh_width / 2.0}]
add_pdn_connect -grid part -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------
# Pointer SRAM
# ----------------------------------------------------------------

set m5 $tech_pitch(Metal5)
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width [expr {4 * $m5}] \
    -spacing [expr {8 * $m5}] -pitch [expr {40 * $m5}] -offset [expr {6 * $m5}] \
    -snap_to_grid
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------
# Straps cut by the core's edge
# ----------------------------------------------------------------

# The core's edge cuts the last strap of the mesh to a narrow one that
# stands closer than 5 um to a full strap beside it, which the deck's
# wide-line spacing rule (TM2.bR: 5 um beside a line wider than 5 um over
# a run of more than 50 um) forbids. It still carries the margin's rails,
# so it is kept 5 um from the full straps on both sides and widened into
# the room between them, up to a full strap's width.
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set full_width [expr {round($mesh_width * $dbu)}]
set wide_space [expr {round(5.0 * $dbu)}]
set min_width  [expr {round(2.0 * $dbu)}]
set die_top    [expr {[[$block getDieArea] yMax] - round(1.0 * $dbu)}]
set die_bottom [expr {[[$block getDieArea] yMin] + round(1.0 * $dbu)}]
set full {}
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top_metal2 &&
                [$box yMax] - [$box yMin] >= $full_width} {
                lappend full [list [$box yMin] [$box yMax]]
            }
        }
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set narrow {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top_metal2 &&
                [$box yMax] - [$box yMin] < $full_width} {
                lappend narrow [list $wire $box]
            }
        }
    }
    foreach item $narrow {
        lassign $item wire box
        set bottom [$box yMin]
        set top    [$box yMax]
        # The room between the nearest full straps below and above, each
        # kept 5 um off
        set low  $die_bottom
        set high $die_top
        foreach strap $full {
            lassign $strap strap_bottom strap_top
            if {$strap_top <= $bottom} {
                set low [expr {max($low, $strap_top + $wide_space)}]
            }
            if {$strap_bottom >= $top} {
                set high [expr {min($high, $strap_bottom - $wide_space)}]
            }
        }
        if {$bottom >= $low && $top <= $high} {
            continue
        }
        set bottom [expr {max($bottom, $low)}]
        set top    [expr {min($top, $high)}]
        if {[$box yMin] < $low} {
            set top    [expr {min($high, max($top, $bottom + $full_width))}]
        }
        if {[$box yMax] > $high} {
            set bottom [expr {max($low, min($bottom, $top - $full_width))}]
        }
        if {$top - $bottom < $min_width} {
            error "power_grid: no room for the cut TopMetal2 strap of $name at [expr {[$box yMin] / double($dbu)}] um"
        }
        odb::dbSBox_create $wire $top_metal2 [$box xMin] $bottom [$box xMax] $top STRIPE
        odb::dbSBox_destroy $box
        puts [format "power_grid: cut TopMetal2 strap of %s moved to %.2f to %.2f um" \
                  $name [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
    }
}

# ----------------------------------------------------------------
# Straps to the grid's edges
# ----------------------------------------------------------------

# The core grid's TopMetal2 straps stop short of a block that obstructs
# TopMetal2, and the partition grid's stop at its supply pins, which
# leaves each lane open at every partition edge and short of the west
# and east edges. Every strap is drawn again whole, out to the ends of
# the straps that cross the south strip, where the chip meets the block.
set grid_west  {}
set grid_east  {}
set straps     [dict create]
set blockers   {}
foreach name {VDD VSS} {
    dict set straps $name [dict create]
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_metal2} {
                continue
            }
            lappend blockers [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set grid_west [expr {$grid_west eq "" ? [$box xMin] : min($grid_west, [$box xMin])}]
            set grid_east [expr {$grid_east eq "" ? [$box xMax] : max($grid_east, [$box xMax])}]
            dict set straps $name [list [$box yMin] [$box yMax]] 1
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] ne $top_metal2} {
            continue
        }
        if {[$inst getOrient] ne "R0"} {
            error "power_grid: [$inst getName] is placed [$inst getOrient]; only R0 is read"
        }
        lassign [$inst getLocation] inst_x inst_y
        lappend blockers [list [$inst getName] \
                              [expr {$inst_x + [$obstruction xMin]}] [expr {$inst_y + [$obstruction yMin]}] \
                              [expr {$inst_x + [$obstruction xMax]}] [expr {$inst_y + [$obstruction yMax]}]]
    }
}

# A strap drawn whole must not meet TopMetal2 of the other rail or a
# partition's TopMetal2 obstruction.
foreach name {VDD VSS} {
    set lanes [odb::dbSWire_create [$block findNet $name] ROUTED]
    foreach key [dict keys [dict get $straps $name]] {
        lassign $key bottom top
        foreach blocker $blockers {
            lassign $blocker owner x0 y0 x1 y1
            if {$owner ne $name && $x0 < $grid_east && $grid_west < $x1 && $y0 < $top && $bottom < $y1} {
                error "power_grid: the $name strap at [expr {$bottom / double($dbu)}] um meets TopMetal2 of $owner"
            }
        }
        odb::dbSBox_create $lanes $top_metal2 $grid_west $bottom $grid_east $top STRIPE
    }
    puts [format "power_grid: %d TopMetal2 straps of %s drawn whole from %.2f to %.2f um" \
              [dict size [dict get $straps $name]] $name [expr {$grid_west / double($dbu)}] \
              [expr {$grid_east / double($dbu)}]]
}

# ----------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------

# No layer lies above TopMetal2, so the chip meets the straps only at
# the west and east ends. Those ends, one strap width long, are the pins.
# The pins that pdngen made from its own pieces are removed first, since
# they stand where the chip cannot reach them.
set pin_length [expr {round($mesh_width * $dbu)}]
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "power_grid: no $name pin to place"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach key [lsort -integer -index 0 [dict keys [dict get $straps $name]]] {
        lassign $key bottom top
        foreach {x0 x1} [list $grid_west [expr {$grid_west + $pin_length}] \
                             [expr {$grid_east - $pin_length}] $grid_east] {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $top_metal2 $x0 $bottom $x1 $top
            $bpin setPlacementStatus FIRM
        }
    }
    puts "power_grid: [llength [$bterm getBPins]] TopMetal2 pin shapes of $name at the strap ends"
}

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_power_grid
