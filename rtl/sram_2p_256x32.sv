// ----------------------------------------------------------------------------
// sram_2p_256x32.sv  Two-port 256x32 SRAM wrapper
// ----------------------------------------------------------------------------

module sram_2p_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic        write_active;
  logic        read_active;
  logic [31:0] unused_port_a_data;

  // Both ports stay idle in test mode
  assign write_active = write_enable & ~test_mode;
  assign read_active  = read_enable & ~test_mode;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_active),
    .A_WEN       (write_active),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_port_a_data),
    .A_BM        ('1),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (read_active),
    .B_WEN       (1'b0),
    .B_REN       (read_active),
    .B_ADDR      (read_address),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ('0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // Collision check
  // The macro leaves the read data undefined for a read and a write of one
  // word at one edge. Unknown inputs pass to avoid false failures before reset.
  always @(posedge clk) begin
    assert (!(write_enable === 1'b1 && read_enable === 1'b1 && write_address === read_address))
      else $error("sram_2p_256x32: read and write of word %0d at one edge", write_address);
  end

endmodule
