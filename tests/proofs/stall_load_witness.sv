// ----------------------------------------------------------------------------
// stall_load_witness.sv  Input sequence for the load point covers
// ----------------------------------------------------------------------------

module stall_load_witness
  import tnr_pkg::*;
(
  input  logic                     clk,
  input  logic                     ready_choice,

  // Data, left free
  input  logic [63:0]              cur_tdata,
  input  logic [127:0]             fwd_tdata,
  input  logic [127:0]             ltr_tdata,
  input  settings_t                shadow,
  input  logic                     shadow_valid,
  input  logic [SRAMS-1:0][31:0]   fwd_read_data,
  input  logic [SRAMS-1:0][31:0]   ltr_read_data,
  input  logic [1:0]               fwd_winner_phase,
  input  logic [LANE_BITS-1:0]     fwd_winner_lane,
  input  logic [1:0]               ltr_winner_phase,
  input  logic [LANE_BITS-1:0]     ltr_winner_lane,
  input  logic [2*SAMPLE_BITS-1:0] fwd_pair,
  input  logic [2*SAMPLE_BITS-1:0] ltr_pair
);

  // Rows of 16 samples, two blocks and four feed columns each, and every
  // row starts a frame
  localparam int ROW_BLOCKS  = 2;
  localparam int ROW_COLUMNS = 4;

  logic [9:0]                step = '0;
  logic                      rst_n;
  logic                      out_tready;
  logic                      settings_req;

  logic                      cur_tvalid;
  logic                      cur_tlast;
  logic [CUR_USER_BITS-1:0]  cur_tuser;
  logic [2:0]                cur_line = '0;
  logic                      cur_block = '0;
  logic [TAG_BITS-1:0]       cur_row = '0;

  logic                      feed_tvalid;
  logic                      feed_tlast;
  logic [FEED_USER_BITS-1:0] fwd_tuser;
  logic [FEED_USER_BITS-1:0] ltr_tuser;
  logic [5:0]                fwd_line = '0;
  logic [1:0]                fwd_column = '0;
  logic [TAG_BITS-1:0]       fwd_row = '0;
  logic [5:0]                ltr_line = '0;
  logic [1:0]                ltr_column = '0;
  logic [TAG_BITS-1:0]       ltr_row = '0;

  logic [1:0]                frames_passed = '0;

  // --------------------------------------------------------------------------
  // Reset, output stall and settings request
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (step != '1) begin
      step <= step + 1'b1;
    end
  end

  assign rst_n = (step >= 10'd2);

  // Seven cycles low in every sixteen, which spans two pushes and fills the
  // skid. A fault run removes the assumption to choose its own pattern.
  assign out_tready = ready_choice;

  always_comb begin
    paced_ready : assume (ready_choice == (step[3:0] < 4'd9));
  end

  // Four-phase requests, which also answer the reload after the reset
  assign settings_req = rst_n & ~u_proof.settings_ack;

  // --------------------------------------------------------------------------
  // Current blocks
  // --------------------------------------------------------------------------

  assign cur_tvalid = rst_n;
  assign cur_tlast  = (cur_line == 3'd7);

  always_comb begin
    cur_tuser = '0;
    if ((cur_line == 3'd0) && (cur_block == 1'b0)) begin
      cur_tuser[32]    = 1'b1;
      cur_tuser[33]    = 1'b1;
      cur_tuser[37:34] = cur_row;
    end
  end

  always_ff @(posedge clk) begin
    if (cur_tvalid && u_proof.cur_tready) begin
      cur_line <= cur_line + 1'b1;
      if (cur_line == 3'd7) begin
        cur_block <= ~cur_block;
        if (cur_block == 1'(ROW_BLOCKS - 1)) begin
          cur_row <= cur_row + 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window feeds
  // --------------------------------------------------------------------------

  assign feed_tvalid = rst_n;

  always_comb begin
    fwd_tuser = '0;
    ltr_tuser = '0;
    if ((fwd_line == 6'd0) && (fwd_column == 2'd0)) begin
      fwd_tuser = {fwd_row, 1'b1};
    end
    if ((ltr_line == 6'd0) && (ltr_column == 2'd0)) begin
      ltr_tuser = {ltr_row, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (feed_tvalid && u_proof.fwd_tready) begin
      fwd_line <= (fwd_line == 6'd47) ? 6'd0 : fwd_line + 1'b1;
      if (fwd_line == 6'd47) begin
        fwd_column <= fwd_column + 1'b1;
        if (fwd_column == 2'(ROW_COLUMNS - 1)) begin
          fwd_row <= fwd_row + 1'b1;
        end
      end
    end
    if (feed_tvalid && u_proof.ltr_tready) begin
      ltr_line <= (ltr_line == 6'd47) ? 6'd0 : ltr_line + 1'b1;
      if (ltr_line == 6'd47) begin
        ltr_column <= ltr_column + 1'b1;
        if (ltr_column == 2'(ROW_COLUMNS - 1)) begin
          ltr_row <= ltr_row + 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Proof wrapper
  // --------------------------------------------------------------------------

  stall_load u_proof (
    .clk              (clk),
    .rst_n            (rst_n),
    .cur_tdata        (cur_tdata),
    .cur_tvalid       (cur_tvalid),
    .cur_tlast        (cur_tlast),
    .cur_tuser        (cur_tuser),
    .fwd_tdata        (fwd_tdata),
    .fwd_tvalid       (feed_tvalid),
    .fwd_tlast        (fwd_line == 6'd47),
    .fwd_tuser        (fwd_tuser),
    .ltr_tdata        (ltr_tdata),
    .ltr_tvalid       (feed_tvalid),
    .ltr_tlast        (ltr_line == 6'd47),
    .ltr_tuser        (ltr_tuser),
    .out_tready       (out_tready),
    .settings_req     (settings_req),
    .shadow           (shadow),
    .shadow_valid     (shadow_valid),
    .fwd_read_data    (fwd_read_data),
    .ltr_read_data    (ltr_read_data),
    .fwd_winner_phase (fwd_winner_phase),
    .fwd_winner_lane  (fwd_winner_lane),
    .ltr_winner_phase (ltr_winner_phase),
    .ltr_winner_lane  (ltr_winner_lane),
    .fwd_pair         (fwd_pair),
    .ltr_pair         (ltr_pair)
  );

  // --------------------------------------------------------------------------
  // Covers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (u_proof.u_blend.frame_first[2] && !u_proof.hold_blend && (frames_passed != '1)) begin
      frames_passed <= frames_passed + 1'b1;
    end
  end

  // The second frame's first pair reaches the load point after the stalls
  // of the row before
  always_comb begin
    second_frame : cover (u_proof.u_blend.frame_first[2] && (frames_passed == 2'd1));
  end

endmodule
