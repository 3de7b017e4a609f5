# ----------------------------------------------------------------
# setup.tcl  libraries and technology of a level
# ----------------------------------------------------------------

set level      $env(FLOW_LEVEL)
set build_dir  [expr {[info exists env(FLOW_DIR)] ? $env(FLOW_DIR) : "build/$level"}]
set top        [dict get {part ceu_part top ceu_top} $level]
set platform   $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir   $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $env(FLOW_THREADS)
source build/tech/cells.tcl
source build/tech/layers.tcl

# ----------------------------------------------------------------
# Views
# ----------------------------------------------------------------

set sram_masters {
    part {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
    top  {RM_IHPSG13_1P_256x32_c2_bm_bist}
}

# Placement is timed at the slow corner. Repair after the tree loads the
# slow and fast corners together (its script sets flow_corners first),
# and the partition's views are written one corner to a session.
set corner [expr {[info exists env(FLOW_CORNER)] ? $env(FLOW_CORNER) : "slow"}]
if {![info exists flow_corners]} {
    set flow_corners [list $corner]
}
if {[llength $flow_corners] > 1} {
    define_corners {*}$flow_corners
}
foreach corner_name $flow_corners {
    set scene       [expr {[llength $flow_corners] > 1 ? [list -corner $corner_name] : {}}]
    set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner_name]
    set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner_name]
    read_liberty {*}$scene $platform/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master [dict get $sram_masters $level] {
        read_liberty {*}$scene $sram_dir/lib/${master}_$sram_corner.lib
    }
    if {$level eq "top"} {
        read_liberty {*}$scene build/part/views/ceu_part_$corner_name.lib
    }
}

# ----------------------------------------------------------------
# Procedures shared by the stages
# ----------------------------------------------------------------

# Physical views, read by the floorplan alone; later stages take them
# from the database.
proc read_physical_views {} {
    global platform sram_dir sram_masters level
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master [dict get $sram_masters $level] {
        read_lef $sram_dir/lef/$master.lef
    }
    if {$level eq "top"} {
        read_lef build/part/views/ceu_part.lef
    }
}

# Constraints of the flow: scan_en and test_mode are left free, so that
# both the functional and the shift paths are timed and repaired.
proc read_constraints {} {
    global top level
    set ::ceu_mode flow
    read_sdc constraints/$top.sdc
    uplevel #0 {source build/tech/layer_rc.tcl}
    uplevel #0 [list source build/tech/layer_rc_$level.tcl]
    set_wire_rc -signal {*}[set ::tech_${level}_wire_rc]
    set_wire_rc -clock  {*}[set ::tech_${level}_clock_rc]
    set_routing_layers -signal [join [set ::tech_${level}_signal_layers] -] \
                       -clock  [join [set ::tech_${level}_clock_layers] -]
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}
