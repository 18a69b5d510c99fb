// ----------------------------------------------------------------------------
// clock_gate_cell.sv  Behaviour of the gate cell for the proofs
// ----------------------------------------------------------------------------

// The enable is caught while the clock is low, so that each flop behind the
// gate reads it as a clock enable at the rising edge.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
