// ----------------------------------------------------------------------------
// revision_cells.sv  Metal-programmable revision field
// ----------------------------------------------------------------------------

module revision_cells #(
  parameter logic [7:0] VALUE = 8'h02
) (
  output logic [7:0] revision
);

  // Each bit has a tie-high and a tie-low cell side by side. A later release
  // changes the field by moving the read connection to the other cell in
  // metal, so both cells of every pair stay in the layout.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign revision[i] = VALUE[i] ? high : low;
  end

endmodule
