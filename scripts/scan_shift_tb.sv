// ----------------------------------------------------------------
// scan_shift_tb.sv  shift harness for a scan-stitched netlist
// ----------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = `SCAN_CHAINS;
  localparam time HALF      = 20ns;
  localparam int  MAX_CYCLE = 1 << 16;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [MAX_CYCLE];

  always #HALF clock = ~clock;

  // ------------------------------------------------------------
  // Design in shift mode
  // ------------------------------------------------------------
`ifdef SCAN_TOP
  ceu_top dut (
    .core_clk    (clock),
    .core_rst_n  (1'b1),
    .tbus_clk    (clock),
    .tbus_rst_n  (1'b1),
    .tbus_data   (8'h00),
    .tbus_dp     (1'b1),
    .tbus_fp     (1'b0),
    .reg_clk     (clock),
    .reg_rst_n   (1'b1),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (12'h000),
    .reg_wdata   (32'h0),
    .reg_ack     (),
    .reg_rdata   (),
    .trib_data   (),
    .trib_strobe (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  ceu_part dut (
    .core_clk    (clock),
    .core_rst_n  (1'b1),
    .deal_valid  (1'b0),
    .deal_chan   (5'd0),
    .deal_data   (8'h00),
    .deal_kind   (3'd0),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (9'd0),
    .cfg_wdata   (32'h0),
    .cfg_ack     (),
    .cfg_rdata   (),
    .trib_data   (),
    .trib_strobe (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // ------------------------------------------------------------
  // Shift and record
  // ------------------------------------------------------------
  // Inputs change and outputs are read on the falling edge, half a
  // period away from the capturing edge.
  initial begin
    int    cycles;
    string stimulus_file;
    string observed_file;
    int    observed;

    if (!$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("observed=%s", observed_file)) begin
      $fatal(1, "scan_shift_tb: +cycles, +stimulus and +observed are needed");
    end
    if (cycles > MAX_CYCLE) $fatal(1, "scan_shift_tb: more than %0d cycles", MAX_CYCLE);
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    observed = $fopen(observed_file, "w");

    scan_in = stimulus[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      $fdisplay(observed, "%b", scan_out);
      if (cycle + 1 < cycles) scan_in = stimulus[cycle + 1];
    end
    $fclose(observed);
    $finish;
  end

endmodule
