# ----------------------------------------------------------------
# ir_lane_trial.tcl  routed top DEF with its lanes carried out
# ----------------------------------------------------------------

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $env(IR_PART_LEF)
read_def $env(IR_TOP_DEF)

source flow/stages/grid_lane_ends.tcl

write_def $env(IR_TRIAL_DEF)
