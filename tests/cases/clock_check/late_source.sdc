# ----------------------------------------------------------------
# late_source.sdc  core clock source latency past the target
# ----------------------------------------------------------------

# Read after the top's constraints: 2.5 ns ahead of the core_clk pin
# takes every register's insertion delay past 5.1 ns.
set_clock_latency -source 2.5 [get_clocks core_clk]
