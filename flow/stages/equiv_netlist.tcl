# ----------------------------------------------------------------
# equiv_netlist.tcl  stitched netlist without its scan outputs
# ----------------------------------------------------------------

source flow/setup.tcl
if {[info exists env(EQUIV_DB)]} {
    read_db $env(EQUIV_DB)
} else {
    read_db $build_dir/5_scan_stitch.odb
}

# The RTL ties scan_out low and the layout drives it from the chains, so
# the equivalence check compares the design without those ports.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $env(EQUIV_NETLIST)
