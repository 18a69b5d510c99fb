// ----------------------------------------------------------------------------
// settings_sync.sv  Active settings and acknowledge side
// ----------------------------------------------------------------------------

module settings_sync
  import tnr_pkg::*;
(
  input  logic      core_clk,
  input  logic      core_rst_n,
  input  logic      settings_req,
  input  settings_t shadow,
  input  logic      shadow_valid,
  input  logic      apply,
  output settings_t active,
  output logic      settings_ack,
  output logic      reload_req,
  output logic      settings_ready
);

  logic request;
  logic load;

  sync_2ff u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (settings_req),
    .q     (request)
  );

  // Shadow and shadow_valid are read only under the synchronized request
  assign load = request & ~settings_ack & (reload_req | apply);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active       <= SETTINGS_DEFAULT;
      settings_ack <= 1'b0;
      reload_req   <= 1'b1;
    end else if (load) begin
      active       <= shadow_valid ? shadow : SETTINGS_DEFAULT;
      settings_ack <= 1'b1;
      reload_req   <= 1'b0;
    end else if (!request) begin
      settings_ack <= 1'b0;
    end
  end

  assign settings_ready = ~reload_req;

endmodule
