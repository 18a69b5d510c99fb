// ----------------------------------------------------------------------------
// row_resync.sv  Row tag comparison after a core reset
// ----------------------------------------------------------------------------

module row_resync
  import tnr_pkg::*;
(
  input  logic [2:0]               holding,
  input  logic [2:0][TAG_BITS-1:0] tag,
  output logic [2:0]               discard,
  output logic                     accept
);

  logic                     all_holding;
  logic [2:0]               behind;
  logic [2:0][TAG_BITS-1:0] ahead_by [3];

  assign all_holding = &holding;

  // A tag is behind another that is 1 to 7 ahead of it, modulo 16
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      behind[i] = 1'b0;
      for (int j = 0; j < 3; j++) begin
        ahead_by[i][j] = tag[j] - tag[i];
        if (j != i && ahead_by[i][j] != '0 && !ahead_by[i][j][TAG_BITS-1]) begin
          behind[i] = 1'b1;
        end
      end
    end
  end

  assign accept  = all_holding & (tag[0] == tag[1]) & (tag[1] == tag[2]);
  assign discard = {3{all_holding}} & behind;

endmodule
