// ----------------------------------------------------------------------------
// scan_tie_tb.sv  Chain outputs of the RTL, tied to 0
// ----------------------------------------------------------------------------
//
// The chains are stitched after placement, so in the RTL scan_out is tied to
// 0 (interface specification, sections 1 and 7). This bench runs the RTL in
// the four-state simulator through both resets, operation, shift and capture
// in test mode, with random scan inputs, and fails unless all nine bits of
// scan_out are 0 before every edge of either clock. It is a bench of the RTL
// alone: in the netlists the stitched chains drive scan_out.

`timescale 1ns/1ps

module scan_tie_tb;

  localparam realtime CORE_PERIOD = 7.042;
  localparam realtime APB_PERIOD  = 20.0;
  localparam realtime SETTLE      = 0.5;
  localparam int      REPORTED    = 10;

  // Phases in core_clk cycles: both resets, operation, shift in test mode,
  // capture in test mode with the resets pulsed, operation again
  localparam int      RESET_CYCLES   = 24;
  localparam int      RUN_CYCLES     = 48;
  localparam int      SHIFT_CYCLES   = 48;
  localparam int      CAPTURE_CYCLES = 24;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk = 0;
  logic         apb_clk = 0;
  logic         core_rst_n = 0;
  logic         apb_rst_n = 0;

  logic         cur_tready;
  logic         fwd_tready;
  logic         ltr_tready;
  logic [63:0]  out_tdata;
  logic         out_tvalid;
  logic         out_tlast;
  logic [1:0]   out_tuser;
  logic [127:0] xb_out_data;
  logic [15:0]  xb_out_be;
  logic         xb_out_valid;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  tnr u_dut (
    .core_clk     (core_clk),
    .apb_clk      (apb_clk),
    .core_rst_n   (core_rst_n),
    .apb_rst_n    (apb_rst_n),
    .cur_tdata    (64'd0),
    .cur_tvalid   (1'b0),
    .cur_tready   (cur_tready),
    .cur_tlast    (1'b0),
    .cur_tuser    (38'd0),
    .fwd_tdata    (128'd0),
    .fwd_tvalid   (1'b0),
    .fwd_tready   (fwd_tready),
    .fwd_tlast    (1'b0),
    .fwd_tuser    (5'd0),
    .ltr_tdata    (128'd0),
    .ltr_tvalid   (1'b0),
    .ltr_tready   (ltr_tready),
    .ltr_tlast    (1'b0),
    .ltr_tuser    (5'd0),
    .out_tdata    (out_tdata),
    .out_tvalid   (out_tvalid),
    .out_tready   (1'b1),
    .out_tlast    (out_tlast),
    .out_tuser    (out_tuser),
    .xb_in_data   (128'd0),
    .xb_in_be     (16'd0),
    .xb_in_valid  (1'b0),
    .xb_out_data  (xb_out_data),
    .xb_out_be    (xb_out_be),
    .xb_out_valid (xb_out_valid),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit running = 1;

  initial begin : core_clock
    #(CORE_PERIOD / 2.0);
    while (running) begin
      core_clk = 1;
      #(CORE_PERIOD / 2.0);
      core_clk = 0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin : apb_clock
    #(0.37 * APB_PERIOD);
    while (running) begin
      apb_clk = 1;
      #(APB_PERIOD / 2.0);
      apb_clk = 0;
      #(APB_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Checks, before every rising edge of either clock
  // ==========================================================================

  int    checks = 0;
  int    errors = 0;
  string phase = "both resets";

  task automatic check_tie(string clock);
    #(SETTLE);
    checks++;
    if (scan_out !== 9'b0) begin
      errors++;
      if (errors <= REPORTED)
        $display("ERROR %0.3f ns: scan_out %b before a %s edge (%s), not the 0 that the RTL ties it to",
                 $realtime, scan_out, clock, phase);
    end
  endtask

  always @(negedge core_clk)
    if (running)
      check_tie("core_clk");

  always @(negedge apb_clk)
    if (running)
      check_tie("apb_clk");

  // ==========================================================================
  // Phases
  // ==========================================================================

  int seed = 1;

  task automatic cycles(int count);
    repeat (count) begin
      @(negedge core_clk);
      scan_in = 9'($urandom);
    end
  endtask

  initial begin : main
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    cycles(RESET_CYCLES);

    phase = "operation";
    core_rst_n = 1;
    apb_rst_n = 1;
    cycles(RUN_CYCLES);

    phase = "shift in test mode";
    test_mode = 1;
    scan_en = 1;
    cycles(SHIFT_CYCLES);

    phase = "capture in test mode, resets pulsed";
    scan_en = 0;
    cycles(CAPTURE_CYCLES / 2);
    core_rst_n = 0;
    apb_rst_n = 0;
    cycles(2);
    core_rst_n = 1;
    apb_rst_n = 1;
    cycles(CAPTURE_CYCLES / 2);

    phase = "operation after test mode";
    test_mode = 0;
    cycles(RUN_CYCLES);

    @(negedge core_clk);
    #(2.0 * SETTLE);
    running = 0;
    if (errors > REPORTED)
      $display("ERROR %0d further checks failed", errors - REPORTED);
    if (errors == 0 && checks > RESET_CYCLES + 2 * RUN_CYCLES + SHIFT_CYCLES + CAPTURE_CYCLES)
      $display("SCAN TIE PASS checks=%0d", checks);
    else
      $display("SCAN TIE FAIL checks=%0d errors=%0d", checks, errors);
    $finish;
  end

endmodule
