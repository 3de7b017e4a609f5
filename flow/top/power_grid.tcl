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
set tm2 $tech_pitch(TopMetal2)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width [expr {2 * $tm1}] \
    -spacing [expr {4 * $tm1}] -pitch [expr {20 * $tm1}] -offset [expr {4 * $tm1}] \
    -snap_to_grid
add_pdn_stripe -grid core -layer TopMetal2 -width [expr {2 * $tm2}] \
    -spacing [expr {4 * $tm2}] -pitch [expr {16 * $tm2}] -offset [expr {2 * $tm2}] \
    -snap_to_grid
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------

# Their supply pins are TopMetal1 straps; the mesh above joins them.
define_pdn_grid -name part -macro -cells {ceu_part} -grid_over_boundary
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
# Checks
# ----------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_power_grid
