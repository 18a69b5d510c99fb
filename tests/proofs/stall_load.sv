// ----------------------------------------------------------------------------
// stall_load.sv  Proof that no stall meets a frame's load point
// ----------------------------------------------------------------------------

module stall_load
  import tnr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Current blocks
  input  logic [63:0]                       cur_tdata,
  input  logic                              cur_tvalid,
  input  logic                              cur_tlast,
  input  logic [CUR_USER_BITS-1:0]          cur_tuser,

  // Window feeds
  input  logic [127:0]                      fwd_tdata,
  input  logic                              fwd_tvalid,
  input  logic                              fwd_tlast,
  input  logic [FEED_USER_BITS-1:0]         fwd_tuser,
  input  logic [127:0]                      ltr_tdata,
  input  logic                              ltr_tvalid,
  input  logic                              ltr_tlast,
  input  logic [FEED_USER_BITS-1:0]         ltr_tuser,

  // Output port
  input  logic                              out_tready,

  // Settings side of the APB domain
  input  logic                              settings_req,
  input  settings_t                         shadow,
  input  logic                              shadow_valid,

  // SRAM read data
  input  logic [SRAMS-1:0][31:0]            fwd_read_data,
  input  logic [SRAMS-1:0][31:0]            ltr_read_data,

  // Winners of the best select
  input  logic [1:0]                        fwd_winner_phase,
  input  logic [LANE_BITS-1:0]              fwd_winner_lane,
  input  logic [1:0]                        ltr_winner_phase,
  input  logic [LANE_BITS-1:0]              ltr_winner_lane,

  // Pairs of the fetch stores
  input  logic [2*SAMPLE_BITS-1:0]          fwd_pair,
  input  logic [2*SAMPLE_BITS-1:0]          ltr_pair
);

  localparam int LINE_WIDTH    = BLOCK_SIZE * SAMPLE_BITS;
  localparam int ALIGNED_WIDTH = ALIGNED_SAMPLES * SAMPLE_BITS;

  // Mode func holds scan_en low, so every clock gate follows its enable
  logic scan_en;

  assign scan_en = 1'b0;

  // Settings
  settings_t active;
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
  logic                   cur_tready;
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
  logic                        fwd_tready;
  logic                        fwd_write_enable;
  logic [7:0]                  fwd_write_address;
  logic [127:0]                fwd_write_data;
  logic [COLUMN_BITS-1:0]      fwd_columns;
  logic                        fwd_row_seen;
  logic [COLUMN_BITS-1:0]      fwd_row_column;
  logic [COLUMN_BITS-1:0]      fwd_release_next;
  logic [SRAMS-1:0]            fwd_read_enable;
  logic [SRAMS-1:0][7:0]       fwd_read_address;
  logic [ALIGNED_WIDTH-1:0]    fwd_aligned;
  line_tag_t                   fwd_tag;

  // Long-term side
  logic                        ltr_tready;
  logic                        ltr_write_enable;
  logic [7:0]                  ltr_write_address;
  logic [127:0]                ltr_write_data;
  logic [COLUMN_BITS-1:0]      ltr_columns;
  logic                        ltr_row_seen;
  logic [COLUMN_BITS-1:0]      ltr_row_column;
  logic [COLUMN_BITS-1:0]      ltr_release_next;
  logic [SRAMS-1:0]            ltr_read_enable;
  logic [SRAMS-1:0][7:0]       ltr_read_address;
  logic [ALIGNED_WIDTH-1:0]    ltr_aligned;
  line_tag_t                   ltr_tag;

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
  logic [63:0]              out_tdata;
  logic                     out_tvalid;
  logic                     out_tlast;
  logic [1:0]               out_tuser;

  // --------------------------------------------------------------------------
  // Settings and output stall
  // --------------------------------------------------------------------------

  settings_sync u_settings_sync (
    .core_clk       (clk),
    .core_rst_n     (rst_n),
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

  // --------------------------------------------------------------------------
  // Current store and sequencer
  // --------------------------------------------------------------------------

  row_resync u_row_resync (
    .holding (resync_holding),
    .tag     (resync_tag),
    .discard (resync_discard),
    .accept  (resync_accept)
  );

  cur_store u_cur_store (
    .clk              (clk),
    .rst_n            (rst_n),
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
    .clk                (clk),
    .rst_n              (rst_n),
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
    .clk                 (clk),
    .rst_n               (rst_n),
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

  win_reader u_fwd_reader (
    .clk                 (clk),
    .rst_n               (rst_n),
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
    .clk                 (clk),
    .rst_n               (rst_n),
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

  win_reader u_ltr_reader (
    .clk                 (clk),
    .rst_n               (rst_n),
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
  // Blend and output
  // --------------------------------------------------------------------------

  blend u_blend (
    .clk               (clk),
    .rst_n             (rst_n),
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
  // Source rule
  // --------------------------------------------------------------------------

  // The first block of a frame is also the first block of its row
  always_comb begin
    if (cur_tvalid && cur_tuser[33]) begin
      assume (cur_tuser[32]);
    end
  end

  // A feed's row-start marker comes only after the last column of the row,
  // so once both feeds have started a row just past the window of the last
  // block, and that block is odd, the next current block opens a row
  logic feeds_row_end;
  logic row_closed_q;
  logic row_closed;

  assign feeds_row_end = u_block_seq.score_block_q.odd && fwd_row_seen && ltr_row_seen &&
                         (fwd_row_column == u_block_seq.next_row_base_q) &&
                         (ltr_row_column == u_block_seq.next_row_base_q);
  assign row_closed    = row_closed_q || feeds_row_end;

  always_ff @(posedge clk) begin
    if (!rst_n || u_block_seq.go) begin
      row_closed_q <= 1'b0;
    end else if (feeds_row_end) begin
      row_closed_q <= 1'b1;
    end
  end

  always_comb begin
    if (started && rst_n && row_closed && ((u_block_seq.next_row_base_q - u_block_seq.score_block_q.base) == 5'd4) &&
        head_present) begin
      assume (head_row_start);
    end
  end

  // --------------------------------------------------------------------------
  // Observed state
  // --------------------------------------------------------------------------

  // Sequencer
  logic [4:0]             cycle;
  logic                   scoring;
  logic                   fetching;
  logic [COLUMN_BITS-1:0] score_base;
  logic                   score_odd;
  logic                   score_row;
  logic                   score_frame;
  logic [COLUMN_BITS-1:0] fetch_base;
  logic                   fetch_odd;
  logic                   fetch_row;
  logic                   fetch_frame;
  logic [COLUMN_BITS-1:0] next_base;
  logic                   candidate_valid;
  logic [COLUMN_BITS-1:0] candidate_base;
  logic                   candidate_odd;
  logic                   tail_open;
  logic [COLUMN_BITS-1:0] tail_base;
  logic                   block_seen;
  logic                   same_block;

  assign cycle           = u_block_seq.cycle_q;
  assign scoring         = u_block_seq.scoring_q;
  assign fetching        = u_block_seq.fetching_q;
  assign score_base      = u_block_seq.score_block_q.base;
  assign score_odd       = u_block_seq.score_block_q.odd;
  assign score_row       = u_block_seq.score_block_q.row_start;
  assign score_frame     = u_block_seq.score_block_q.frame_start;
  assign fetch_base      = u_block_seq.fetch_block_q.base;
  assign fetch_odd       = u_block_seq.fetch_block_q.odd;
  assign fetch_row       = u_block_seq.fetch_block_q.row_start;
  assign fetch_frame     = u_block_seq.fetch_block_q.frame_start;
  assign next_base       = u_block_seq.next_row_base_q;
  assign candidate_valid = u_block_seq.candidate_valid_q;
  assign candidate_base  = u_block_seq.candidate_base_q;
  assign candidate_odd   = u_block_seq.candidate_odd_q;
  assign tail_open       = u_block_seq.tail_open_q;
  assign tail_base       = u_block_seq.tail_base_q;

  // A block has started since reset once the next row base leads by four
  assign block_seen       = (next_base - score_base) == 5'd4;
  assign same_block = (fetch_base == score_base) & (fetch_odd == score_odd) &
                      (fetch_row == score_row) & (fetch_frame == score_frame);

  // Ring release, which both readers hold alike
  logic                   release_pending;
  logic [COLUMN_BITS-1:0] release_target;
  logic [COLUMN_BITS-1:0] released;

  assign release_pending = u_fwd_reader.r0_release_valid;
  assign release_target  = u_fwd_reader.r0_release_column;
  assign released        = u_fwd_reader.release_column;

  // Writers
  logic [COLUMN_BITS-1:0] fwd_column;
  logic [5:0]             fwd_line;
  logic [COLUMN_BITS-1:0] ltr_column;
  logic [5:0]             ltr_line;

  assign fwd_column = u_fwd_writer.column_q;
  assign fwd_line   = u_fwd_writer.line_q;
  assign ltr_column = u_ltr_writer.column_q;
  assign ltr_line   = u_ltr_writer.line_q;

  // Current store
  logic [2:0] used;
  logic [2:0] waiting;
  logic [2:0] line_written;
  logic [1:0] slot_gap;
  logic [2:0] in_flight;

  assign used         = u_cur_store.used_q;
  assign waiting      = u_cur_store.waiting_q;
  assign line_written = u_cur_store.write_line_q;
  assign slot_gap     = u_cur_store.write_slot_q - u_cur_store.head_slot;

  // Place of each slot behind the head
  logic [CUR_SLOTS-1:0][1:0] slot_place;

  for (genvar s = 0; s < CUR_SLOTS; s++) begin : g_place
    assign slot_place[s] = 2'(s) - u_cur_store.head_slot;
  end

  // Blocks taken and not yet freed by the blend
  always_comb begin
    if (cycle == 5'd0) begin
      in_flight = 3'(scoring) + 3'(u_blend.running_q);
    end else if (cycle <= 5'd20) begin
      in_flight = 3'(scoring) + 3'(fetching) + 3'(u_blend.running_q);
    end else begin
      in_flight = 3'(scoring) + 3'(fetching);
    end
  end

  // Blend and skid
  logic       running;
  logic [4:0] pair;
  logic       tags_idle;
  logic [1:0] beats;

  assign running = u_blend.running_q;
  assign pair    = u_blend.pair_q;
  assign beats   = u_out_skid.count_q;

  always_comb begin
    tags_idle = 1'b1;
    for (int i = 1; i <= 6; i++) begin
      if (u_blend.tag[i].valid) begin
        tags_idle = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Column distances
  // --------------------------------------------------------------------------

  function automatic logic ahead(
    input logic [COLUMN_BITS-1:0] high,
    input logic [COLUMN_BITS-1:0] low,
    input int                     limit
  );
    logic [COLUMN_BITS-1:0] distance;
    distance = high - low;
    return distance <= COLUMN_BITS'(limit);
  endfunction

  // Lines 16 to 47 of a column five ahead of the release must wait
  function automatic logic room(
    input logic [COLUMN_BITS-1:0] column,
    input logic [5:0]             line,
    input logic [COLUMN_BITS-1:0] release_column
  );
    logic [COLUMN_BITS-1:0] distance;
    distance = column - release_column;
    return (distance < 5'd5) | ((distance == 5'd5) & (line < 6'd16));
  endfunction

  function automatic logic ring_bounds(
    input logic [COLUMN_BITS-1:0] column,
    input logic [5:0]             line,
    input logic [COLUMN_BITS-1:0] release_column,
    input logic [COLUMN_BITS-1:0] next_row_base
  );
    logic [COLUMN_BITS-1:0] distance;
    distance = column - release_column;
    return (line <= 6'd47) & ahead(column, release_column, 5) &
           ((distance != 5'd5) | (line <= 6'd16)) & ahead(column, next_row_base, 5);
  endfunction

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  // These are proved together with the properties and strengthen the
  // induction, which then closes at depth 2. Columns and bases are counts
  // modulo 32, so every relation between them is a bounded distance.
  always_comb begin
    if (started) begin
      // Hold copies and readers
      hold_copies : assert ((hold_fwd == hold_blend) && (hold_ltr == hold_blend) && (hold_lanes == hold_blend));
      reader_copies : assert ((u_ltr_reader.r0_release_valid == release_pending) &&
                              (u_ltr_reader.r0_release_column == release_target) &&
                              (u_ltr_reader.release_column == released));

      // Ring of each writer
      fwd_ring : assert (ring_bounds(fwd_column, fwd_line, released, next_base));
      ltr_ring : assert (ring_bounds(ltr_column, ltr_line, released, next_base));
      fwd_room : assert (!(u_fwd_writer.running && u_fwd_writer.ready_q) || room(fwd_column, fwd_line, released));
      ltr_room : assert (!(u_ltr_writer.running && u_ltr_writer.ready_q) || room(ltr_column, ltr_line, released));
      release_behind : assert (ahead(next_base, released, 5));

      // Sequencer
      first_block : assert (block_seen || ((next_base == '0) && (score_base == '0) && !score_odd && !scoring &&
                                           !fetching && !tail_open && (released == '0) && !release_pending));
      slot_start : assert ((cycle != 5'd0) || ((fetching == scoring) && (!scoring || same_block)));
      fetch_alone : assert (!(fetching && !scoring) || same_block);
      fetch_pair : assert (!(fetching && scoring && (cycle != 5'd0)) ||
                           (score_base == (score_row ? fetch_base + 5'd4 : fetch_base + 5'(fetch_odd))));
      candidate : assert (!(((cycle == 5'd31) || (cycle == 5'd0)) && candidate_valid) ||
                          (head_present &&
                           (candidate_base == (head_row_start ? next_base : score_base + 5'(score_odd))) &&
                           (candidate_odd == (head_row_start ? 1'b0 : !score_odd))));
      release_cycle : assert (!release_pending || (cycle == 5'd24));
      scoring_release : assert (!scoring || (ahead(next_base, released, 5) && !ahead(next_base, released, 3)));
      fetch_release : assert (!(fetching && !scoring && ((cycle < 5'd24) || ((cycle == 5'd24) && release_pending))) ||
                              (ahead(next_base, released, 5) && !ahead(next_base, released, 3)));
      pending_target : assert (!release_pending ||
                               (scoring ? (fetching && (release_target == next_base - 5'd4))
                                : fetching ? (tail_open ? ((release_target == score_base + 5'(score_odd)) &&
                                                           (tail_base == score_base) && (u_block_seq.tail_odd_q == score_odd))
                                                        : ((release_target == next_base) &&
                                                           (head_present ? head_row_start : row_closed)))
                                : (!tail_open && (release_target == next_base) &&
                                   (head_present ? head_row_start : row_closed) &&
                                   (released == score_base + 5'(score_odd)))));
      tail_scoring : assert (!(tail_open && scoring) || (fetching && ((cycle >= 5'd24) || (cycle == 5'd0))));
      settled_release : assert (!(block_seen && !scoring && !release_pending && !(fetching && (cycle < 5'd24))) ||
                                (tail_open ? ((released == score_base + 5'(score_odd)) && (tail_base == score_base) &&
                                              (u_block_seq.tail_odd_q == score_odd))
                                           : ((released == next_base) &&
                                              (head_present ? head_row_start : row_closed))));

      // Current store
      store_counts : assert ((waiting <= used) && (used <= 3'd4));
      store_slots : assert (slot_gap == 2'(waiting - 3'(line_written != 3'd0)));
      store_writing : assert ((line_written == 3'd0) || (waiting != 3'd0));
      store_room : assert (!(u_cur_store.running && u_cur_store.ready_q && (line_written == 3'd0)) || (used < 3'd4));
      store_taken : assert ((used - waiting) == in_flight);
      for (int s = 0; s < CUR_SLOTS; s++) begin
        assert (!(3'(slot_place[s]) < waiting) || !u_cur_store.sideband[s][33] || u_cur_store.sideband[s][32]);
      end
      block_frame : assert ((!score_frame || score_row) && (!fetch_frame || fetch_row) &&
                            (!u_blend.frame_start_q || u_blend.row_start_q));
      for (int i = 1; i <= 6; i++) begin
        assert (!u_blend.tag[i].frame_start || u_blend.tag[i].row_start);
      end

      // Blend pipeline against the slot cycle
      blend_pair : assert (!running || (pair == cycle + 5'd11));
      for (int i = 1; i <= 6; i++) begin
        assert (!u_blend.tag[i].valid || (u_blend.tag[i].pair == cycle + 5'd11 - 5'(i)));
      end
      blend_fetch : assert ((cycle < 5'd21) || (running == fetching));
      blend_row : assert (!((cycle >= 5'd21) && running) ||
                          ((u_blend.row_start_q == fetch_row) && (u_blend.frame_start_q == fetch_frame)));
      tag_follow : assert (!(running && (pair != 5'd0)) || u_blend.tag[1].valid);
      tag_lead : assert (!(u_blend.tag[1].valid && (u_blend.tag[1].pair != 5'd31)) || running);
      for (int i = 2; i <= 6; i++) begin
        assert (!(u_blend.tag[i].valid && (u_blend.tag[i].pair != 5'd31)) || u_blend.tag[i-1].valid);
      end
      for (int i = 1; i <= 5; i++) begin
        assert (!(u_blend.tag[i].valid && (u_blend.tag[i].pair != 5'd0)) || u_blend.tag[i+1].valid);
      end

      // Skid
      skid_range : assert (beats != 2'd3);
      skid_hold : assert (hold_blend == (beats == 2'd2));
      skid_full : assert ((beats != 2'd2) || ((cycle[1:0] == 2'd3) && (u_blend.tag[6].valid || (cycle == 5'd27))));

      // Row start after a gap
      row_start_gap : assert (!(scoring && score_row && (cycle != 5'd0)) || !fetching);
      row_fetch_idle : assert (!(fetching && fetch_row && (cycle <= 5'd20)) || !running);
      first_pair_0 : assert (!(running && (pair == 5'd0) && u_blend.row_start_q) ||
                             (tags_idle && !hold_blend));
      first_pair_1 : assert (!(u_blend.tag[1].valid && (u_blend.tag[1].pair == 5'd0) && u_blend.tag[1].row_start) ||
                             (!u_blend.tag[2].valid && !u_blend.tag[3].valid && !u_blend.tag[4].valid &&
                              !u_blend.tag[5].valid && !u_blend.tag[6].valid && !hold_blend));
      first_pair_2 : assert (!(u_blend.tag[2].valid && (u_blend.tag[2].pair == 5'd0) && u_blend.tag[2].row_start) ||
                             (!u_blend.tag[3].valid && !u_blend.tag[4].valid && !u_blend.tag[5].valid &&
                              !u_blend.tag[6].valid && !hold_blend));
    end
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  always_comb begin
    if (started) begin
      stall_at_b1 : assert (!(hold_blend && u_blend.frame_first[1]));
      stall_at_b2 : assert (!(hold_blend && u_blend.frame_first[2]));
      release_unheld : assert (!(hold_blend && release_pending));
    end
  end

  // A frame's first pair at the load point, and a stall with the blend busy
  always_comb begin
    if (started) begin
      frame_at_b2 : cover (u_blend.frame_first[2]);
      stall_in_block : cover (hold_blend && u_blend.tag[2].valid);
    end
  end

endmodule
