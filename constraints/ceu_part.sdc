# ----------------------------------------------------------------
# ceu_part.sdc  partition constraints by mode and interface
# ----------------------------------------------------------------
#
# ceu_mode selects the mode: func, shift, or flow (the layout's own,
# functional timing with scan_en and test_mode left free). Sign-off
# passes SIGNOFF_MODE instead. ceu_view drops the driving cells, for the
# timing views that the top reads.

if {![info exists ceu_mode]} {
    if {![info exists SIGNOFF_MODE]} {
        error "ceu_part.sdc: set ceu_mode to func, shift or flow"
    }
    set ceu_mode $SIGNOFF_MODE
}
if {$ceu_mode ni {func shift flow}} {
    error "ceu_part.sdc: unknown mode $ceu_mode"
}

# ----------------------------------------------------------------
# Clock
# ----------------------------------------------------------------

set core_period [expr {$ceu_mode eq "shift" ? 40.0 : 8.695}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------

# Functional mode: scan multiplexers pass functional data and the reset
# bypass is off.
if {$ceu_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Layout: test_mode is constant in both sign-off modes, so it keeps its
# functional value here. scan_en stays free, so that shift paths are
# timed and get their hold repair too.
if {$ceu_mode eq "flow"} {
    set_case_analysis 0 [get_ports test_mode]
}

# Shift mode: every flop takes its scan input, every clock gate is open
# and the internal resets are held inactive.
if {$ceu_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------
# Port loads and drivers
# ----------------------------------------------------------------

set data_inputs [get_ports {core_rst_n deal_* cfg_req cfg_we cfg_addr* cfg_wdata* scan_en test_mode scan_in*}]
set data_outputs [get_ports {cfg_ack cfg_rdata* trib_* scan_out*}]

set_load 0.010 $data_outputs
if {![info exists ceu_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports core_clk]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
}

# ----------------------------------------------------------------
# Byte stream, registers, reset and scan: core_clk at the edge
# ----------------------------------------------------------------

# The top's repeater and register-port flops sit at the mean clock
# arrival, so each side of the edge gets about half a period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max 4.3 $data_inputs
set_input_delay  {*}$outside -min 0.1 $data_inputs
set_output_delay {*}$outside -max 4.3 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs
