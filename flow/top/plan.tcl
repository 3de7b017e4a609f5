# ----------------------------------------------------------------
# plan.tcl  top floorplan and scan targets
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------

set plan_channel            29.76   ;# plain channel between partitions, 62 sites
set plan_side_margin        20.16   ;# west and east of the partition row
set plan_north_margin       30.24   ;# rows for tributary buffers and diodes
set plan_strip_height       200.34  ;# top logic and the pointer SRAM
set plan_part_keepout       7.56    ;# rows kept clear under partition pins
set plan_halo               40.0    ;# keep-out around the SRAM
set plan_utilization_low    0.75    ;# cells, SRAM and partitions over the die
set plan_utilization        0.88

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------

# The partitions stand west to east in name order along the north. The
# pointer SRAM lies on the south edge under the pointer logic, its pins
# facing north into the strip.
set plan_partitions         {u_part0 u_part1 u_part2 u_part3}
set plan_macros {
    tu_ptr *u_ptr_ram*  RM_IHPSG13_1P_256x32_c2_bm_bist  MX
}
set plan_sram_x             600.0

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------

set plan_pin_sides {
    core_clk      south
    core_rst_n    south
    tbus_*        west
    reg_*         south
    trib_*        north
    scan_*        south
    test_mode     south
}
set plan_clock_pin_x        20.16   ;# southwest corner

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------

# chains of each clock; 0 to 7 run inside the partitions
set plan_scan_chains        {core_clk {8 9} tbus_clk {10} reg_clk {11}}

# first stage of a synchronizer, which no chain may end on
set plan_sync_first_stage   {(^|\.)stage1(\$|$)}

# ----------------------------------------------------------------
# Layers
# ----------------------------------------------------------------

set plan_signal_layers      {Metal2 Metal3 Metal4 Metal5 TopMetal1}
set plan_grid_layers        {Metal1 Metal5 TopMetal1 TopMetal2}
set plan_pin_layers         {Metal3 Metal4}

# ----------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------

set plan_spare_share        0.01    ;# spares over the placed cells
