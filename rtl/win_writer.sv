// ----------------------------------------------------------------------------
// win_writer.sv  Window feed into the SRAM ring
// ----------------------------------------------------------------------------

module win_writer
  import tnr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Window feed
  input  logic [127:0]              feed_tdata,
  input  logic                      feed_tvalid,
  output logic                      feed_tready,
  input  logic                      feed_tlast,
  input  logic [FEED_USER_BITS-1:0] feed_tuser,

  // Row resynchronization
  output logic                      holding,
  output logic [TAG_BITS-1:0]       held_tag,
  input  logic                      discard,
  input  logic                      accept,

  // Ring state
  input  logic [COLUMN_BITS-1:0]    release_column_next,
  output logic [COLUMN_BITS-1:0]    column_count,
  output logic                      row_seen,
  output logic [COLUMN_BITS-1:0]    row_column,

  // SRAM port A, shared by the four SRAMs of the reference
  output logic                      write_enable,
  output logic [7:0]                write_address,
  output logic [127:0]              write_data,

  output logic                      framing_error
);

  localparam int LINE_BITS = 6;

  logic                   ready_q;
  logic                   running;
  logic                   starting;
  logic                   search_ready;
  logic                   beat;
  logic                   last_line;
  logic [LINE_BITS-1:0]   line_q;
  logic [COLUMN_BITS-1:0] column_q;
  logic [7:0]             next_address_q;
  logic [LINE_BITS-1:0]   line_after_beat;
  logic [COLUMN_BITS-1:0] column_after_beat;
  logic                   room_idle;
  logic                   room_after_beat;
  logic                   address_clk;

  // --------------------------------------------------------------------------
  // Resynchronization after reset
  // --------------------------------------------------------------------------

  input_resync u_resync (
    .clk          (clk),
    .rst_n        (rst_n),
    .valid        (feed_tvalid),
    .ready        (ready_q),
    .marker       (feed_tuser[0]),
    .tag          (feed_tuser[FEED_USER_BITS-1:1]),
    .discard      (discard),
    .accept       (accept),
    .running      (running),
    .starting     (starting),
    .holding      (holding),
    .held_tag     (held_tag),
    .search_ready (search_ready)
  );

  // --------------------------------------------------------------------------
  // Column and line count
  // --------------------------------------------------------------------------

  assign beat      = feed_tvalid & ready_q & running;
  assign last_line = (line_q == LINE_BITS'(WINDOW_LINES - 1));

  always_comb begin
    if (last_line) begin
      line_after_beat   = '0;
      column_after_beat = column_q + 1'b1;
    end else begin
      line_after_beat   = line_q + 1'b1;
      column_after_beat = column_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_q         <= '0;
      column_q       <= '0;
      next_address_q <= '0;
    end else if (beat) begin
      line_q         <= line_after_beat;
      column_q       <= column_after_beat;
      next_address_q <= next_address_q + 1'b1;
    end
  end

  assign column_count = column_q;

  // --------------------------------------------------------------------------
  // Latest row start
  // --------------------------------------------------------------------------

  // A row-start marker comes only after the last column of the row before,
  // so the sequencer can free a row's last window without waiting for the
  // next current block. The column is dropped seven columns on, before the
  // count can wrap onto it.
  logic                   row_seen_q;
  logic [COLUMN_BITS-1:0] row_column_q;
  logic [COLUMN_BITS-1:0] row_distance;

  assign row_distance = column_q - row_column_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_seen_q   <= 1'b0;
      row_column_q <= '0;
    end else if (beat) begin
      if (feed_tuser[0] && (line_q == '0)) begin
        row_seen_q   <= 1'b1;
        row_column_q <= column_q;
      end else if (last_line && (row_distance == COLUMN_BITS'(7))) begin
        row_seen_q <= 1'b0;
      end
    end
  end

  assign row_seen   = row_seen_q;
  assign row_column = row_column_q;

  // --------------------------------------------------------------------------
  // Ring room
  // --------------------------------------------------------------------------

  function automatic logic ring_room(
    input logic [COLUMN_BITS-1:0] column,
    input logic [LINE_BITS-1:0]   line,
    input logic [COLUMN_BITS-1:0] released
  );
    logic [COLUMN_BITS-1:0] distance;
    distance = column - released;
    return (distance < COLUMN_BITS'(5)) | ((distance == COLUMN_BITS'(5)) & (line < LINE_BITS'(16)));
  endfunction

  // Lines 16 to 47 of column c overwrite column c-5 and lines 0 to 15
  // overwrite column c-6, so a line may go in once that column is released.
  // Both outcomes are formed ahead so that the late valid only selects.
  assign room_idle       = ring_room(column_q, line_q, release_column_next);
  assign room_after_beat = ring_room(column_after_beat, line_after_beat, release_column_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (running | starting) begin
      ready_q <= beat ? room_after_beat : room_idle;
    end else begin
      ready_q <= search_ready;
    end
  end

  assign feed_tready = ready_q;

  // --------------------------------------------------------------------------
  // SRAM write registers
  // --------------------------------------------------------------------------

  // Consecutive beats fill consecutive words, because line l of ring column
  // c sits at word 48c + l modulo 256.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= beat;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (beat),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    write_address <= next_address_q;
  end

  // One data bank at the pins of each SRAM
  for (genvar s = 0; s < SRAMS; s++) begin : g_port
    logic        port_clk;
    logic [31:0] data;

    clock_gate u_port_gate (
      .clk         (clk),
      .enable      (beat),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      data <= feed_tdata[32*s +: 32];
    end

    assign write_data[32*s +: 32] = data;
  end

  // --------------------------------------------------------------------------
  // Framing status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else if (beat && (feed_tlast != last_line)) begin
      framing_error <= 1'b1;
    end
  end

endmodule
