// ----------------------------------------------------------------
// reset_xcheck_tb.sv  control outputs known from reset onward
// ----------------------------------------------------------------
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime CORE_PERIOD = 8.695;
  localparam realtime TBUS_PERIOD = 51.440;
  localparam realtime REG_PERIOD  = 40.000;
  localparam realtime RELEASE_AT  = 400.0;
  localparam int      ACK_LIMIT   = 1000;

  logic core_clk = 1'b0;
  logic tbus_clk = 1'b0;
  logic reg_clk  = 1'b0;
  logic core_rst_n;
  logic tbus_rst_n;
  logic reg_rst_n;

  string   skip_reset;
  int      unknowns;
  string   first_unknown;
  int      failures;
  string   first_failure;
  int      strobes;
  int      accesses;

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------
  // The three clocks start apart, so that their edges do not line up.
  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #7.1;
    forever #(TBUS_PERIOD / 2.0) tbus_clk = ~tbus_clk;
  end

  initial begin
    #3.7;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // ------------------------------------------------------------
  // Reports
  // ------------------------------------------------------------
  function automatic void note_unknown(string name, int index);
    string text;
    text = index < 0 ? name : $sformatf("%s[%0d]", name, index);
    text = $sformatf("%s is unknown at %0.3f ns", text, $realtime);
    unknowns++;
    $display("XCHECK %s", text);
    if (first_unknown == "") first_unknown = text;
  endfunction

  // One microsecond after the first unknown shows its spread
  initial begin
    wait (unknowns > 0);
    #1000.0;
    report_verdict();
  end

  function automatic void fail(string text);
    failures++;
    $display("XCHECK FAIL %s at %0.3f ns", text, $realtime);
    if (first_failure == "") first_failure = text;
  endfunction

  function automatic int first_x(logic [127:0] value, int width);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) return i;
    end
    return -1;
  endfunction

  // ------------------------------------------------------------
  // Resets from power-up
  // ------------------------------------------------------------
  // A reset named by +skip_reset stays high from power-up, so the logic
  // behind it keeps the x that it starts with.
  initial begin
    void'($value$plusargs("skip_reset=%s", skip_reset));
    core_rst_n = skip_reset == "core";
    tbus_rst_n = skip_reset == "tbus";
    reg_rst_n  = skip_reset == "reg";
  end

  // ================================================================
  // Top
  // ================================================================
`ifdef XCHECK_TOP

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [11:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [83:0] trib_data;
  logic [83:0] trib_strobe;
  logic [7:0]  tbus_data = '0;
  logic        tbus_dp   = 1'b1;
  logic        tbus_fp   = 1'b0;
  logic [11:0] scan_out;
  logic        core_checking = 1'b0;
  logic        reg_checking  = 1'b0;

  ceu_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .tbus_clk    (tbus_clk),
    .tbus_rst_n  (tbus_rst_n),
    .tbus_data   (tbus_data),
    .tbus_dp     (tbus_dp),
    .tbus_fp     (tbus_fp),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .trib_data   (trib_data),
    .trib_strobe (trib_strobe),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (12'h000),
    .scan_out    (scan_out)
  );

  // ------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------
  always @(trib_strobe or trib_data or core_checking) begin
    if (core_checking && $isunknown(trib_strobe)) note_unknown("trib_strobe", first_x(trib_strobe, 84));
    if (core_checking && $isunknown(trib_data))   note_unknown("trib_data", first_x(trib_data, 84));
  end

  always @(reg_ack or reg_rdata or reg_checking) begin
    if (reg_checking && $isunknown(reg_ack)) note_unknown("reg_ack", -1);
    if (reg_checking && reg_ack === 1'b1 && $isunknown(reg_rdata)) note_unknown("reg_rdata", first_x(reg_rdata, 32));
  end

  always @(posedge core_clk) strobes += $countones(trib_strobe);

  // ------------------------------------------------------------
  // Telecom Bus
  // ------------------------------------------------------------
  // Random bytes with good parity and a frame start every 2430 bytes
  initial begin
    static int position = 0;
    forever begin
      @(negedge tbus_clk);
      tbus_data = 8'($urandom);
      tbus_dp   = ~^tbus_data;
      tbus_fp   = position == 0;
      position  = (position + 1) % 2430;
    end
  end

  // ------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------
  task automatic access(bit write, logic [11:0] address, logic [31:0] value, output logic [31:0] data);
    int cycles = 0;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = value;
    reg_req   = 1'b1;
    while (reg_ack !== 1'b1 && cycles < ACK_LIMIT) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b1) fail($sformatf("no acknowledge for 0x%03h", address));
    data    = reg_rdata;
    reg_req = 1'b0;
    accesses++;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < 64) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high after 0x%03h", address));
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    access(1'b0, address, '0, data);
    if (data !== expected) fail($sformatf("0x%03h reads 0x%08h, not 0x%08h", address, data, expected));
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  initial begin
    logic [31:0] data;

    // all three resets, checked from the first edge of each clock
    fork
      begin @(posedge core_clk); core_checking = 1'b1; end
      begin @(posedge reg_clk);  reg_checking  = 1'b1; end
    join_none

    #(RELEASE_AT);
    core_rst_n = 1'b1;
    #37.0;
    tbus_rst_n = 1'b1;
    #16.0;
    reg_rst_n  = 1'b1;

    // first cycle after the release, held through the clearing pass
    @(negedge reg_clk);
    expect_read(12'h000, 32'h4345_5531);
    expect_read(12'h800, 32'h0000_0000);

    // mode change and its pass
    access(1'b1, 12'h001, 32'h1, data);
    expect_read(12'h001, 32'h0000_0001);
    expect_read(12'hA00, 32'h0000_0001);
    access(1'b0, 12'h002, '0, data);
    access(1'b0, 12'h100, '0, data);

    // core reset alone, with a read in flight
    fork
      access(1'b0, 12'h003, '0, data);
      begin
        repeat (3) @(negedge reg_clk);
        core_rst_n = 1'b0;
        repeat (20) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    expect_read(12'h001, 32'h0000_0000);
    expect_read(12'hE02, {11'd0, 5'(ceu_pkg::NCO_WIDTH - 12), 3'd0, 5'(ceu_pkg::NCO_WIDTH - 20), 3'd0, 5'(ceu_pkg::NCO_WIDTH - 9)});

    report_verdict();
  end

`else

  // ================================================================
  // Partition
  // ================================================================
  logic        deal_valid = 1'b0;
  logic [4:0]  deal_chan  = '0;
  logic [7:0]  deal_data  = '0;
  logic [2:0]  deal_kind  = '0;
  logic        cfg_req    = 1'b0;
  logic        cfg_we     = 1'b0;
  logic [8:0]  cfg_addr   = '0;
  logic [31:0] cfg_wdata  = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [20:0] trib_data;
  logic [20:0] trib_strobe;
  logic [1:0]  scan_out;
  logic        core_checking = 1'b0;
  logic        dealing       = 1'b0;

  ceu_part dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .deal_valid  (deal_valid),
    .deal_chan   (deal_chan),
    .deal_data   (deal_data),
    .deal_kind   (deal_kind),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .trib_data   (trib_data),
    .trib_strobe (trib_strobe),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
  );

  // ------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------
  always @(trib_strobe or trib_data or cfg_ack or cfg_rdata or core_checking) begin
    if (core_checking && $isunknown(trib_strobe)) note_unknown("trib_strobe", first_x(trib_strobe, 21));
    if (core_checking && $isunknown(trib_data))   note_unknown("trib_data", first_x(trib_data, 21));
    if (core_checking && $isunknown(cfg_ack))     note_unknown("cfg_ack", -1);
    if (core_checking && cfg_ack === 1'b1 && $isunknown(cfg_rdata)) note_unknown("cfg_rdata", first_x(cfg_rdata, 32));
  end

  always @(posedge core_clk) strobes += $countones(trib_strobe);

  // ------------------------------------------------------------
  // Byte stream
  // ------------------------------------------------------------
  // Every channel is recentred, then gets a data byte in turn, one
  // byte in 16 cycles, close to the E1 rate of the 21 channels.
  initial begin
    forever begin
      wait (dealing);
      for (int channel = 0; channel < 21 && dealing; channel++) deal(channel, 3'd6, 8'h00);
      while (dealing) begin
        for (int channel = 0; channel < 21 && dealing; channel++) deal(channel, 3'd0, 8'($urandom));
      end
    end
  end

  task automatic deal(int channel, logic [2:0] kind, logic [7:0] data);
    @(negedge core_clk);
    deal_valid = 1'b1;
    deal_chan  = 5'(channel);
    deal_kind  = kind;
    deal_data  = data;
    @(negedge core_clk);
    deal_valid = 1'b0;
    repeat (14) @(negedge core_clk);
  endtask

  // ------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------
  task automatic access(bit write, logic [8:0] address, logic [31:0] value, output logic [31:0] data);
    int cycles = 0;
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = value;
    cfg_req   = 1'b1;
    while (cfg_ack !== 1'b1 && cycles < 8 * ACK_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cfg_ack !== 1'b1) fail($sformatf("no acknowledge for 0x%03h", address));
    data    = cfg_rdata;
    cfg_req = 1'b0;
    accesses++;
    cycles = 0;
    while (cfg_ack !== 1'b0 && cycles < 64) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack stays high after 0x%03h", address));
  endtask

  task automatic expect_read(logic [8:0] address, logic [31:0] expected);
    logic [31:0] data;
    access(1'b0, address, '0, data);
    if (data !== expected) fail($sformatf("0x%03h reads 0x%08h, not 0x%08h", address, data, expected));
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  initial begin
    logic [31:0] data;

    // reset, checked from the first clock edge and released on a
    // falling edge as the top's synchronizer does
    fork
      begin @(posedge core_clk); core_checking = 1'b1; end
    join_none
    #(RELEASE_AT);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // first cycle after the release, held through the clearing pass
    @(negedge core_clk);
    expect_read(9'h002, {11'd0, 5'(ceu_pkg::NCO_WIDTH - 12), 3'd0, 5'(ceu_pkg::NCO_WIDTH - 20), 3'd0, 5'(ceu_pkg::NCO_WIDTH - 9)});
    dealing = 1'b1;
    repeat (1200) @(negedge core_clk);

    // a mode write and its pass, in mid-traffic
    dealing = 1'b0;
    access(1'b1, 9'h000, 32'h0, data);
    dealing = 1'b1;
    access(1'b0, 9'h004, '0, data);
    access(1'b0, 9'h023, '0, data);
    access(1'b0, 9'h045, '0, data);
    repeat (600) @(negedge core_clk);

    // reset again in mid-traffic
    core_rst_n = 1'b0;
    dealing    = 1'b0;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    expect_read(9'h001, 32'(ceu_pkg::NOMINAL_E1));
    dealing = 1'b1;
    repeat (600) @(negedge core_clk);

    report_verdict();
  end

`endif

  // ------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------
  function automatic void report_verdict();
    $display("XCHECK %0d accesses, %0d strobes, %0d unknowns, %0d failures, end at %0.3f us",
             accesses, strobes, unknowns, failures, $realtime / 1000.0);
    if (unknowns == 0 && failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL first %s", first_unknown != "" ? first_unknown : first_failure);
      $error("reset_xcheck_tb: %s", first_unknown != "" ? first_unknown : first_failure);
    end
    $finish;
  endfunction

endmodule
