// ----------------------------------------------------------------------------
// blend.sv  Two-sample weighted blend of current and predictions
// ----------------------------------------------------------------------------

module blend
  import tnr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      hold,

  // Block start from the sequencer
  input  logic                      start,
  input  logic [SLOT_BITS-1:0]      start_slot,
  input  logic                      start_row_start,
  input  logic                      start_frame_start,

  // Pair reads from the stores
  output logic [SLOT_BITS-1:0]      read_slot,
  output logic [4:0]                read_pair,
  output logic                      block_done,
  input  logic [2*SAMPLE_BITS-1:0]  current_samples,
  input  logic [2*SAMPLE_BITS-1:0]  forward_samples,
  input  logic [2*SAMPLE_BITS-1:0]  longterm_samples,

  // Settings
  input  settings_t                 active,
  output logic                      apply_due_next,
  output logic                      apply,

  // Blended pair
  output logic                      out_valid,
  output logic [2*SAMPLE_BITS-1:0]  out_samples,
  output logic [4:0]                out_pair,
  output logic                      out_row_start,
  output logic                      out_frame_start
);

  localparam int STAGES      = 6;
  localparam int DIFF_BITS   = SAMPLE_BITS + 1;
  localparam int INDEX_BITS  = 4;
  localparam int PART_BITS   = SAMPLE_BITS + NOISE_BITS / 2;
  localparam int TERM_BITS   = WEIGHT_BITS + DIFF_BITS;
  localparam int TOTAL_BITS  = TERM_BITS + 1;
  localparam int RESULT_BITS = TOTAL_BITS - 6 + 1;

  typedef struct packed {
    logic       valid;
    logic [4:0] pair;
    logic       row_start;
    logic       frame_start;
  } pair_tag_t;

  logic                                running_q;
  logic [4:0]                          pair_q;
  logic [SLOT_BITS-1:0]                slot_q;
  logic                                row_start_q;
  logic                                frame_start_q;
  pair_tag_t [STAGES:1]                tag;
  logic [STAGES:1]                     stage_clk;
  logic [2:1]                          frame_first;

  // B1
  logic [1:0][SAMPLE_BITS-1:0]         b1_current;
  logic [1:0][SAMPLE_BITS-1:0]         b1_forward;
  logic [1:0][SAMPLE_BITS-1:0]         b1_longterm;

  // B2
  logic [1:0][SAMPLE_BITS-1:0]         b2_current;
  logic signed [DIFF_BITS-1:0]         b2_forward_diff [2];
  logic signed [DIFF_BITS-1:0]         b2_longterm_diff [2];
  logic [1:0][SAMPLE_BITS-1:0]         b2_forward_size;
  logic [1:0][SAMPLE_BITS-1:0]         b2_longterm_size;

  // B3
  logic [1:0][SAMPLE_BITS-1:0]         b3_current;
  logic signed [DIFF_BITS-1:0]         b3_forward_diff [2];
  logic signed [DIFF_BITS-1:0]         b3_longterm_diff [2];
  logic [1:0][PART_BITS-1:0]           b3_forward_high;
  logic [1:0][PART_BITS-1:0]           b3_longterm_high;
  logic [1:0][SAMPLE_BITS-1:0]         b3_forward_low;
  logic [1:0][SAMPLE_BITS-1:0]         b3_longterm_low;

  // B4
  logic [1:0][SAMPLE_BITS-1:0]         b4_current;
  logic signed [DIFF_BITS-1:0]         b4_forward_diff [2];
  logic signed [DIFF_BITS-1:0]         b4_longterm_diff [2];
  logic [1:0][WEIGHT_BITS-1:0]         b4_forward_weight;
  logic [1:0][WEIGHT_BITS-1:0]         b4_longterm_weight;

  // B5
  logic [1:0][SAMPLE_BITS-1:0]         b5_current;
  logic signed [TERM_BITS-1:0]         b5_forward_term [2];
  logic signed [TERM_BITS-1:0]         b5_longterm_term [2];

  // B6
  logic signed [TOTAL_BITS-1:0]        total [2];
  logic signed [RESULT_BITS-1:0]       result [2];
  logic [1:0][SAMPLE_BITS-1:0]         b6_out;

  // --------------------------------------------------------------------------
  // B0: pair counter
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q     <= 1'b0;
      pair_q        <= '0;
      slot_q        <= '0;
      row_start_q   <= 1'b0;
      frame_start_q <= 1'b0;
    end else if (!hold) begin
      if (start) begin
        running_q     <= 1'b1;
        pair_q        <= '0;
        slot_q        <= start_slot;
        row_start_q   <= start_row_start;
        frame_start_q <= start_frame_start;
      end else if (running_q) begin
        pair_q <= pair_q + 1'b1;
        if (pair_q == 5'd31) begin
          running_q <= 1'b0;
        end
      end
    end
  end

  assign read_slot  = slot_q;
  assign read_pair  = pair_q;
  assign block_done = running_q & (pair_q == 5'd31);

  // --------------------------------------------------------------------------
  // Stage tags and clocks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
    end else if (!hold) begin
      tag[1].valid       <= running_q;
      tag[1].pair        <= pair_q;
      tag[1].row_start   <= row_start_q;
      tag[1].frame_start <= frame_start_q;
      for (int i = 2; i <= STAGES; i++) begin
        tag[i] <= tag[i-1];
      end
    end
  end

  clock_gate u_b1_gate (
    .clk         (clk),
    .enable      (running_q & ~hold),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[1])
  );

  for (genvar i = 2; i <= STAGES; i++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (tag[i-1].valid & ~hold),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[i])
    );
  end

  // --------------------------------------------------------------------------
  // Settings change
  // --------------------------------------------------------------------------

  always_comb begin
    for (int i = 1; i <= 2; i++) begin
      frame_first[i] = tag[i].valid & (tag[i].pair == 5'd0) & tag[i].frame_start;
    end
  end

  // A frame's settings load in the cycle before its first table lookup,
  // which is also the last lookup of the block before it. B3 reads k one
  // stage earlier, and the settings side prepares it from apply_due_next,
  // which is high when the frame's first pair will sit in B2 next cycle.
  assign apply_due_next = hold ? frame_first[2] : frame_first[1];
  assign apply          = frame_first[2] & ~hold;

  // --------------------------------------------------------------------------
  // B1: samples
  // --------------------------------------------------------------------------

  always_ff @(posedge stage_clk[1]) begin
    b1_current  <= current_samples;
    b1_forward  <= forward_samples;
    b1_longterm <= longterm_samples;
  end

  // --------------------------------------------------------------------------
  // B2: differences
  // --------------------------------------------------------------------------

  always_ff @(posedge stage_clk[2]) begin
    for (int i = 0; i < 2; i++) begin
      b2_current[i]       <= b1_current[i];
      b2_forward_diff[i]  <= DIFF_BITS'(b1_forward[i]) - DIFF_BITS'(b1_current[i]);
      b2_longterm_diff[i] <= DIFF_BITS'(b1_longterm[i]) - DIFF_BITS'(b1_current[i]);
      if (b1_forward[i] > b1_current[i]) begin
        b2_forward_size[i] <= b1_forward[i] - b1_current[i];
      end else begin
        b2_forward_size[i] <= b1_current[i] - b1_forward[i];
      end
      if (b1_longterm[i] > b1_current[i]) begin
        b2_longterm_size[i] <= b1_longterm[i] - b1_current[i];
      end else begin
        b2_longterm_size[i] <= b1_current[i] - b1_longterm[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // B3: products with the two halves of k
  // --------------------------------------------------------------------------

  // The product with k is split at the nibble, and B4 adds the halves. The
  // low half is only needed from bit 4 upwards.
  function automatic logic [PART_BITS-1:0] part(
    input logic [SAMPLE_BITS-1:0]  size,
    input logic [NOISE_BITS/2-1:0] half
  );
    return PART_BITS'(size * half);
  endfunction

  always_ff @(posedge stage_clk[3]) begin
    for (int i = 0; i < 2; i++) begin
      b3_current[i]        <= b2_current[i];
      b3_forward_diff[i]   <= b2_forward_diff[i];
      b3_longterm_diff[i]  <= b2_longterm_diff[i];
      b3_forward_high[i]   <= part(b2_forward_size[i], active.noise_k[7:4]);
      b3_longterm_high[i]  <= part(b2_longterm_size[i], active.noise_k[7:4]);
      b3_forward_low[i]    <= SAMPLE_BITS'(part(b2_forward_size[i], active.noise_k[3:0]) >> 4);
      b3_longterm_low[i]   <= SAMPLE_BITS'(part(b2_longterm_size[i], active.noise_k[3:0]) >> 4);
    end
  end

  // --------------------------------------------------------------------------
  // B4: table index and weight lookup
  // --------------------------------------------------------------------------

  // (size * k) >> 8, limited to 15
  function automatic logic [INDEX_BITS-1:0] table_index(
    input logic [PART_BITS-1:0]   high,
    input logic [SAMPLE_BITS-1:0] low
  );
    logic [SAMPLE_BITS-1:0] scaled;
    scaled = SAMPLE_BITS'((high + PART_BITS'(low)) >> 4);
    return (scaled > 8'd15) ? 4'd15 : scaled[INDEX_BITS-1:0];
  endfunction

  always_ff @(posedge stage_clk[4]) begin
    for (int i = 0; i < 2; i++) begin
      b4_current[i]         <= b3_current[i];
      b4_forward_diff[i]    <= b3_forward_diff[i];
      b4_longterm_diff[i]   <= b3_longterm_diff[i];
      b4_forward_weight[i]  <= active.fwd_weight[table_index(b3_forward_high[i], b3_forward_low[i])];
      b4_longterm_weight[i] <= active.ltr_weight[table_index(b3_longterm_high[i], b3_longterm_low[i])];
    end
  end

  // --------------------------------------------------------------------------
  // B5: weighted differences
  // --------------------------------------------------------------------------

  always_ff @(posedge stage_clk[5]) begin
    for (int i = 0; i < 2; i++) begin
      b5_current[i]       <= b4_current[i];
      b5_forward_term[i]  <= signed'({1'b0, b4_forward_weight[i]}) * b4_forward_diff[i];
      b5_longterm_term[i] <= signed'({1'b0, b4_longterm_weight[i]}) * b4_longterm_diff[i];
    end
  end

  // --------------------------------------------------------------------------
  // B6: sum, shift and clip
  // --------------------------------------------------------------------------

  // The widths cover any 6-bit weight. With weights of 32 or less the sum
  // stays inside 0 to 255, but the clip is kept for the full field.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      total[i]  = TOTAL_BITS'(b5_forward_term[i]) + TOTAL_BITS'(b5_longterm_term[i]) + TOTAL_BITS'(32);
      result[i] = signed'(RESULT_BITS'({1'b0, b5_current[i]})) + RESULT_BITS'(total[i] >>> 6);
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    for (int i = 0; i < 2; i++) begin
      if (result[i] < 0) begin
        b6_out[i] <= '0;
      end else if (result[i] > 255) begin
        b6_out[i] <= '1;
      end else begin
        b6_out[i] <= result[i][SAMPLE_BITS-1:0];
      end
    end
  end

  assign out_valid       = tag[STAGES].valid;
  assign out_samples     = b6_out;
  assign out_pair        = tag[STAGES].pair;
  assign out_row_start   = tag[STAGES].row_start;
  assign out_frame_start = tag[STAGES].frame_start;

endmodule
