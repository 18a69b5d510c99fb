// ----------------------------------------------------------------------------
// best_select.sv  Lowest SAD over the candidates of one reference
// ----------------------------------------------------------------------------

module best_select
  import tnr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   hold,
  input  logic [LANES-1:0][PHASES-1:0][SAD_BITS-1:0] sums,
  input  line_tag_t                              tag,
  output logic [1:0]                             winner_phase,
  output logic [LANE_BITS-1:0]                   winner_lane
);

  localparam int PAIRS      = (LANES + 1) / 2;
  localparam int CANDIDATES = PAIRS + 1;
  localparam int DELAY      = 3;

  typedef struct packed {
    logic [SAD_BITS-1:0]  sum;
    logic [1:0]           phase;
    logic [LANE_BITS-1:0] lane;
  } candidate_t;

  logic [DELAY-1:0]                 done_valid;
  logic [DELAY-1:0][1:0]            done_phase;
  logic [LANES-1:0][SAD_BITS-1:0]   group_sum;
  candidate_t [PAIRS-1:0]           pair_best;
  candidate_t [PAIRS-1:0]           c1_candidate;
  logic                             c1_valid;
  logic [1:0]                       c1_phase;
  candidate_t                       best;
  candidate_t [CANDIDATES-1:0]      entry;
  logic [CANDIDATES-1:0]            entry_valid;
  logic [CANDIDATES-1:0]            entry_wins;
  candidate_t                       chosen;
  logic                             c1_clk;
  logic                             c2_clk;

  // --------------------------------------------------------------------------
  // Group completion
  // --------------------------------------------------------------------------

  // The accumulators of a vertical offset hold their total three cycles
  // after its last line leaves the aligner.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= '0;
      done_phase <= '0;
    end else if (!hold) begin
      done_valid <= {done_valid[DELAY-2:0], tag.score & (tag.line == 3'd7)};
      done_phase <= {done_phase[DELAY-2:0], tag.phase};
    end
  end

  // --------------------------------------------------------------------------
  // C1: lane pairs
  // --------------------------------------------------------------------------

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      case (done_phase[DELAY-1])
        2'd1:    group_sum[j] = sums[j][1];
        2'd2:    group_sum[j] = sums[j][2];
        default: group_sum[j] = sums[j][0];
      endcase
    end
    for (int m = 0; m < PAIRS; m++) begin
      pair_best[m].sum   = group_sum[2*m];
      pair_best[m].phase = done_phase[DELAY-1];
      pair_best[m].lane  = LANE_BITS'(2 * m);
      if (2 * m + 1 < LANES) begin
        if (group_sum[2*m+1] < group_sum[2*m]) begin
          pair_best[m].sum  = group_sum[2*m+1];
          pair_best[m].lane = LANE_BITS'(2 * m + 1);
        end
      end
    end
  end

  clock_gate u_c1_gate (
    .clk         (clk),
    .enable      (done_valid[DELAY-1] & ~hold),
    .test_enable (scan_en),
    .gated_clk   (c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    c1_candidate <= pair_best;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c1_phase <= '0;
    end else if (!hold) begin
      c1_valid <= done_valid[DELAY-1];
      c1_phase <= done_phase[DELAY-1];
    end
  end

  // --------------------------------------------------------------------------
  // C2: merge with the best of the earlier offsets
  // --------------------------------------------------------------------------

  // Entries are in raster order, so an entry wins a tie against every later
  // one and must be strictly lower than every earlier one.
  always_comb begin
    entry[0]       = best;
    entry_valid[0] = (c1_phase != 2'd0);
    for (int m = 0; m < PAIRS; m++) begin
      entry[m+1]       = c1_candidate[m];
      entry_valid[m+1] = 1'b1;
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      entry_wins[i] = entry_valid[i];
      for (int k = 0; k < CANDIDATES; k++) begin
        if (k < i && entry_valid[k] && !(entry[i].sum < entry[k].sum)) begin
          entry_wins[i] = 1'b0;
        end
        if (k > i && entry_valid[k] && !(entry[i].sum <= entry[k].sum)) begin
          entry_wins[i] = 1'b0;
        end
      end
    end
    chosen = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      if (entry_wins[i]) begin
        chosen = chosen | entry[i];
      end
    end
  end

  clock_gate u_c2_gate (
    .clk         (clk),
    .enable      (c1_valid & ~hold),
    .test_enable (scan_en),
    .gated_clk   (c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    best <= chosen;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_phase <= '0;
      winner_lane  <= '0;
    end else if (c1_valid && (c1_phase == 2'd2) && !hold) begin
      winner_phase <= chosen.phase;
      winner_lane  <= chosen.lane;
    end
  end

endmodule
