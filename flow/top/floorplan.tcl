# ----------------------------------------------------------------
# floorplan.tcl  top outline, partition row, SRAM and pins
# ----------------------------------------------------------------

source flow/setup.tcl
source flow/top/plan.tcl

read_physical_views
read_verilog $build_dir/synth/synth.v
link_design $top

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------
# Outline from the partition
# ----------------------------------------------------------------

set part_master [$db findMaster ceu_part]
set part_width  [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]

set site_width 0.48
set row_height 3.78
set width  [expr {2 * $plan_side_margin + 4 * $part_width + 3 * $plan_channel}]
set width  [expr {ceil($width / $site_width) * $site_width}]
set height [expr {$plan_strip_height + $part_height + $plan_north_margin}]
set height [expr {ceil($height / $row_height) * $row_height}]

set core_area [list [expr {2 * $site_width}] $row_height \
                    [expr {$width - 2 * $site_width}] [expr {$height - $row_height}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core_area -site CoreSite
source build/tech/tracks.tcl
read_constraints

puts [format "floorplan: top %.2f x %.2f um, partition %.2f x %.2f um" $width $height $part_width $part_height]

# ----------------------------------------------------------------
# Pointer SRAM
# ----------------------------------------------------------------

foreach {name pattern master orientation} $plan_macros {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $pattern"
    }
    set sram [lindex $found 0]
    set sram_width  [expr {[[$sram getMaster] getWidth] / double($dbu)}]
    set sram_height [expr {[[$sram getMaster] getHeight] / double($dbu)}]
    set sram_x [expr {round($plan_sram_x / $site_width) * $site_width}]
    set sram_y $row_height
    place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation $orientation -exact
    $sram setPlacementStatus FIRM
    puts [format "floorplan: %-8s %s at %8.2f %8.2f %s" $name [$sram getName] $sram_x $sram_y $orientation]
}

# The SRAM's halo comes off the rows before the partitions are placed,
# since cut_rows takes one halo for every macro and the partitions need
# rows right up to them.
cut_rows -halo_width_x $plan_halo -halo_width_y $plan_halo

# ----------------------------------------------------------------
# Partition row
# ----------------------------------------------------------------

# Every copy sits on the same site and row phase, so its pins and straps
# land on the top's tracks alike.
set part_y $plan_strip_height
set index 0
foreach name $plan_partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "ceu_part"} {
        error "floorplan: $name is no instance of ceu_part"
    }
    set x [expr {$plan_side_margin + $index * ($part_width + $plan_channel)}]
    set x [expr {round($x / $site_width) * $site_width}]
    place_macro -macro_name $name -location [list $x $part_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set part_x($name) $x
    puts [format "floorplan: %-8s at %8.2f %8.2f R0" $name $x $part_y]
    incr index
}
set part_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ceu_part"} { incr part_count }
}
if {$part_count != [llength $plan_partitions]} {
    error "floorplan: $part_count partitions in the netlist, [llength $plan_partitions] planned"
}

# ----------------------------------------------------------------
# Rows, channels and keep-outs
# ----------------------------------------------------------------

# The rows leave the channels, the side margins and one row height
# above and below each partition: a Metal1 rail that ends on or runs
# along a partition's edge touches the abstract's obstruction, which
# the router's check counts as a short.
cut_rows -halo_width_x $plan_channel -halo_width_y $row_height

# Channels and side margins stay plain, the SRAM keeps its halo, and a
# few rows under each partition stay clear for its pins.
set row_top [expr {$part_y + $part_height}]
set previous_end [lindex $core_area 0]
foreach name $plan_partitions {
    create_blockage -region [list $previous_end $part_y $part_x($name) $row_top]
    create_blockage -region [list $part_x($name) [expr {$part_y - $plan_part_keepout}] \
                                  [expr {$part_x($name) + $part_width}] $part_y]
    set previous_end [expr {$part_x($name) + $part_width}]
}
create_blockage -region [list $previous_end $part_y [lindex $core_area 2] $row_top]
create_blockage -region [list [expr {$sram_x - $plan_halo}] $sram_y \
                              [expr {$sram_x + $sram_width + $plan_halo}] \
                              [expr {$sram_y + $sram_height + $plan_halo}]]

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------

set layer_ns $tech_top_pin_layer_ns
set layer_ew $tech_top_pin_layer_ew

# core_clk and its reset at the southwest corner.
place_pin -pin_name core_clk   -layer $layer_ns -location [list $plan_clock_pin_x 0] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $layer_ns -location [list [expr {$plan_clock_pin_x + 9.6}] 0] \
    -force_to_die_boundary

# Tributaries straight above the partition pins that drive them.
foreach name $plan_partitions {
    set inst [$block findInst $name]
    set part_index [string range $name end end]
    foreach port {trib_data trib_strobe} {
        for {set channel 0} {$channel < 21} {incr channel} {
            set pin [$inst findITerm "$port\[$channel\]"]
            set box [$pin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set bit [expr {21 * $part_index + $channel}]
            place_pin -pin_name "$port\[$bit\]" -layer $layer_ns -location [list $x $height] \
                -force_to_die_boundary
        }
    }
}

# Telecom Bus on the west edge beside the strip, register port and test
# on the south edge, each pin where the released layout has it, so that
# a new layout of the top keeps the chip's pin places.
source flow/top/pin_places.tcl

save_stage 1_floorplan
