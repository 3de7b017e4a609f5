# ----------------------------------------------------------------
# tight_uncertainty.sdc  core clock uncertainty that no path meets
# ----------------------------------------------------------------

# Read after the top's constraints: 4 ns on each side leaves negative
# setup and hold slack on core_clk, so flat timing must fail.
set_clock_uncertainty -setup 4.0 [get_clocks core_clk]
set_clock_uncertainty -hold  4.0 [get_clocks core_clk]
