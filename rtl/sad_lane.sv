// ----------------------------------------------------------------------------
// sad_lane.sv  One scoring lane: differences, sums, accumulators
// ----------------------------------------------------------------------------

module sad_lane
  import tnr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   hold,
  input  logic [BLOCK_SIZE*SAMPLE_BITS-1:0]      window,
  input  logic [BLOCK_SIZE*SAMPLE_BITS-1:0]      current,
  input  line_tag_t                              tag,
  output logic [PHASES-1:0][SAD_BITS-1:0]        sums
);

  localparam int PART_BITS = SAMPLE_BITS + 2;
  localparam int HALF      = BLOCK_SIZE / 2;

  typedef struct packed {
    logic       valid;
    logic [1:0] phase;
    logic       first;
  } lane_tag_t;

  logic                                     difference_clk;
  logic                                     part_clk;
  logic [PHASES-1:0]                        sum_clk;
  logic [BLOCK_SIZE-1:0][SAMPLE_BITS-1:0]   difference;
  logic [1:0][PART_BITS-1:0]                part;
  lane_tag_t                                l1_tag;
  lane_tag_t                                l2_tag;

  // --------------------------------------------------------------------------
  // Stage tags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_tag <= '0;
      l2_tag <= '0;
    end else if (!hold) begin
      l1_tag.valid <= tag.score;
      l1_tag.phase <= tag.phase;
      l1_tag.first <= (tag.line == 3'd0);
      l2_tag       <= l1_tag;
    end
  end

  // --------------------------------------------------------------------------
  // L1: absolute differences
  // --------------------------------------------------------------------------

  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (tag.score & ~hold),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    for (int c = 0; c < BLOCK_SIZE; c++) begin
      if (current[c*SAMPLE_BITS +: SAMPLE_BITS] > window[c*SAMPLE_BITS +: SAMPLE_BITS]) begin
        difference[c] <= current[c*SAMPLE_BITS +: SAMPLE_BITS] - window[c*SAMPLE_BITS +: SAMPLE_BITS];
      end else begin
        difference[c] <= window[c*SAMPLE_BITS +: SAMPLE_BITS] - current[c*SAMPLE_BITS +: SAMPLE_BITS];
      end
    end
  end

  // --------------------------------------------------------------------------
  // L2: two partial sums
  // --------------------------------------------------------------------------

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (l1_tag.valid & ~hold),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    for (int h = 0; h < 2; h++) begin
      part[h] <= PART_BITS'(difference[HALF*h])
               + PART_BITS'(difference[HALF*h+1])
               + PART_BITS'(difference[HALF*h+2])
               + PART_BITS'(difference[HALF*h+3]);
    end
  end

  // --------------------------------------------------------------------------
  // L3: one accumulator per vertical offset
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < PHASES; p++) begin : g_phase
    logic [SAD_BITS-1:0] total;

    clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (l2_tag.valid & (l2_tag.phase == 2'(p)) & ~hold),
      .test_enable (scan_en),
      .gated_clk   (sum_clk[p])
    );

    always_ff @(posedge sum_clk[p]) begin
      if (l2_tag.first) begin
        total <= SAD_BITS'(part[0]) + SAD_BITS'(part[1]);
      end else begin
        total <= total + SAD_BITS'(part[0]) + SAD_BITS'(part[1]);
      end
    end

    assign sums[p] = total;
  end

endmodule
