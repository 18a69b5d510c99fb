// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift test of every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD     = 20.0;
  localparam realtime APB_OFFSET = 7.0;
  localparam realtime PAUSE      = 200.0;
  localparam int      CYCLES     = 3 * LONGEST;
  localparam int      REPORTED   = 5;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk = 0;
  logic         apb_clk = 0;
  logic         core_rst_n = 1;
  logic         apb_rst_n = 1;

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

  logic         scan_en = 1;
  logic         test_mode = 1;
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
    .out_tready   (1'b0),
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

  // Flops of the cell models switch with no delay, so a flop behind a clock
  // gate would take its neighbour's new value. Clock-to-output delays are
  // annotated to keep shift order.
  initial begin
    string delays;
    if ($value$plusargs("sdf=%s", delays))
      $sdf_annotate(delays, u_dut);
    else
      $fatal(1, "no +sdf= file of clock-to-output delays");
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Two passes of LONGEST bits, compared bit for bit, and random bits to
  // unload the second. The first pass is random. The second leaves every
  // reset synchronizer stage at 0 and every other flop at 1 once loaded.
  bit [CYCLES-1:0] stream [CHAINS];
  int              checked [CHAINS];
  int              mismatches [CHAINS][2];
  int              unknowns [CHAINS];
  int              sync_stages;

  function automatic int pass_of(int bit_index);
    return bit_index / LONGEST;
  endfunction

  function automatic void build_streams();
    sync_stages = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < CYCLES; index++)
        stream[chain][index] = $urandom_range(1, 0);

      // Flop k from the scan input holds bit 2*LONGEST-1-k after 2*LONGEST shifts
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        stream[chain][2 * LONGEST - 1 - position] =
          !SYNC_STAGE[chain][position] ^ FLOP_INVERTED[chain][position];
        sync_stages += SYNC_STAGE[chain][position];
      end
    end
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  function automatic void set_clock(int domain, logic value);
    if (domain == 0)
      core_clk = value;
    else
      apb_clk = value;
  endfunction

  function automatic void compare(int chain, int cycle);
    int   bit_index;
    logic expected;
    logic observed;

    bit_index = cycle - CHAIN_LENGTH[chain];
    expected = stream[chain][bit_index] ^ CHAIN_INVERTS[chain];
    observed = scan_out[chain];
    checked[chain]++;
    if (observed === expected)
      return;

    if ($isunknown(observed))
      unknowns[chain]++;
    mismatches[chain][pass_of(bit_index)]++;
    if (mismatches[chain].sum() <= REPORTED)
      $display("MISMATCH chain %0d pass %0d bit %0d cycle %0d: scan_out %b, expected %b",
               chain, pass_of(bit_index) + 1, bit_index, cycle, observed, expected);
  endfunction

  // Each domain drives its own clock, so sampling and driving never race the edge
  task automatic shift_domain(int domain);
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_CLOCK[chain] != domain)
          continue;
        if (cycle >= CHAIN_LENGTH[chain] && cycle < CHAIN_LENGTH[chain] + 2 * LONGEST)
          compare(chain, cycle);
        if (cycle < CYCLES)
          scan_in[chain] = stream[chain][cycle];
      end
      if (cycle == CYCLES)
        break;

      // Clocks stop with the zero pattern loaded, to give any reset time to act
      if (cycle == 2 * LONGEST)
        #(PAUSE);

      #(PERIOD / 2.0);
      set_clock(domain, 1);
      #(PERIOD / 2.0);
      set_clock(domain, 0);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : watchdog
    #((CYCLES + 10) * PERIOD + PAUSE + APB_OFFSET + 1000.0);
    $error("time-out");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

  initial begin : main
    int seed;
    int errors;
    int domains_used [2];

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    build_streams();

    if (CHAINS != $bits(scan_in))
      $fatal(1, "%0d chains traced, %0d scan ports", CHAINS, $bits(scan_in));

    domains_used = '{0, 0};
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = '{0, 0};
      unknowns[chain] = 0;
      if (CHAIN_LENGTH[chain] <= 0 || CHAIN_CLOCK[chain] < 0 || CHAIN_CLOCK[chain] > 1)
        $fatal(1, "chain %0d: length %0d, clock %0d", chain, CHAIN_LENGTH[chain], CHAIN_CLOCK[chain]);
      domains_used[CHAIN_CLOCK[chain]]++;
    end
    if (sync_stages == 0)
      $fatal(1, "no reset synchronizer stage on any chain");

    $display("INFO seed %0d, %0d chains, longest %0d flops, %0d synchronizer stages, %0d cycles, chain 0 starts %h",
             seed, CHAINS, LONGEST, sync_stages, CYCLES, stream[0][31:0]);

    fork
      if (domains_used[0] > 0)
        shift_domain(0);
      if (domains_used[1] > 0) begin
        #(APB_OFFSET);
        shift_domain(1);
      end
    join

    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wanted;
      wanted = 2 * LONGEST;
      $display("chain %0d: %s, %0d flops, %0d bits compared, %0d mismatches in pass 1, %0d in pass 2, %0d unknown",
               chain, CHAIN_CLOCK[chain] == 0 ? "core_clk" : "apb_clk", CHAIN_LENGTH[chain],
               checked[chain], mismatches[chain][0], mismatches[chain][1], unknowns[chain]);
      if (checked[chain] != wanted) begin
        $error("chain %0d: %0d bits compared, %0d wanted", chain, checked[chain], wanted);
        errors++;
      end
      errors += mismatches[chain].sum();
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("%0d scan shift errors", errors);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
