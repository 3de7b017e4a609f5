# ----------------------------------------------------------------
# power_grid.tcl  partition rails, TopMetal1 straps, SRAM straps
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

# TopMetal1 carries no partition signal, so its straps are wide and
# close. They are the partition's supply pins, which the top reaches
# from TopMetal2. Width, gap and pitch are whole TopMetal1 pitches.
set tm1 $tech_pitch(TopMetal1)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width [expr {2 * $tm1}] \
    -spacing [expr {4 * $tm1}] -pitch [expr {20 * $tm1}] -offset [expr {4 * $tm1}] \
    -snap_to_grid
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------

# Supply pins run upright on Metal4; Metal5 straps cross them and rise
# to TopMetal1. Metal5 is the only layer that signals can take across a
# strip, so the straps stay over the SRAMs. Width and pitch are whole
# Metal5 pitches.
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
