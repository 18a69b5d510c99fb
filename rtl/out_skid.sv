// ----------------------------------------------------------------------------
// out_skid.sv  Output beat packer and two-entry skid
// ----------------------------------------------------------------------------

module out_skid
  import tnr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     hold,

  // Blended pairs
  input  logic                     in_valid,
  input  logic [2*SAMPLE_BITS-1:0] in_samples,
  input  logic [4:0]               in_pair,
  input  logic                     in_row_start,
  input  logic                     in_frame_start,

  // Output stream
  output logic [63:0]              out_tdata,
  output logic                     out_tvalid,
  input  logic                     out_tready,
  output logic                     out_tlast,
  output logic [1:0]               out_tuser,

  output logic                     will_fill
);

  localparam int PAIR_BITS = 2 * SAMPLE_BITS;

  typedef struct packed {
    logic       last;
    logic [1:0] user;
  } beat_flags_t;

  logic                      pack_clk;
  logic [2:0][PAIR_BITS-1:0] packed_pairs;
  logic                      beat_ready;
  logic                      push;
  logic                      pop;
  logic [1:0]                count_q;
  logic [63:0]               beat_data;
  beat_flags_t               beat_flags;
  logic                      head_load;
  logic                      head_from_spare;
  logic                      spare_load;
  logic                      head_clk;
  logic                      spare_clk;
  logic [63:0]               head_data;
  logic [63:0]               spare_data;
  beat_flags_t               head_flags;
  beat_flags_t               spare_flags;

  // --------------------------------------------------------------------------
  // Packer
  // --------------------------------------------------------------------------

  // The fourth pair of a line completes a beat and goes straight to the skid
  assign beat_ready = in_valid & (in_pair[1:0] == 2'd3);
  assign push       = beat_ready & ~hold;

  clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (in_valid & ~beat_ready & ~hold),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    packed_pairs[in_pair[1:0]] <= in_samples;
  end

  assign beat_data       = {in_samples, packed_pairs[2], packed_pairs[1], packed_pairs[0]};
  assign beat_flags.last = (in_pair == 5'd31);
  assign beat_flags.user = (in_pair[4:2] == 3'd0) ? {in_frame_start, in_row_start} : 2'b00;

  // --------------------------------------------------------------------------
  // Skid
  // --------------------------------------------------------------------------

  assign pop             = out_tvalid & out_tready;
  assign head_load       = (push & ((count_q == 2'd0) | ((count_q == 2'd1) & pop))) | (pop & (count_q == 2'd2));
  assign head_from_spare = (count_q == 2'd2);
  assign spare_load      = push & (((count_q == 2'd1) & ~pop) | ((count_q == 2'd2) & pop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 2'(push) - 2'(pop);
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_from_spare ? spare_data : beat_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= beat_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_flags  <= '0;
      spare_flags <= '0;
    end else begin
      if (head_load) begin
        head_flags <= head_from_spare ? spare_flags : beat_flags;
      end
      if (spare_load) begin
        spare_flags <= beat_flags;
      end
    end
  end

  assign out_tvalid = (count_q != 2'd0);
  assign out_tdata  = head_data;
  assign out_tlast  = head_flags.last;
  assign out_tuser  = head_flags.user;

  // Both entries will be full after this cycle unless a beat leaves. The
  // hold is needed only then, so a slave that waits for out_tvalid before
  // it raises out_tready never stalls the pipeline.
  assign will_fill = (count_q == 2'd2) | ((count_q == 2'd1) & push);

  // Overflow check
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && (count_q == 2'd2)))
        else $error("out_skid: beat pushed into a full skid");
    end
  end

endmodule
