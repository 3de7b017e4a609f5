# ----------------------------------------------------------------
# ceu_top_eco.toml  sign-off settings of the top after its ECO
# ----------------------------------------------------------------
include = "signoff/ceu_top.limits.toml"
design  = "build/eco/src/design.json"

[files]
synth = "build/top_eco/synth/synth.v"
def   = "build/top_eco/13_final.def"
gds   = "build/top_eco/14_filled.gds"

# ----------------------------------------------------------------
# Released layout
# ----------------------------------------------------------------
# The ECO starts from the released routed top. Pins, pin order and
# outline stay, so the integrator's abstract and floorplan hold. The
# clock tree stays but for the eighteen registers that the fixes add
# (the partition counts of C3, the phase flags of C2 and the H4 marks
# of F3) and the five leaf buffers that clock them, since the leaves
# nearest to them already had as many sinks as the tree gives a leaf.
[frozen]
start  = "build/top/13_final.def"
keep   = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_tu_ptr.partition_generation*", "u_payload_map.phase_unknown*", "u_payload_map.h4_set*",
          "clkbuf_eco_*"]
reason = "the fixes add eighteen registers, and the new clock leaf buffers that clock them"

# ----------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------
# Bounds of this ECO, not of the specification, from the ECO stage's
# reports on the patch of release 1.1:
#   netlist update       210 gates, 17 tie cells, 18 registers added;
#                        19 gates removed
#   clock leaves           5 buffers
#   repair                15 fanout and 8 hold buffers; 26 released
#                        cells upsized on the new logic's paths, 10 of
#                        them shifted by up to 10 um to fit
#   placement            every other released cell locked
#   routing              508 nets changed by the ECO, 98 neighbours
#                        moved by the router, 12 released nets removed
#   supply               VDD and VSS, whose lanes reach the die edges
[[goal]]
figure = "cells_added"
max = 273                      # 245 + 5 + 23

[[goal]]
figure = "cells_removed"
max = 19

[[goal]]
figure = "cells_resized"
max = 26

[[goal]]
figure = "cells_moved"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 620                      # 508 + 98 + 12 + 2

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ceu_top.sdc"]
vars = { ceu_mode = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/ceu_top.sdc"]
vars = { ceu_mode = "shift" }

# ----------------------------------------------------------------
# Macros and the hardened partition
# ----------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "ceu_part"
lef  = "build/part/views/ceu_part.lef"
gds  = "build/part/14_filled.gds"
lib  = { slow = "build/part/views/ceu_part_slow.lib", typical = "build/part/views/ceu_part_typ.lib", fast = "build/part/views/ceu_part_fast.lib" }

# ----------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------
[[timing.offset]]
name   = ["u_part0", "u_part1", "u_part2", "u_part3"]
reason = "each partition's registers sit about 1.4 ns behind its clock pin at the slow corner, at the mean arrival of the top's own registers, and launch the trib outputs and the partition scan ports"

[[timing.port]]
name      = ["scan_*", "test_mode"]
input_ns  = [0.1, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name     = ["tbus_*"]
modes    = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name      = ["trib_*"]
modes     = ["shift"]
output_ns = [0.0, 4.3]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------
[[rebuilt]]
committed = "flow/tech/sg13g2/*.tcl"
built     = "build/tech/*.tcl"

# ----------------------------------------------------------------
# Decks
# ----------------------------------------------------------------
# The kit's extra rules run at the top too, although it holds over 10,000
# cells of its own, above which a release run leaves them out.
[decks]
extra_rules = true

# ----------------------------------------------------------------
# Clock-domain crossings, specification section 5
# ----------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "tbus_rst_n", "reg_rst_n"]
reason = "each reset asserts asynchronously and is released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from   = ["u_rst_ctrl.tbus_ready"]
reason = "the core reset indication, synchronized into tbus_clk, holds the FIFO's write side in reset so that both pointers restart together"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tbus_fifo.write_gray", "u_tbus_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_if.request", "u_reg_if.core_ack", "u_reg_if.reg_ack"]
reason = "four-phase register handshake: request, core acknowledge and held acknowledge each cross through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_ctrl.core_ready"]
reason = "the end of the core's clearing pass, a level that enables the FIFO's write side"

[[crossing]]
scheme = "qualified"
from   = ["u_tbus_fifo.entry"]
reason = "FIFO words are read only behind the synchronized write pointer, and are held from their write until then"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_if.field_write", "u_reg_if.field_address", "u_reg_if.field_data"]
reason = "the request's fields are held while the request is up and are taken in core_clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_if.core_read_data"]
reason = "the read data is held while the core acknowledge is up and is taken in reg_clk only after the synchronized acknowledge"

# ----------------------------------------------------------------
# Supply feed
# ----------------------------------------------------------------
# The chip feeds the block at both ends of each TopMetal2 strap, at the
# west and east edges (integration notes, section 3.2), which the ECO's
# lane ends now reach. The points below are those ends, 1.46 um inside
# the die, as scripts/ir_trace.py (sources) writes them from the ECO's
# routed DEF. The release's sign-off fed each rail at its pin shapes.
[power]
sources.VDD = [["TopMetal2", 1.460, 44.34], ["TopMetal2", 4246.540, 44.34], ["TopMetal2", 1.460, 108.34], ["TopMetal2", 4246.540, 108.34], ["TopMetal2", 1.460, 172.34], ["TopMetal2", 4246.540, 172.34], ["TopMetal2", 1.460, 236.34], ["TopMetal2", 4246.540, 236.34], ["TopMetal2", 1.460, 300.34], ["TopMetal2", 4246.540, 300.34], ["TopMetal2", 1.460, 364.34], ["TopMetal2", 4246.540, 364.34], ["TopMetal2", 1.460, 428.34], ["TopMetal2", 4246.540, 428.34], ["TopMetal2", 1.460, 492.34], ["TopMetal2", 4246.540, 492.34], ["TopMetal2", 1.460, 556.34], ["TopMetal2", 4246.540, 556.34], ["TopMetal2", 1.460, 620.34], ["TopMetal2", 4246.540, 620.34], ["TopMetal2", 1.460, 684.34], ["TopMetal2", 4246.540, 684.34], ["TopMetal2", 1.460, 748.34], ["TopMetal2", 4246.540, 748.34], ["TopMetal2", 1.460, 812.34], ["TopMetal2", 4246.540, 812.34], ["TopMetal2", 1.460, 876.34], ["TopMetal2", 4246.540, 876.34], ["TopMetal2", 1.460, 940.34], ["TopMetal2", 4246.540, 940.34], ["TopMetal2", 1.460, 1004.34], ["TopMetal2", 4246.540, 1004.34], ["TopMetal2", 1.460, 1068.34], ["TopMetal2", 4246.540, 1068.34], ["TopMetal2", 1.460, 1132.34], ["TopMetal2", 4246.540, 1132.34], ["TopMetal2", 1.460, 1196.34], ["TopMetal2", 4246.540, 1196.34], ["TopMetal2", 1.460, 1260.34], ["TopMetal2", 4246.540, 1260.34], ["TopMetal2", 1.460, 1313.34], ["TopMetal2", 4246.540, 1313.34]]
sources.VSS = [["TopMetal2", 1.460, 20.34], ["TopMetal2", 4246.540, 20.34], ["TopMetal2", 1.460, 84.34], ["TopMetal2", 4246.540, 84.34], ["TopMetal2", 1.460, 148.34], ["TopMetal2", 4246.540, 148.34], ["TopMetal2", 1.460, 212.34], ["TopMetal2", 4246.540, 212.34], ["TopMetal2", 1.460, 276.34], ["TopMetal2", 4246.540, 276.34], ["TopMetal2", 1.460, 340.34], ["TopMetal2", 4246.540, 340.34], ["TopMetal2", 1.460, 404.34], ["TopMetal2", 4246.540, 404.34], ["TopMetal2", 1.460, 468.34], ["TopMetal2", 4246.540, 468.34], ["TopMetal2", 1.460, 532.34], ["TopMetal2", 4246.540, 532.34], ["TopMetal2", 1.460, 596.34], ["TopMetal2", 4246.540, 596.34], ["TopMetal2", 1.460, 660.34], ["TopMetal2", 4246.540, 660.34], ["TopMetal2", 1.460, 724.34], ["TopMetal2", 4246.540, 724.34], ["TopMetal2", 1.460, 788.34], ["TopMetal2", 4246.540, 788.34], ["TopMetal2", 1.460, 852.34], ["TopMetal2", 4246.540, 852.34], ["TopMetal2", 1.460, 916.34], ["TopMetal2", 4246.540, 916.34], ["TopMetal2", 1.460, 980.34], ["TopMetal2", 4246.540, 980.34], ["TopMetal2", 1.460, 1044.34], ["TopMetal2", 4246.540, 1044.34], ["TopMetal2", 1.460, 1108.34], ["TopMetal2", 4246.540, 1108.34], ["TopMetal2", 1.460, 1172.34], ["TopMetal2", 4246.540, 1172.34], ["TopMetal2", 1.460, 1236.34], ["TopMetal2", 4246.540, 1236.34], ["TopMetal2", 1.460, 1300.34], ["TopMetal2", 4246.540, 1300.34]]
