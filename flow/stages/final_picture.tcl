# ----------------------------------------------------------------
# final_picture.tcl  picture of a routed level, by the open router
# ----------------------------------------------------------------

set level     $env(FLOW_LEVEL)
set build_dir build/$level
set platform  $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir  $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_dir/lef/RM_IHPSG13_1P_{64x64,512x32,256x32}_c2_bm_bist.lef] {
    read_lef $lef
}
if {$level eq "top"} {
    read_lef build/part/views/ceu_part.lef
}
read_def $build_dir/13_final.def

# Fill and the supply straps are hidden, so that cells and signal
# wires show.
save_image -width 2000 \
    -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build_dir/13_final.png
