// ----------------------------------------------------------------------------
// hold_ctrl.sv  Registered output stall and its regional copies
// ----------------------------------------------------------------------------

module hold_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic out_tready,
  input  logic skid_will_fill,
  output logic hold_fwd,
  output logic hold_ltr,
  output logic hold_lanes,
  output logic hold_blend
);

  logic hold_next;

  // A hold taken from out_tready alone would stall a slave that waits for
  // out_tvalid on every beat, so it is taken only when the skid fills.
  assign hold_next = ~out_tready & skid_will_fill;

  // Four copies, one per region, each loaded from the port logic. The keep
  // attributes stop synthesis from merging them.
  (* keep *) logic hold_fwd_q;
  (* keep *) logic hold_ltr_q;
  (* keep *) logic hold_lanes_q;
  (* keep *) logic hold_blend_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_fwd_q   <= 1'b0;
      hold_ltr_q   <= 1'b0;
      hold_lanes_q <= 1'b0;
      hold_blend_q <= 1'b0;
    end else begin
      hold_fwd_q   <= hold_next;
      hold_ltr_q   <= hold_next;
      hold_lanes_q <= hold_next;
      hold_blend_q <= hold_next;
    end
  end

  assign hold_fwd   = hold_fwd_q;
  assign hold_ltr   = hold_ltr_q;
  assign hold_lanes = hold_lanes_q;
  assign hold_blend = hold_blend_q;

endmodule
