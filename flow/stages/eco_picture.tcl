# ----------------------------------------------------------------
# eco_picture.tcl  ECO'd top with the changed cells marked
# ----------------------------------------------------------------

set build_dir $env(ECO_TOP_DIR)
set platform  $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir  $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef build/part/views/ceu_part.lef
read_def $build_dir/13_final.def

# Cells that the ECO added, by the names of its netlist stage
set file [open $build_dir/eco/new_cells.txt]
set names [lsearch -all -inline -not -exact [split [read $file] \n] ""]
close $file
foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_picture: $name is not in the final database"
    }
    gui::highlight_inst $name 0
}
puts "eco_picture: [llength $names] cells marked"

# The top's own logic lies in the south strip under the partitions
save_image -width 2400 -area {0 0 4248 230} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build_dir/13_eco.png
