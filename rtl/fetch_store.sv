// ----------------------------------------------------------------------------
// fetch_store.sv  Winning block of one reference for the blend
// ----------------------------------------------------------------------------

module fetch_store
  import tnr_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              hold,
  input  line_tag_t                         tag,
  input  logic [BLOCK_SIZE*SAMPLE_BITS-1:0] samples,
  input  logic [4:0]                        read_pair,
  output logic [2*SAMPLE_BITS-1:0]          read_samples
);

  localparam int LINE_WIDTH = BLOCK_SIZE * SAMPLE_BITS;

  logic [BLOCK_SIZE-1:0][LINE_WIDTH-1:0] line_data;

  // One bank per line, written by its fetch read and read a pair at a time
  for (genvar l = 0; l < BLOCK_SIZE; l++) begin : g_line
    logic                  line_clk;
    logic [LINE_WIDTH-1:0] bank;

    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (tag.fetch & (tag.line == 3'(l)) & ~hold),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      bank <= samples;
    end

    assign line_data[l] = bank;
  end

  assign read_samples = line_data[read_pair[4:2]][read_pair[1:0]*2*SAMPLE_BITS +: 2*SAMPLE_BITS];

endmodule
