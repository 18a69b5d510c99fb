// ----------------------------------------------------------------------------
// cur_store.sv  Four-block store of current blocks
// ----------------------------------------------------------------------------

module cur_store
  import tnr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              hold,

  // Current-block input
  input  logic [63:0]                       cur_tdata,
  input  logic                              cur_tvalid,
  output logic                              cur_tready,
  input  logic                              cur_tlast,
  input  logic [CUR_USER_BITS-1:0]          cur_tuser,

  // Row resynchronization
  output logic                              holding,
  output logic [TAG_BITS-1:0]               held_tag,
  input  logic                              discard,
  input  logic                              accept,

  // Oldest block not yet scored
  output logic                              head_present,
  output logic                              head_complete,
  output logic [SLOT_BITS-1:0]              head_slot,
  output logic [31:0]                       head_vectors,
  output logic                              head_row_start,
  output logic                              head_frame_start,
  input  logic                              take,

  // Line for the lanes, one register per reference side
  input  logic                              score_read,
  input  logic [SLOT_BITS-1:0]              score_slot,
  input  logic [2:0]                        score_line,
  output logic [BLOCK_SIZE*SAMPLE_BITS-1:0] fwd_line,
  output logic [BLOCK_SIZE*SAMPLE_BITS-1:0] ltr_line,

  // Two samples for the blend
  input  logic [SLOT_BITS-1:0]              blend_slot,
  input  logic [4:0]                        blend_pair,
  output logic [2*SAMPLE_BITS-1:0]          blend_samples,
  input  logic                              blend_done,

  output logic                              framing_error
);

  localparam int LINE_WIDTH    = BLOCK_SIZE * SAMPLE_BITS;
  localparam int SIDEBAND_BITS = 34;
  localparam int COUNT_BITS    = 3;

  logic                                                ready_q;
  logic                                                running;
  logic                                                starting;
  logic                                                search_ready;
  logic                                                beat;
  logic                                                first_beat;
  logic                                                last_beat;
  logic [SLOT_BITS-1:0]                                write_slot_q;
  logic [2:0]                                          write_line_q;
  logic [2:0]                                          write_line_next;
  logic [COUNT_BITS-1:0]                               used_q;
  logic [COUNT_BITS-1:0]                               used_next;
  logic [COUNT_BITS-1:0]                               used_kept;
  logic [COUNT_BITS-1:0]                               waiting_q;
  logic                                                taken;
  logic                                                freed;
  logic [CUR_SLOTS-1:0][BLOCK_SIZE-1:0][LINE_WIDTH-1:0] line_data;
  logic [CUR_SLOTS-1:0][SIDEBAND_BITS-1:0]             sideband;
  logic [SIDEBAND_BITS-1:0]                            head_sideband;
  logic [LINE_WIDTH-1:0]                               score_data;
  logic [LINE_WIDTH-1:0]                               blend_line;
  logic                                                line_clk;
  (* keep *) logic [LINE_WIDTH-1:0]                    fwd_line_q;
  (* keep *) logic [LINE_WIDTH-1:0]                    ltr_line_q;

  // --------------------------------------------------------------------------
  // Resynchronization after reset
  // --------------------------------------------------------------------------

  input_resync u_resync (
    .clk          (clk),
    .rst_n        (rst_n),
    .valid        (cur_tvalid),
    .ready        (ready_q),
    .marker       (cur_tuser[32]),
    .tag          (cur_tuser[37:34]),
    .discard      (discard),
    .accept       (accept),
    .running      (running),
    .starting     (starting),
    .holding      (holding),
    .held_tag     (held_tag),
    .search_ready (search_ready)
  );

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  assign beat            = cur_tvalid & ready_q & running;
  assign first_beat      = beat & (write_line_q == 3'd0);
  assign last_beat       = (write_line_q == 3'd7);
  assign write_line_next = beat ? write_line_q + 1'b1 : write_line_q;

  // The take and the free come from held logic and count once
  assign taken     = take & ~hold;
  assign freed     = blend_done & ~hold;
  assign used_next = used_q + COUNT_BITS'(first_beat) - COUNT_BITS'(freed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot_q <= '0;
      write_line_q <= '0;
      used_q       <= '0;
      waiting_q    <= '0;
      head_slot    <= '0;
    end else begin
      write_line_q <= write_line_next;
      used_q       <= used_next;
      waiting_q    <= waiting_q + COUNT_BITS'(first_beat) - COUNT_BITS'(taken);
      if (beat && last_beat) begin
        write_slot_q <= write_slot_q + 1'b1;
      end
      if (taken) begin
        head_slot <= head_slot + 1'b1;
      end
    end
  end

  // A slot is claimed by its first beat and freed when the blend is done.
  // Both outcomes of the late valid are formed ahead.
  assign used_kept = used_q - COUNT_BITS'(freed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (running | starting) begin
      if (beat) begin
        ready_q <= (write_line_q != 3'd7) | (used_kept < COUNT_BITS'(CUR_SLOTS));
      end else begin
        ready_q <= (write_line_q != 3'd0) | (used_kept < COUNT_BITS'(CUR_SLOTS));
      end
    end else begin
      ready_q <= search_ready;
    end
  end

  assign cur_tready = ready_q;

  // Line banks
  for (genvar s = 0; s < CUR_SLOTS; s++) begin : g_slot
    for (genvar l = 0; l < BLOCK_SIZE; l++) begin : g_line
      logic                  bank_clk;
      logic [LINE_WIDTH-1:0] bank;

      clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (beat & (write_slot_q == SLOT_BITS'(s)) & (write_line_q == 3'(l))),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
      );

      always_ff @(posedge bank_clk) begin
        bank <= cur_tdata;
      end

      assign line_data[s][l] = bank;
    end

    // Sideband of the first beat
    logic                     sideband_clk;
    logic [SIDEBAND_BITS-1:0] sideband_bank;

    clock_gate u_sideband_gate (
      .clk         (clk),
      .enable      (first_beat & (write_slot_q == SLOT_BITS'(s))),
      .test_enable (scan_en),
      .gated_clk   (sideband_clk)
    );

    always_ff @(posedge sideband_clk) begin
      sideband_bank <= cur_tuser[SIDEBAND_BITS-1:0];
    end

    assign sideband[s] = sideband_bank;
  end

  // --------------------------------------------------------------------------
  // Head block
  // --------------------------------------------------------------------------

  // With one block waiting, it is the one being written until the line
  // count returns to 0.
  assign head_present     = (waiting_q != '0);
  assign head_complete    = (waiting_q > COUNT_BITS'(1)) | ((waiting_q == COUNT_BITS'(1)) & (write_line_q == 3'd0));
  assign head_sideband    = sideband[head_slot];
  assign head_vectors     = head_sideband[31:0];
  assign head_row_start   = head_present & head_sideband[32];
  assign head_frame_start = head_present & head_sideband[33];

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  assign score_data = line_data[score_slot][score_line];

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (score_read & ~hold),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  // The line is registered once per side before it fans out to the lanes.
  // The keep attributes stop synthesis from merging the two copies.
  always_ff @(posedge line_clk) begin
    fwd_line_q <= score_data;
    ltr_line_q <= score_data;
  end

  assign fwd_line = fwd_line_q;
  assign ltr_line = ltr_line_q;

  assign blend_line    = line_data[blend_slot][blend_pair[4:2]];
  assign blend_samples = blend_line[blend_pair[1:0]*2*SAMPLE_BITS +: 2*SAMPLE_BITS];

  // --------------------------------------------------------------------------
  // Framing status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else if (beat && (cur_tlast != last_beat)) begin
      framing_error <= 1'b1;
    end
  end

endmodule
