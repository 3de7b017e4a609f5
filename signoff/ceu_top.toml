# ----------------------------------------------------------------
# ceu_top.toml  sign-off settings of the top level
# ----------------------------------------------------------------
include = ["signoff/ceu_top.limits.toml", "signoff/ceu_top_power.toml"]
design  = "design.json"

[files]
synth = "build/top/synth/synth.v"
def   = "build/top/13_final.def"
gds   = "build/top/14_filled.gds"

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
reason = "the Telecom Bus reset indication, synchronized into core_clk, gates and flushes the FIFO's read side and restarts frame alignment"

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
# Power goal of release 1.2
# ----------------------------------------------------------------
# 20% below release 1.1's 112.66 mW at the same workload, corner and
# period; each partition counts with the power of its own sign-off run
[[goal]]
figure = "power_mw"
max    = 90.12
