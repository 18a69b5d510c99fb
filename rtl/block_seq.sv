// ----------------------------------------------------------------------------
// block_seq.sv  Slot schedule, block starts and ring release
// ----------------------------------------------------------------------------

module block_seq
  import tnr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hold,
  input  logic                   settings_ready,

  // Current store head
  input  logic                   head_present,
  input  logic                   head_complete,
  input  logic [SLOT_BITS-1:0]   head_slot,
  input  logic                   head_row_start,
  input  logic                   head_frame_start,
  output logic                   take,

  // Written columns of each ring
  input  logic [COLUMN_BITS-1:0] fwd_columns,
  input  logic [COLUMN_BITS-1:0] ltr_columns,

  // Latest row start of each feed
  input  logic                   fwd_row_seen,
  input  logic [COLUMN_BITS-1:0] fwd_row_column,
  input  logic                   ltr_row_seen,
  input  logic [COLUMN_BITS-1:0] ltr_row_column,

  // Window readers
  output logic                   context_load,
  output logic                   context_finish,
  output logic                   fetch_context_load,
  output logic [COLUMN_BITS-1:0] window_base,
  output logic                   block_odd,
  output read_command_t          command,

  // Current line for the lanes
  output logic                   score_read,
  output logic [SLOT_BITS-1:0]   score_slot,
  output logic [2:0]             score_line,

  // Blend start
  output logic                   blend_start,
  output logic [SLOT_BITS-1:0]   blend_slot,
  output logic                   blend_row_start,
  output logic                   blend_frame_start
);

  localparam int CYCLE_BITS = 5;
  localparam int LINE_DELAY = 3;

  // Slot cycles
  localparam logic [CYCLE_BITS-1:0] START_CYCLE   = 5'd0;
  localparam logic [CYCLE_BITS-1:0] BLEND_CYCLE   = 5'd20;
  localparam logic [CYCLE_BITS-1:0] RELEASE_CYCLE = 5'd23;
  localparam logic [CYCLE_BITS-1:0] CONTEXT_CYCLE = CYCLE_BITS'(SLOT_CYCLES - 2);
  localparam logic [CYCLE_BITS-1:0] FINISH_CYCLE  = CYCLE_BITS'(SLOT_CYCLES - 1);

  typedef struct packed {
    logic [SLOT_BITS-1:0]   slot;
    logic [COLUMN_BITS-1:0] base;
    logic                   odd;
    logic                   row_start;
    logic                   frame_start;
  } block_info_t;

  typedef struct packed {
    logic                 valid;
    logic [SLOT_BITS-1:0] slot;
    logic [2:0]           line;
  } line_read_t;

  logic [CYCLE_BITS-1:0]  cycle_q;
  logic                   scoring_q;
  logic                   fetching_q;
  block_info_t            score_block_q;
  block_info_t            fetch_block_q;
  logic [COLUMN_BITS-1:0] next_row_base_q;
  logic                   candidate_valid_q;
  logic [COLUMN_BITS-1:0] candidate_base_q;
  logic                   candidate_odd_q;
  logic [COLUMN_BITS-1:0] candidate_base;
  logic                   candidate_odd;
  logic [COLUMN_BITS-1:0] candidate_end;
  logic [COLUMN_BITS-1:0] fwd_margin;
  logic [COLUMN_BITS-1:0] ltr_margin;
  logic                   columns_ready;
  logic                   start_cycle;
  logic                   go;
  logic                   scoring_now;
  logic                   fetch_quarter;
  logic                   tail_open_q;
  logic [COLUMN_BITS-1:0] tail_base_q;
  logic                   tail_odd_q;
  logic                   next_known;
  logic                   next_row_start;
  logic                   row_closes;
  logic [COLUMN_BITS-1:0] fetch_end;
  logic [COLUMN_BITS-1:0] tail_end;
  logic                   fetch_row_ends;
  logic                   tail_row_ends;
  line_read_t             line_read;
  line_read_t [LINE_DELAY-1:0] line_delay_q;

  // --------------------------------------------------------------------------
  // Slot cycle
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q <= '0;
    end else if (!hold) begin
      cycle_q <= cycle_q + 1'b1;
    end
  end

  assign start_cycle = (cycle_q == START_CYCLE);

  // --------------------------------------------------------------------------
  // Next block
  // --------------------------------------------------------------------------

  // Window of the head block: the next row's first column, or the column
  // pair after the last block started
  always_comb begin
    if (head_row_start) begin
      candidate_base = next_row_base_q;
      candidate_odd  = 1'b0;
    end else begin
      candidate_base = score_block_q.base + COLUMN_BITS'(score_block_q.odd);
      candidate_odd  = ~score_block_q.odd;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
      candidate_base_q  <= '0;
      candidate_odd_q   <= 1'b0;
    end else if (!hold && (cycle_q == CONTEXT_CYCLE)) begin
      candidate_valid_q <= head_present;
      if (head_present) begin
        candidate_base_q <= candidate_base;
        candidate_odd_q  <= candidate_odd;
      end
    end
  end

  assign context_load       = (cycle_q == CONTEXT_CYCLE);
  assign context_finish     = (cycle_q == FINISH_CYCLE);
  assign fetch_context_load = context_load & scoring_q;
  assign window_base        = candidate_base;
  assign block_odd          = candidate_odd;

  // A block starts once all four of its window columns are written in both
  // rings. The margins lie within -4 to +1 columns, so their sign bit tells.
  assign candidate_end = candidate_base_q + COLUMN_BITS'(WINDOW_COLUMNS);
  assign fwd_margin    = fwd_columns - candidate_end;
  assign ltr_margin    = ltr_columns - candidate_end;
  assign columns_ready = ~fwd_margin[COLUMN_BITS-1] & ~ltr_margin[COLUMN_BITS-1];

  // The start is decided in cycle 0 itself rather than a cycle ahead, so a
  // column whose last line was taken in cycle 31 still makes this slot.
  assign go   = start_cycle & candidate_valid_q & head_complete & columns_ready & settings_ready;
  assign take = go;

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scoring_q       <= 1'b0;
      fetching_q      <= 1'b0;
      score_block_q   <= '0;
      fetch_block_q   <= '0;
      next_row_base_q <= '0;
    end else if (!hold) begin
      if (start_cycle) begin
        scoring_q <= go;
      end
      if (go) begin
        score_block_q.slot        <= head_slot;
        score_block_q.base        <= candidate_base_q;
        score_block_q.odd         <= candidate_odd_q;
        score_block_q.row_start   <= head_row_start;
        score_block_q.frame_start <= head_frame_start;
        next_row_base_q           <= candidate_end;
      end
      if (cycle_q == FINISH_CYCLE) begin
        fetching_q <= scoring_q;
        if (scoring_q) begin
          fetch_block_q <= score_block_q;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read commands
  // --------------------------------------------------------------------------

  // Cycles 0-7, 8-15 and 24-31 score the offsets -1, 0 and +1, and cycles
  // 16-23 fetch the winner of the block before.
  assign scoring_now   = start_cycle ? go : scoring_q;
  assign fetch_quarter = (cycle_q[4:3] == 2'b10);

  // At the last fetch line the columns that the next block of the row no
  // longer needs are released, or all four when that block opens a row.
  // With no next block yet, both feeds having started a row just past the
  // window of an odd block tells that the row has ended. An even block is
  // never the last of a row.
  assign fetch_end      = fetch_block_q.base + COLUMN_BITS'(WINDOW_COLUMNS);
  assign tail_end       = tail_base_q + COLUMN_BITS'(WINDOW_COLUMNS);
  assign fetch_row_ends = fetch_block_q.odd & fwd_row_seen & ltr_row_seen &
                          (fwd_row_column == fetch_end) & (ltr_row_column == fetch_end);
  assign tail_row_ends  = tail_odd_q & fwd_row_seen & ltr_row_seen &
                          (fwd_row_column == tail_end) & (ltr_row_column == tail_end);

  assign next_known     = scoring_q | head_present;
  assign next_row_start = scoring_q ? score_block_q.row_start : head_row_start;
  assign row_closes     = next_known ? next_row_start : fetch_row_ends;

  always_comb begin
    command                = '0;
    command.score          = scoring_now & ~fetch_quarter;
    command.fetch          = fetching_q & fetch_quarter;
    command.phase          = {cycle_q[4] & cycle_q[3], ~cycle_q[4] & cycle_q[3]};
    command.line           = cycle_q[2:0];
    if (cycle_q == RELEASE_CYCLE) begin
      if (fetching_q) begin
        command.release_valid  = 1'b1;
        command.release_column = row_closes ? fetch_end
                                            : fetch_block_q.base + COLUMN_BITS'(fetch_block_q.odd);
      end else if (tail_open_q && ((head_present && head_row_start) || tail_row_ends)) begin
        command.release_valid  = 1'b1;
        command.release_column = tail_end;
      end
    end
  end

  // The last block of a row whose end was still unknown at its fetch keeps
  // its columns until the successor or both feeds show a row start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_open_q <= 1'b0;
      tail_base_q <= '0;
      tail_odd_q  <= 1'b0;
    end else if (!hold) begin
      if (go) begin
        tail_open_q <= 1'b0;
      end else if (cycle_q == RELEASE_CYCLE) begin
        if (fetching_q) begin
          tail_open_q <= ~row_closes;
          tail_base_q <= fetch_block_q.base;
          tail_odd_q  <= fetch_block_q.odd;
        end else if (command.release_valid) begin
          tail_open_q <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Current line, three cycles behind its read
  // --------------------------------------------------------------------------

  assign line_read.valid = command.score;
  assign line_read.slot  = start_cycle ? head_slot : score_block_q.slot;
  assign line_read.line  = cycle_q[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_delay_q <= '0;
    end else if (!hold) begin
      line_delay_q <= {line_delay_q[LINE_DELAY-2:0], line_read};
    end
  end

  assign score_read = line_delay_q[LINE_DELAY-1].valid;
  assign score_slot = line_delay_q[LINE_DELAY-1].slot;
  assign score_line = line_delay_q[LINE_DELAY-1].line;

  // --------------------------------------------------------------------------
  // Blend start
  // --------------------------------------------------------------------------

  // The fetch's first line reaches the fetch stores at the end of cycle 20
  assign blend_start       = fetching_q & (cycle_q == BLEND_CYCLE);
  assign blend_slot        = fetch_block_q.slot;
  assign blend_row_start   = fetch_block_q.row_start;
  assign blend_frame_start = fetch_block_q.frame_start;

endmodule
