# ----------------------------------------------------------------
# netlist_from_def.tcl  Verilog netlist of a placed or routed DEF
# ----------------------------------------------------------------

set level     $env(FLOW_LEVEL)
set platform  $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef  $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set srams     [dict get {
    part {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
    top  {RM_IHPSG13_1P_256x32_c2_bm_bist}
} $level]

# ----------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $srams {
    read_lef $sram_lef/$master.lef
}
if {$level eq "top"} {
    read_lef $env(CHECK_PART_LEF)
}
read_def $env(CHECK_DEF)

# ----------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------

write_verilog $env(CHECK_NETLIST)
