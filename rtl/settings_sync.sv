// ----------------------------------------------------------------------------
// settings_sync.sv  Active settings and acknowledge side
// ----------------------------------------------------------------------------

module settings_sync
  import tnr_pkg::*;
(
  input  logic      core_clk,
  input  logic      core_rst_n,
  input  logic      scan_en,
  input  logic      settings_req,
  input  settings_t shadow,
  input  logic      shadow_valid,
  input  logic      apply_due_next,
  input  logic      apply,
  output settings_t active,
  output logic      settings_ack,
  output logic      reload_req,
  output logic      settings_ready
);

  logic                  request;
  logic                  request_q;
  logic                  load;
  logic                  ack_next;
  logic                  bypass_next;
  logic                  active_clk;
  settings_t             next;
  settings_t             active_q;
  logic [NOISE_BITS-1:0] scale_k_q;

  sync_2ff u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (settings_req),
    .q     (request)
  );

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  // The handshake runs on the request delayed by one more flop, so that the
  // k register below sees each load a cycle ahead. Shadow and shadow_valid
  // are read only under the synchronized request.
  assign load = request_q & ~settings_ack & (reload_req | apply);

  always_comb begin
    ack_next = settings_ack;
    if (load) begin
      ack_next = 1'b1;
    end else if (!request_q) begin
      ack_next = 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_q    <= 1'b0;
      settings_ack <= 1'b0;
      reload_req   <= 1'b1;
    end else begin
      request_q    <= request;
      settings_ack <= ack_next;
      if (load) begin
        reload_req <= 1'b0;
      end
    end
  end

  assign settings_ready = ~reload_req;

  // --------------------------------------------------------------------------
  // Active set
  // --------------------------------------------------------------------------

  assign next = shadow_valid ? shadow : SETTINGS_DEFAULT;

  clock_gate u_active_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active_q <= SETTINGS_DEFAULT;
    end else begin
      active_q <= next;
    end
  end

  // --------------------------------------------------------------------------
  // k for the scaling stage
  // --------------------------------------------------------------------------

  // The blend reads k one stage ahead of the tables, so the frame's first
  // pair must see the incoming k while the pair ahead of it still looks up
  // the old tables. That k is prepared a cycle early in a register of its
  // own to keep the handshake off the multiplier path. It does not wait for
  // the hold to clear, because the blend loads nothing while it is set.
  assign bypass_next = request & ~ack_next & apply_due_next;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scale_k_q <= NOISE_K_DEFAULT;
    end else if (bypass_next | load) begin
      scale_k_q <= next.noise_k;
    end else begin
      scale_k_q <= active_q.noise_k;
    end
  end

  assign active.noise_k    = scale_k_q;
  assign active.fwd_weight = active_q.fwd_weight;
  assign active.ltr_weight = active_q.ltr_weight;

endmodule
