# ----------------------------------------------------------------
# picture.tcl  picture of a placed level, by the open router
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
read_def $build_dir/6_detail_place.def

# Signal layers off, so that cells, SRAMs and straps show.
foreach layer {Metal2 Metal3 Metal4} {
    gui::set_display_controls "Layers/$layer" visible false
}
save_image -width 1600 $build_dir/6_detail_place.png
