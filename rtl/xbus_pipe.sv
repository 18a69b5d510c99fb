// ----------------------------------------------------------------------------
// xbus_pipe.sv  Two-stage crossing bus pipeline
// ----------------------------------------------------------------------------

module xbus_pipe (
  input  logic         clk,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_be,
  input  logic         in_valid,
  output logic [127:0] out_data,
  output logic [15:0]  out_be,
  output logic         out_valid
);

  logic [127:0] middle_data;
  logic [15:0]  middle_be;
  logic         middle_valid;

  // No reset, so a core reset never drops a write already paid for by a credit
  always_ff @(posedge clk) begin
    middle_data  <= in_data;
    middle_be    <= in_be;
    middle_valid <= in_valid;
    out_data     <= middle_data;
    out_be       <= middle_be;
    out_valid    <= middle_valid;
  end

endmodule
