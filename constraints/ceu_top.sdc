# ----------------------------------------------------------------
# ceu_top.sdc  top constraints by mode, clock and interface
# ----------------------------------------------------------------
#
# ceu_mode selects the mode: func, shift, or flow (the layout's own,
# functional timing with scan_en and test_mode left free). Sign-off
# passes SIGNOFF_MODE instead. ceu_view drops the driving cells.

if {![info exists ceu_mode]} {
    if {![info exists SIGNOFF_MODE]} {
        error "ceu_top.sdc: set ceu_mode to func, shift or flow"
    }
    set ceu_mode $SIGNOFF_MODE
}
if {$ceu_mode ni {func shift flow}} {
    error "ceu_top.sdc: unknown mode $ceu_mode"
}

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

if {$ceu_mode eq "shift"} {
    set core_period 40.0
    set tbus_period 40.0
    set reg_period  40.0
} else {
    set core_period 8.695
    set tbus_period 51.44
    set reg_period  40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tbus_clk -period $tbus_period [get_ports tbus_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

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

set_load 0.010 [all_outputs]
if {![info exists ceu_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------
# tbus_clk: Telecom Bus, from the clock at its pin
# ----------------------------------------------------------------

# The shift mode's budgets count from the mean arrival, as sign-off
# judges them there.
set tbus_inputs [get_ports {tbus_data* tbus_dp tbus_fp}]
set tbus_launch [expr {$ceu_mode eq "shift" ? [at_mean_arrival tbus_clk] : {-clock tbus_clk}}]
set_input_delay {*}$tbus_launch -max 20.0 $tbus_inputs
set_input_delay {*}$tbus_launch -min 0.0  $tbus_inputs

# ----------------------------------------------------------------
# reg_clk: register port, from the clock at its pin
# ----------------------------------------------------------------

set reg_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set reg_launch  [expr {$ceu_mode eq "shift" ? [at_mean_arrival reg_clk] : {-clock reg_clk}}]
set_input_delay  {*}$reg_launch -max 16.0 $reg_inputs
set_input_delay  {*}$reg_launch -min 0.0  $reg_inputs
set_output_delay {*}$reg_launch -max 16.0 $reg_outputs
set_output_delay {*}$reg_launch -min 0.0  $reg_outputs

# ----------------------------------------------------------------
# core_clk: tributaries, after the clock's insertion
# ----------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]
set trib_outputs [get_ports {trib_data* trib_strobe*}]
set_output_delay {*}$core_outside -max 4.3 $trib_outputs
set_output_delay {*}$core_outside -min 0.0 $trib_outputs

# ----------------------------------------------------------------
# Scan and test, each chain on its own clock
# ----------------------------------------------------------------

# Chains 0 to 9 shift on core_clk (0 to 7 inside the partitions), 10 on
# tbus_clk and 11 on reg_clk, each against its clock's mean arrival.
set tbus_outside [at_mean_arrival tbus_clk]
set reg_outside  [at_mean_arrival reg_clk]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay  {*}$core_outside -max 4.3 $core_scan_in
set_input_delay  {*}$core_outside -min 0.1 $core_scan_in
set_output_delay {*}$core_outside -max 4.3 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay  {*}$tbus_outside -max 4.3 [get_ports {scan_in[10]}]
set_input_delay  {*}$tbus_outside -min 0.1 [get_ports {scan_in[10]}]
set_output_delay {*}$tbus_outside -max 4.3 [get_ports {scan_out[10]}]
set_output_delay {*}$tbus_outside -min 0.0 [get_ports {scan_out[10]}]
set_input_delay  {*}$reg_outside  -max 4.3 [get_ports {scan_in[11]}]
set_input_delay  {*}$reg_outside  -min 0.1 [get_ports {scan_in[11]}]
set_output_delay {*}$reg_outside  -max 4.3 [get_ports {scan_out[11]}]
set_output_delay {*}$reg_outside  -min 0.0 [get_ports {scan_out[11]}]

# scan_en and test_mode are timed from core_clk; their paths into the
# tbus_clk and reg_clk registers fall under the crossing bounds below.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 4.3 $test_inputs
set_input_delay {*}$core_outside -min 0.1 $test_inputs

# ----------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------

# Each reset asserts asynchronously and is released through a
# synchronizer of its own domain, so its paths are bounded, not timed
# against a clock edge, and have no hold check.
set_max_delay 8.0  -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports tbus_rst_n]
set_max_delay 16.0 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n tbus_rst_n reg_rst_n}]

# ----------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------

# Telecom Bus FIFO (Gray pointers and held words) and its ready
# indications: each crossing ends in a synchronizer or in a word that a
# synchronized pointer qualifies, so its delay is bounded below one
# core_clk period and its hold check is dropped.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tbus_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tbus_clk]
set_false_path -hold -from [get_clocks tbus_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tbus_clk]

# Register port handshake: request and acknowledge are synchronized,
# address, write flag and data are held while the request is up.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# ----------------------------------------------------------------
# Layout mode: scan enable into the slow domains
# ----------------------------------------------------------------

# scan_en is free only in the layout's own mode, so that shift paths get
# hold repair. Its paths into the tbus_clk and reg_clk registers count
# from core_clk's mean arrival, which the 8 ns crossing bound cannot hold.
# Both sign-off modes hold scan_en constant, and in shift the registers
# run at 40 ns, so these paths are bounded by half that period.
if {$ceu_mode eq "flow"} {
    set_max_delay 20.0 -from [get_ports scan_en] -to [get_clocks {tbus_clk reg_clk}]
}
