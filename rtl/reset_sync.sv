// ----------------------------------------------------------------------------
// reset_sync.sv  Reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // Bypass in test mode so that a shifted 0 can never reset the domain
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
