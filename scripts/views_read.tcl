# ----------------------------------------------------------------
# views_read.tcl  hand-off abstracts and netlists in the placer
# ----------------------------------------------------------------

set design    $env(VIEWS_DESIGN)
set task      $env(VIEWS_TASK)
set views     $env(VIEWS_DIR)
set summary   $env(VIEWS_SUMMARY)
set platform  $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir  $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams     {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set_thread_count $env(VIEWS_THREADS)
set file [open $summary w]
puts $file "design $design task $task"

# ----------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $srams {
    read_lef $sram_dir/lef/$master.lef
}
# The block's own views are left out where its netlist is read.
set blocks [dict get {
    ceu_part,read     {ceu_part}
    ceu_part,supplies {}
    ceu_top,read      {ceu_part ceu_top}
    ceu_top,supplies  {ceu_part}
} $design,$task]
foreach block $blocks {
    read_lef $views/$block/$block.lef
}

# ----------------------------------------------------------------
# Timing views of every corner
# ----------------------------------------------------------------

define_corners slow typ fast
foreach corner {slow typ fast} {
    set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master $srams {
        read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner.lib
    }
    foreach block $blocks {
        read_liberty -corner $corner $views/$block/${block}_$corner.lib
    }
}

# ----------------------------------------------------------------
# Netlist with supplies
# ----------------------------------------------------------------

# Every supply pin of every cell must meet a net.
if {$task eq "supplies"} {
    read_verilog $views/$design/${design}_pg.v
    link_design $design
    set instances 0
    set open_pins {}
    set supplies {}
    foreach instance [[ord::get_db_block] getInsts] {
        incr instances
        foreach iterm [$instance getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open_pins [$instance getName]/[[$iterm getMTerm] getName]
            } else {
                dict set supplies [[$iterm getNet] getName] 1
            }
        }
    }
    puts $file "instances $instances"
    puts $file "supplies [lsort [dict keys $supplies]]"
    puts $file "open_supply_pins [llength $open_pins] [lrange $open_pins 0 4]"
    close $file
    exit
}

# ----------------------------------------------------------------
# Design that uses the block
# ----------------------------------------------------------------

# The partition is read in the top's own routed layout. The top goes
# into a small test design, on the first site of a core about 50 um
# larger on each side, which is kept on the rows' grid.
if {$design eq "ceu_part"} {
    read_def $env(VIEWS_TOP_DEF)
} else {
    read_verilog $env(VIEWS_WRAPPER)
    link_design views_$design
    set master [[ord::get_db] findMaster $design]
    set width  [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set site   [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
    set margin_x [expr {ceil(50 / [ord::dbu_to_microns [$site getWidth]]) * [ord::dbu_to_microns [$site getWidth]]}]
    set margin_y [expr {ceil(50 / [ord::dbu_to_microns [$site getHeight]]) * [ord::dbu_to_microns [$site getHeight]]}]
    initialize_floorplan -site [$site getName] \
        -die_area [list 0 0 [expr {$width + 4 * $margin_x}] [expr {$height + 4 * $margin_y}]] \
        -core_area [list $margin_x $margin_y [expr {$width + 3 * $margin_x}] [expr {$height + 3 * $margin_y}]]
    place_macro -macro_name u_block -location [list $margin_x $margin_y] -orientation R0 -exact
}

# ----------------------------------------------------------------
# Summary
# ----------------------------------------------------------------

set master [[ord::get_db] findMaster $design]
puts $file [format "master %s size %.3f %.3f pins %d obstructions %d" $design \
                [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
                [llength [$master getMTerms]] [llength [$master getObstructions]]]
foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
        incr shapes [llength [$mpin getGeometry]]
    }
    puts $file "lef_pin [$mterm getName] [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]] $shapes"
}
foreach corner {slow typ fast} {
    set cell [get_lib_cells ${design}_$corner/$design]
    puts $file "liberty $corner pins [llength [get_lib_pins -of_objects $cell]]"
}

# Each instance of the block must be placed, linked to a timing view and
# have its signal pins on nets.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] ne $design} continue
    set box [$instance getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                      [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set open 0
    foreach iterm [$instance getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
    set view [get_property [get_cells [$instance getName]] liberty_cell]
    puts $file [format "instance %s %s inside %d open_pins %d liberty %s" [$instance getName] \
                    [string tolower [$instance getPlacementStatus]] $inside $open \
                    [expr {$view eq "" ? "none" : [get_name $view]}]]
}
close $file
