// ----------------------------------------------------------------------------
// win_reader.sv  Window reads, read registers and alignment
// ----------------------------------------------------------------------------

module win_reader
  import tnr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   hold,

  // Block context from the sequencer and the current store
  input  logic                                   context_load,
  input  logic                                   context_finish,
  input  logic                                   fetch_context_load,
  input  logic [7:0]                             vector_x,
  input  logic [7:0]                             vector_y,
  input  logic                                   block_odd,
  input  logic [COLUMN_BITS-1:0]                 window_base,

  // Winner of the block to fetch
  input  logic [1:0]                             winner_phase,
  input  logic [LANE_BITS-1:0]                   winner_lane,

  input  read_command_t                          command,

  // SRAM port B
  output logic [SRAMS-1:0]                       read_enable,
  output logic [SRAMS-1:0][7:0]                  read_address,
  input  logic [SRAMS-1:0][31:0]                 read_data,

  // Aligned line
  output logic [ALIGNED_SAMPLES*SAMPLE_BITS-1:0] aligned,
  output line_tag_t                              aligned_tag,

  // Ring release
  output logic [COLUMN_BITS-1:0]                 release_column_next
);

  localparam int LINE_BITS  = 6;
  localparam int X_BITS     = 6;
  localparam int WORD_BITS  = SRAMS * 32;
  localparam int SCORE_SPAN = ALIGNED_SAMPLES - 1;
  localparam int FETCH_SPAN = BLOCK_SIZE - 1;

  typedef struct packed {
    logic [7:0]       low;
    logic [7:0]       high;
    logic [SRAMS-1:0] use_high;
    logic [SRAMS-1:0] enable;
    logic [3:0]       rotate;
  } read_plan_t;

  typedef struct packed {
    line_tag_t  tag;
    logic [3:0] rotate;
  } read_tag_t;

  // Per-stage clocks
  logic context_clk;
  logic finish_clk;
  logic fetch_context_clk;
  logic run_clk;

  // Block context
  logic signed [7:0]      clamped_x;
  logic signed [7:0]      clamped_y;
  logic [X_BITS-1:0]      context_x;
  logic [LINE_BITS-1:0]   context_line;
  logic [3:0]             context_base;
  logic [X_BITS-1:0]      fetch_x;
  logic [LINE_BITS-1:0]   fetch_line;
  logic [3:0]             fetch_base;
  logic [X_BITS-1:0]      winner_x;
  logic [LINE_BITS-1:0]   winner_line;
  logic [3:0]             winner_base;
  read_plan_t             score_plan;
  read_plan_t             fetch_plan;

  // Read stages
  read_plan_t             plan;
  logic [3:0]             line_offset;
  logic [7:0]             low_address;
  logic [7:0]             high_address;
  logic [SRAMS-1:0]       r0_enable;
  read_tag_t              r0_tag;
  logic                   r0_release_valid;
  logic [COLUMN_BITS-1:0] r0_release_column;
  logic [COLUMN_BITS-1:0] release_column;
  logic [SRAMS-1:0][31:0] r1_data;
  read_tag_t              ram_tag;
  read_tag_t              r1_tag;
  logic [2*WORD_BITS-1:0] r1_doubled;
  logic [ALIGNED_SAMPLES*SAMPLE_BITS-1:0] r1_rotated;

  // --------------------------------------------------------------------------
  // Stage clocks
  // --------------------------------------------------------------------------

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_load & ~hold),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  clock_gate u_finish_gate (
    .clk         (clk),
    .enable      (context_finish & ~hold),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  clock_gate u_fetch_context_gate (
    .clk         (clk),
    .enable      (fetch_context_load & ~hold),
    .test_enable (scan_en),
    .gated_clk   (fetch_context_clk)
  );

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (~hold),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // --------------------------------------------------------------------------
  // Block context
  // --------------------------------------------------------------------------

  // Vector clamp
  always_comb begin
    clamped_x = signed'(vector_x);
    if (block_odd) begin
      if (clamped_x < 8'(VECTOR_X_MIN_ODD)) begin
        clamped_x = 8'(VECTOR_X_MIN_ODD);
      end else if (clamped_x > 8'(VECTOR_X_MAX_ODD)) begin
        clamped_x = 8'(VECTOR_X_MAX_ODD);
      end
    end else begin
      if (clamped_x < 8'(VECTOR_X_MIN_EVEN)) begin
        clamped_x = 8'(VECTOR_X_MIN_EVEN);
      end else if (clamped_x > 8'(VECTOR_X_MAX_EVEN)) begin
        clamped_x = 8'(VECTOR_X_MAX_EVEN);
      end
    end
  end

  always_comb begin
    clamped_y = signed'(vector_y);
    if (clamped_y < -8'(VECTOR_Y_LIMIT)) begin
      clamped_y = -8'(VECTOR_Y_LIMIT);
    end else if (clamped_y > 8'(VECTOR_Y_LIMIT)) begin
      clamped_y = 8'(VECTOR_Y_LIMIT);
    end
  end

  // First sample of lane 0, first line of the upper pass, and the ring word
  // of the window's first column (48c modulo 256, in units of 16)
  always_ff @(posedge context_clk) begin
    context_x    <= X_BITS'(clamped_x + (block_odd ? 8'(WINDOW_X_ODD) : 8'(WINDOW_X_EVEN)));
    context_line <= LINE_BITS'(clamped_y + 8'(VECTOR_Y_LIMIT));
    context_base <= 4'(window_base * 3);
  end

  always_ff @(posedge fetch_context_clk) begin
    fetch_x    <= context_x;
    fetch_line <= context_line;
    fetch_base <= context_base;
  end

  // --------------------------------------------------------------------------
  // Read plans
  // --------------------------------------------------------------------------

  function automatic read_plan_t make_plan(
    input logic [X_BITS-1:0]    x,
    input logic [LINE_BITS-1:0] first_line,
    input logic [3:0]           base,
    input int                   span
  );
    read_plan_t result;
    logic [1:0] first_group;
    logic [1:0] column;
    logic [1:0] position;
    logic [3:0] last_position;
    first_group     = x[3:2];
    column          = x[5:4];
    last_position   = 4'((int'(x[1:0]) + span) >> 2);
    result.rotate   = x[3:0];
    result.low      = {base, 4'b0000} + 8'(first_line) + 8'(column) * 8'd48;
    result.high     = {base, 4'b0000} + 8'(first_line) + (8'(column) + 8'd1) * 8'd48;
    for (int s = 0; s < SRAMS; s++) begin
      position           = 2'(s) - first_group;
      result.use_high[s] = (2'(s) < first_group);
      result.enable[s]   = (4'(position) <= last_position);
    end
    return result;
  endfunction

  always_ff @(posedge finish_clk) begin
    score_plan <= make_plan(context_x, context_line, context_base, SCORE_SPAN);
  end

  // The fetch plan follows the winner every cycle and is used in the
  // fetch quarter, long after both have settled
  always_ff @(posedge run_clk) begin
    winner_x    <= fetch_x + X_BITS'(winner_lane);
    winner_line <= fetch_line + LINE_BITS'(winner_phase);
    winner_base <= fetch_base;
    fetch_plan  <= make_plan(winner_x, winner_line, winner_base, FETCH_SPAN);
  end

  // --------------------------------------------------------------------------
  // R0: address and enable
  // --------------------------------------------------------------------------

  assign plan         = command.fetch ? fetch_plan : score_plan;
  assign line_offset  = command.fetch ? 4'(command.line) : 4'(command.line) + 4'(command.phase);
  assign low_address  = plan.low + 8'(line_offset);
  assign high_address = plan.high + 8'(line_offset);

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      r0_enable         <= '0;
      r0_tag            <= '0;
      r0_release_valid  <= 1'b0;
      r0_release_column <= '0;
    end else begin
      r0_enable         <= (command.score | command.fetch) ? plan.enable : '0;
      r0_tag.tag.score  <= command.score;
      r0_tag.tag.fetch  <= command.fetch;
      r0_tag.tag.phase  <= command.phase;
      r0_tag.tag.line   <= command.line;
      r0_tag.rotate     <= plan.rotate;
      r0_release_valid  <= command.release_valid;
      r0_release_column <= command.release_column;
    end
  end

  // A held read stays in R0 and reaches the SRAM when the hold ends
  assign read_enable = r0_enable & {SRAMS{~hold}};

  // --------------------------------------------------------------------------
  // Ring release
  // --------------------------------------------------------------------------

  // A column is released by the read that the SRAM performs on its last
  // fetch line, never by the sequencer count, so a held read keeps it live.
  assign release_column_next = (r0_release_valid & ~hold) ? r0_release_column : release_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_column <= '0;
    end else begin
      release_column <= release_column_next;
    end
  end

  // --------------------------------------------------------------------------
  // R0 address and R1 data at the pins of each SRAM
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < SRAMS; s++) begin : g_port
    logic        port_clk;
    logic [7:0]  address;
    logic [31:0] data;

    clock_gate u_port_gate (
      .clk         (clk),
      .enable      (~hold),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    // The read data goes straight into R1, with no logic before it
    always_ff @(posedge port_clk) begin
      address <= plan.use_high[s] ? high_address : low_address;
      data    <= read_data[s];
    end

    assign read_address[s] = address;
    assign r1_data[s]      = data;
  end

  // The SRAM itself is one stage, so the tag takes two steps to reach R1
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_tag <= '0;
      r1_tag  <= '0;
    end else begin
      ram_tag <= r0_tag;
      r1_tag  <= ram_tag;
    end
  end

  // --------------------------------------------------------------------------
  // R2: aligned samples
  // --------------------------------------------------------------------------

  // Sample x of the window sits at position x modulo 16 of the four words,
  // so one rotation puts the group order and the sample shift right.
  assign r1_doubled = {r1_data, r1_data};
  assign r1_rotated = (ALIGNED_SAMPLES*SAMPLE_BITS)'(r1_doubled >> (SAMPLE_BITS * r1_tag.rotate));

  always_ff @(posedge run_clk) begin
    aligned <= r1_rotated;
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_tag <= '0;
    end else begin
      aligned_tag <= r1_tag.tag;
    end
  end

endmodule
