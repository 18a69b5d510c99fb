// ----------------------------------------------------------------------------
// skid_overflow.sv  Proof that the output skid never overflows
// ----------------------------------------------------------------------------

module skid_overflow
  import tnr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Block start from the sequencer
  input  logic                     start,
  input  logic [SLOT_BITS-1:0]     start_slot,
  input  logic                     start_row_start,
  input  logic                     start_frame_start,

  // Pair data and settings
  input  logic [2*SAMPLE_BITS-1:0] current_samples,
  input  logic [2*SAMPLE_BITS-1:0] forward_samples,
  input  logic [2*SAMPLE_BITS-1:0] longterm_samples,
  input  settings_t                active,

  // Output port
  input  logic                     out_tready
);

  logic                     hold_fwd;
  logic                     hold_ltr;
  logic                     hold_lanes;
  logic                     hold_blend;
  logic                     skid_will_fill;
  logic [SLOT_BITS-1:0]     read_slot;
  logic [4:0]               read_pair;
  logic                     block_done;
  logic                     apply_due_next;
  logic                     apply;
  logic                     blended_valid;
  logic [2*SAMPLE_BITS-1:0] blended_pair;
  logic [4:0]               blended_index;
  logic                     blended_row;
  logic                     blended_frame;
  logic [63:0]              out_tdata;
  logic                     out_tvalid;
  logic                     out_tlast;
  logic [1:0]               out_tuser;

  // --------------------------------------------------------------------------
  // Design under proof
  // --------------------------------------------------------------------------

  hold_ctrl u_hold_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .out_tready     (out_tready),
    .skid_will_fill (skid_will_fill),
    .hold_fwd       (hold_fwd),
    .hold_ltr       (hold_ltr),
    .hold_lanes     (hold_lanes),
    .hold_blend     (hold_blend)
  );

  blend u_blend (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .hold              (hold_blend),
    .start             (start),
    .start_slot        (start_slot),
    .start_row_start   (start_row_start),
    .start_frame_start (start_frame_start),
    .read_slot         (read_slot),
    .read_pair         (read_pair),
    .block_done        (block_done),
    .current_samples   (current_samples),
    .forward_samples   (forward_samples),
    .longterm_samples  (longterm_samples),
    .active            (active),
    .apply_due_next    (apply_due_next),
    .apply             (apply),
    .out_valid         (blended_valid),
    .out_samples       (blended_pair),
    .out_pair          (blended_index),
    .out_row_start     (blended_row),
    .out_frame_start   (blended_frame)
  );

  out_skid u_out_skid (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .hold           (hold_blend),
    .in_valid       (blended_valid),
    .in_samples     (blended_pair),
    .in_pair        (blended_index),
    .in_row_start   (blended_row),
    .in_frame_start (blended_frame),
    .out_tdata      (out_tdata),
    .out_tvalid     (out_tvalid),
    .out_tready     (out_tready),
    .out_tlast      (out_tlast),
    .out_tuser      (out_tuser),
    .will_fill      (skid_will_fill)
  );

  // --------------------------------------------------------------------------
  // Reset at the first step
  // --------------------------------------------------------------------------

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  always_comb begin
    if (started) begin
      no_overflow : assert (!(u_out_skid.push && !(out_tvalid && out_tready) && (u_out_skid.count_q == 2'd2)));
      count_range : assert (u_out_skid.count_q != 2'd3);
      full_held   : assert ((u_out_skid.count_q != 2'd2) || hold_blend);
    end
  end

  // The second entry fills at a stalled port, and a beat is taken under the
  // hold; a beat pushed while the port is low stalls nothing
  always_comb begin
    if (started) begin
      spare_filled  : cover (u_out_skid.spare_load && !out_tready);
      beat_taken    : cover (hold_blend && out_tvalid && out_tready);
      push_no_stall : cover (u_out_skid.push && !out_tready && (u_out_skid.count_q == 2'd0));
    end
  end

endmodule
