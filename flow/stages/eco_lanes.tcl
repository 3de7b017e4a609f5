# ----------------------------------------------------------------
# eco_lanes.tcl  top supply lanes carried to the die edges
# ----------------------------------------------------------------

source flow/setup.tcl
read_db $build_dir/11_eco_route.odb

# The chip meets the block's TopMetal2 straps at the west and east
# edges, but the lanes over the partitions stopped 28 to 51 um short of
# them on the released layout. Pins, vias and signal wires stay.
if {$env(ECO_LANE_ENDS)} {
    source flow/stages/grid_lane_ends.tcl
}

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 11_detail_route
