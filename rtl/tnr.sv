// ----------------------------------------------------------------------------
// tnr.sv  Onyxgrain-TNR temporal noise reducer, top level
// ----------------------------------------------------------------------------

module tnr
  import tnr_pkg::*;
(
  input  logic         core_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,

  // Current blocks
  input  logic [63:0]  cur_tdata,
  input  logic         cur_tvalid,
  output logic         cur_tready,
  input  logic         cur_tlast,
  input  logic [37:0]  cur_tuser,

  // Forward window feed
  input  logic [127:0] fwd_tdata,
  input  logic         fwd_tvalid,
  output logic         fwd_tready,
  input  logic         fwd_tlast,
  input  logic [4:0]   fwd_tuser,

  // Long-term window feed
  input  logic [127:0] ltr_tdata,
  input  logic         ltr_tvalid,
  output logic         ltr_tready,
  input  logic         ltr_tlast,
  input  logic [4:0]   ltr_tuser,

  // Output blocks
  output logic [63:0]  out_tdata,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic         out_tlast,
  output logic [1:0]   out_tuser,

  // Crossing bus
  input  logic [127:0] xb_in_data,
  input  logic [15:0]  xb_in_be,
  input  logic         xb_in_valid,
  output logic [127:0] xb_out_data,
  output logic [15:0]  xb_out_be,
  output logic         xb_out_valid,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int LINE_WIDTH    = BLOCK_SIZE * SAMPLE_BITS;
  localparam int ALIGNED_WIDTH = ALIGNED_SAMPLES * SAMPLE_BITS;

  // Resets
  logic core_reset_n;
  logic apb_reset_n;
  logic shadow_reset_n;

  // Settings
  settings_t shadow;
  settings_t active;
  logic      shadow_valid;
  logic      settings_req;
  logic      settings_ack;
  logic      reload_req;
  logic      settings_ready;
  logic      apply_due_next;
  logic      apply;

  // Hold
  logic hold_fwd;
  logic hold_ltr;
  logic hold_lanes;
  logic hold_blend;
  logic skid_will_fill;

  // Resynchronization
  logic [2:0]               resync_holding;
  logic [2:0][TAG_BITS-1:0] resync_tag;
  logic [2:0]               resync_discard;
  logic                     resync_accept;

  // Current store
  logic                   head_present;
  logic                   head_complete;
  logic [SLOT_BITS-1:0]   head_slot;
  logic [31:0]            head_vectors;
  logic                   head_row_start;
  logic                   head_frame_start;
  logic                   take;
  logic                   score_read;
  logic [SLOT_BITS-1:0]   score_slot;
  logic [2:0]             score_line;
  logic [LINE_WIDTH-1:0]  fwd_current_line;
  logic [LINE_WIDTH-1:0]  ltr_current_line;
  logic [2:0]             framing_error;

  // Sequencer
  logic                   context_load;
  logic                   context_finish;
  logic                   fetch_context_load;
  logic [COLUMN_BITS-1:0] window_base;
  logic                   block_odd;
  read_command_t          command;
  logic                   blend_start;
  logic [SLOT_BITS-1:0]   blend_start_slot;
  logic                   blend_start_row;
  logic                   blend_start_frame;

  // Forward side
  logic                        fwd_write_enable;
  logic [7:0]                  fwd_write_address;
  logic [127:0]                fwd_write_data;
  logic [COLUMN_BITS-1:0]      fwd_columns;
  logic                        fwd_row_seen;
  logic [COLUMN_BITS-1:0]      fwd_row_column;
  logic [COLUMN_BITS-1:0]      fwd_release_next;
  logic [SRAMS-1:0]            fwd_read_enable;
  logic [SRAMS-1:0][7:0]       fwd_read_address;
  logic [SRAMS-1:0][31:0]      fwd_read_data;
  logic [ALIGNED_WIDTH-1:0]    fwd_aligned;
  line_tag_t                   fwd_tag;
  logic [LANES-1:0][PHASES-1:0][SAD_BITS-1:0] fwd_sums;
  logic [1:0]                  fwd_winner_phase;
  logic [LANE_BITS-1:0]        fwd_winner_lane;
  logic [2*SAMPLE_BITS-1:0]    fwd_pair;

  // Long-term side
  logic                        ltr_write_enable;
  logic [7:0]                  ltr_write_address;
  logic [127:0]                ltr_write_data;
  logic [COLUMN_BITS-1:0]      ltr_columns;
  logic                        ltr_row_seen;
  logic [COLUMN_BITS-1:0]      ltr_row_column;
  logic [COLUMN_BITS-1:0]      ltr_release_next;
  logic [SRAMS-1:0]            ltr_read_enable;
  logic [SRAMS-1:0][7:0]       ltr_read_address;
  logic [SRAMS-1:0][31:0]      ltr_read_data;
  logic [ALIGNED_WIDTH-1:0]    ltr_aligned;
  line_tag_t                   ltr_tag;
  logic [LANES-1:0][PHASES-1:0][SAD_BITS-1:0] ltr_sums;
  logic [1:0]                  ltr_winner_phase;
  logic [LANE_BITS-1:0]        ltr_winner_lane;
  logic [2*SAMPLE_BITS-1:0]    ltr_pair;

  // Blend and output
  logic [SLOT_BITS-1:0]     blend_read_slot;
  logic [4:0]               blend_read_pair;
  logic                     blend_done;
  logic [2*SAMPLE_BITS-1:0] current_pair;
  logic                     blended_valid;
  logic [2*SAMPLE_BITS-1:0] blended_pair;
  logic [4:0]               blended_index;
  logic                     blended_row;
  logic                     blended_frame;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_reset_n)
  );

  // The shadow is cleared only while both reset pins are low
  reset_sync u_shadow_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (core_rst_n | apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (shadow_reset_n)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Crossing bus
  // --------------------------------------------------------------------------

  xbus_pipe u_xbus_pipe (
    .clk       (core_clk),
    .in_data   (xb_in_data),
    .in_be     (xb_in_be),
    .in_valid  (xb_in_valid),
    .out_data  (xb_out_data),
    .out_be    (xb_out_be),
    .out_valid (xb_out_valid)
  );

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  apb_regs u_apb_regs (
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_reset_n),
    .shadow_rst_n  (shadow_reset_n),
    .scan_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .shadow        (shadow),
    .shadow_valid  (shadow_valid),
    .settings_req  (settings_req),
    .settings_ack  (settings_ack),
    .reload_req    (reload_req),
    .framing_error (framing_error)
  );

  settings_sync u_settings_sync (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .settings_req   (settings_req),
    .shadow         (shadow),
    .shadow_valid   (shadow_valid),
    .apply_due_next (apply_due_next),
    .apply          (apply),
    .active         (active),
    .settings_ack   (settings_ack),
    .reload_req     (reload_req),
    .settings_ready (settings_ready)
  );

  // --------------------------------------------------------------------------
  // Output stall
  // --------------------------------------------------------------------------

  hold_ctrl u_hold_ctrl (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .out_tready     (out_tready),
    .skid_will_fill (skid_will_fill),
    .hold_fwd       (hold_fwd),
    .hold_ltr       (hold_ltr),
    .hold_lanes     (hold_lanes),
    .hold_blend     (hold_blend)
  );

  // --------------------------------------------------------------------------
  // Input resynchronization
  // --------------------------------------------------------------------------

  row_resync u_row_resync (
    .holding (resync_holding),
    .tag     (resync_tag),
    .discard (resync_discard),
    .accept  (resync_accept)
  );

  // --------------------------------------------------------------------------
  // Current store and sequencer
  // --------------------------------------------------------------------------

  cur_store u_cur_store (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .hold             (hold_lanes),
    .cur_tdata        (cur_tdata),
    .cur_tvalid       (cur_tvalid),
    .cur_tready       (cur_tready),
    .cur_tlast        (cur_tlast),
    .cur_tuser        (cur_tuser),
    .holding          (resync_holding[0]),
    .held_tag         (resync_tag[0]),
    .discard          (resync_discard[0]),
    .accept           (resync_accept),
    .head_present     (head_present),
    .head_complete    (head_complete),
    .head_slot        (head_slot),
    .head_vectors     (head_vectors),
    .head_row_start   (head_row_start),
    .head_frame_start (head_frame_start),
    .take             (take),
    .score_read       (score_read),
    .score_slot       (score_slot),
    .score_line       (score_line),
    .fwd_line         (fwd_current_line),
    .ltr_line         (ltr_current_line),
    .blend_slot       (blend_read_slot),
    .blend_pair       (blend_read_pair),
    .blend_samples    (current_pair),
    .blend_done       (blend_done),
    .framing_error    (framing_error[0])
  );

  block_seq u_block_seq (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .hold               (hold_lanes),
    .settings_ready     (settings_ready),
    .head_present       (head_present),
    .head_complete      (head_complete),
    .head_slot          (head_slot),
    .head_row_start     (head_row_start),
    .head_frame_start   (head_frame_start),
    .take               (take),
    .fwd_columns        (fwd_columns),
    .ltr_columns        (ltr_columns),
    .fwd_row_seen       (fwd_row_seen),
    .fwd_row_column     (fwd_row_column),
    .ltr_row_seen       (ltr_row_seen),
    .ltr_row_column     (ltr_row_column),
    .context_load       (context_load),
    .context_finish     (context_finish),
    .fetch_context_load (fetch_context_load),
    .window_base        (window_base),
    .block_odd          (block_odd),
    .command            (command),
    .score_read         (score_read),
    .score_slot         (score_slot),
    .score_line         (score_line),
    .blend_start        (blend_start),
    .blend_slot         (blend_start_slot),
    .blend_row_start    (blend_start_row),
    .blend_frame_start  (blend_start_frame)
  );

  // --------------------------------------------------------------------------
  // Forward column
  // --------------------------------------------------------------------------

  win_writer u_fwd_writer (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .feed_tdata          (fwd_tdata),
    .feed_tvalid         (fwd_tvalid),
    .feed_tready         (fwd_tready),
    .feed_tlast          (fwd_tlast),
    .feed_tuser          (fwd_tuser),
    .holding             (resync_holding[1]),
    .held_tag            (resync_tag[1]),
    .discard             (resync_discard[1]),
    .accept              (resync_accept),
    .release_column_next (fwd_release_next),
    .column_count        (fwd_columns),
    .row_seen            (fwd_row_seen),
    .row_column          (fwd_row_column),
    .write_enable        (fwd_write_enable),
    .write_address       (fwd_write_address),
    .write_data          (fwd_write_data),
    .framing_error       (framing_error[1])
  );

  for (genvar s = 0; s < SRAMS; s++) begin : g_fwd_sram
    sram_2p_256x32 u_sram (
      .clk           (core_clk),
      .test_mode     (test_mode),
      .write_enable  (fwd_write_enable),
      .write_address (fwd_write_address),
      .write_data    (fwd_write_data[32*s +: 32]),
      .read_enable   (fwd_read_enable[s]),
      .read_address  (fwd_read_address[s]),
      .read_data     (fwd_read_data[s])
    );
  end

  win_reader u_fwd_reader (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .hold                (hold_fwd),
    .context_load        (context_load),
    .context_finish      (context_finish),
    .fetch_context_load  (fetch_context_load),
    .vector_x            (head_vectors[7:0]),
    .vector_y            (head_vectors[15:8]),
    .block_odd           (block_odd),
    .window_base         (window_base),
    .winner_phase        (fwd_winner_phase),
    .winner_lane         (fwd_winner_lane),
    .command             (command),
    .read_enable         (fwd_read_enable),
    .read_address        (fwd_read_address),
    .read_data           (fwd_read_data),
    .aligned             (fwd_aligned),
    .aligned_tag         (fwd_tag),
    .release_column_next (fwd_release_next)
  );

  // --------------------------------------------------------------------------
  // Long-term column
  // --------------------------------------------------------------------------

  win_writer u_ltr_writer (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .feed_tdata          (ltr_tdata),
    .feed_tvalid         (ltr_tvalid),
    .feed_tready         (ltr_tready),
    .feed_tlast          (ltr_tlast),
    .feed_tuser          (ltr_tuser),
    .holding             (resync_holding[2]),
    .held_tag            (resync_tag[2]),
    .discard             (resync_discard[2]),
    .accept              (resync_accept),
    .release_column_next (ltr_release_next),
    .column_count        (ltr_columns),
    .row_seen            (ltr_row_seen),
    .row_column          (ltr_row_column),
    .write_enable        (ltr_write_enable),
    .write_address       (ltr_write_address),
    .write_data          (ltr_write_data),
    .framing_error       (framing_error[2])
  );

  for (genvar s = 0; s < SRAMS; s++) begin : g_ltr_sram
    sram_2p_256x32 u_sram (
      .clk           (core_clk),
      .test_mode     (test_mode),
      .write_enable  (ltr_write_enable),
      .write_address (ltr_write_address),
      .write_data    (ltr_write_data[32*s +: 32]),
      .read_enable   (ltr_read_enable[s]),
      .read_address  (ltr_read_address[s]),
      .read_data     (ltr_read_data[s])
    );
  end

  win_reader u_ltr_reader (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .hold                (hold_ltr),
    .context_load        (context_load),
    .context_finish      (context_finish),
    .fetch_context_load  (fetch_context_load),
    .vector_x            (head_vectors[23:16]),
    .vector_y            (head_vectors[31:24]),
    .block_odd           (block_odd),
    .window_base         (window_base),
    .winner_phase        (ltr_winner_phase),
    .winner_lane         (ltr_winner_lane),
    .command             (command),
    .read_enable         (ltr_read_enable),
    .read_address        (ltr_read_address),
    .read_data           (ltr_read_data),
    .aligned             (ltr_aligned),
    .aligned_tag         (ltr_tag),
    .release_column_next (ltr_release_next)
  );

  // --------------------------------------------------------------------------
  // Centre lanes
  // --------------------------------------------------------------------------

  for (genvar j = 0; j < LANES; j++) begin : g_fwd_lane
    sad_lane u_lane (
      .clk       (core_clk),
      .rst_n     (core_reset_n),
      .scan_en   (scan_en),
      .hold      (hold_lanes),
      .window    (fwd_aligned[SAMPLE_BITS*j +: LINE_WIDTH]),
      .current   (fwd_current_line),
      .tag       (fwd_tag),
      .sums      (fwd_sums[j])
    );
  end

  for (genvar j = 0; j < LANES; j++) begin : g_ltr_lane
    sad_lane u_lane (
      .clk       (core_clk),
      .rst_n     (core_reset_n),
      .scan_en   (scan_en),
      .hold      (hold_lanes),
      .window    (ltr_aligned[SAMPLE_BITS*j +: LINE_WIDTH]),
      .current   (ltr_current_line),
      .tag       (ltr_tag),
      .sums      (ltr_sums[j])
    );
  end

  best_select u_fwd_select (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .hold         (hold_lanes),
    .sums         (fwd_sums),
    .tag          (fwd_tag),
    .winner_phase (fwd_winner_phase),
    .winner_lane  (fwd_winner_lane)
  );

  best_select u_ltr_select (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .hold         (hold_lanes),
    .sums         (ltr_sums),
    .tag          (ltr_tag),
    .winner_phase (ltr_winner_phase),
    .winner_lane  (ltr_winner_lane)
  );

  // --------------------------------------------------------------------------
  // Blend and output
  // --------------------------------------------------------------------------

  fetch_store u_fwd_fetch (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .hold         (hold_blend),
    .tag          (fwd_tag),
    .samples      (fwd_aligned[LINE_WIDTH-1:0]),
    .read_pair    (blend_read_pair),
    .read_samples (fwd_pair)
  );

  fetch_store u_ltr_fetch (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .hold         (hold_blend),
    .tag          (ltr_tag),
    .samples      (ltr_aligned[LINE_WIDTH-1:0]),
    .read_pair    (blend_read_pair),
    .read_samples (ltr_pair)
  );

  blend u_blend (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .hold              (hold_blend),
    .start             (blend_start),
    .start_slot        (blend_start_slot),
    .start_row_start   (blend_start_row),
    .start_frame_start (blend_start_frame),
    .read_slot         (blend_read_slot),
    .read_pair         (blend_read_pair),
    .block_done        (blend_done),
    .current_samples   (current_pair),
    .forward_samples   (fwd_pair),
    .longterm_samples  (ltr_pair),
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
    .clk            (core_clk),
    .rst_n          (core_reset_n),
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

endmodule
