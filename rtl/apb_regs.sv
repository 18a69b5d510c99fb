// ----------------------------------------------------------------------------
// apb_regs.sv  APB registers, shadow settings and request side
// ----------------------------------------------------------------------------

module apb_regs
  import tnr_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        shadow_rst_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output settings_t   shadow,
  output logic        shadow_valid,
  output logic        settings_req,
  input  logic        settings_ack,
  input  logic        reload_req,
  input  logic [2:0]  framing_error
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [3:0] ID_INDEX         = 4'd0;
  localparam logic [3:0] CTRL_INDEX       = 4'd1;
  localparam logic [3:0] STATUS_INDEX     = 4'd2;
  localparam logic [3:0] NOISE_K_INDEX    = 4'd3;
  localparam logic [3:0] FWD_WEIGHT_INDEX = 4'd4;
  localparam logic [3:0] LTR_WEIGHT_INDEX = 4'd8;
  localparam logic [3:0] LAST_INDEX       = 4'd11;

  localparam logic [23:0] ID_PRODUCT  = 24'h544E_52;
  localparam logic [7:0]  ID_REVISION = 8'h02;

  // Revision byte from tie cells, so that metal alone can change it
  logic [7:0] revision;

  revision_cells #(
    .VALUE (ID_REVISION)
  ) u_revision (
    .revision (revision)
  );

  // --------------------------------------------------------------------------
  // Status from the core domain
  // --------------------------------------------------------------------------

  logic       ack_synced;
  logic       reload_synced;
  logic [2:0] framing_synced;
  logic       busy;

  sync_2ff u_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (settings_ack),
    .q     (ack_synced)
  );

  sync_2ff u_reload_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (reload_req),
    .q     (reload_synced)
  );

  sync_2ff #(
    .WIDTH (3)
  ) u_framing_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (framing_error),
    .q     (framing_synced)
  );

  assign busy = settings_req | ack_synced;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic       setup;
  logic [3:0] index;
  logic       mapped;
  logic       read_only;
  logic       refused;
  logic       commit_write;
  logic [3:0] access_index;
  logic       access_read;
  logic       access_write;
  logic       access_error;
  logic       access_commit;
  logic       unused_address_bits;

  logic       access_valid;

  // A setup phase that fell in reset is taken in the access phase instead,
  // which then waits one cycle, so that no transfer completes undone.
  assign setup     = apb_psel & (~apb_penable | ~access_valid);
  assign index     = apb_paddr[5:2];
  assign mapped    = (apb_paddr[11:6] == '0) & (index <= LAST_INDEX);
  assign read_only = (index == ID_INDEX) | (index == STATUS_INDEX);
  assign refused   = ~mapped | (apb_pwrite & read_only);

  assign commit_write = apb_pwrite & ~refused & (index == CTRL_INDEX) & apb_pwdata[0];

  assign unused_address_bits = ^apb_paddr[1:0];

  // Decode in the setup phase, so that the access phase drives prdata and
  // pslverr from flops. The commit bit is taken from the setup-phase write
  // data, which APB holds stable through the access phase.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      access_index  <= '0;
      access_valid  <= 1'b0;
      access_read   <= 1'b0;
      access_write  <= 1'b0;
      access_error  <= 1'b0;
      access_commit <= 1'b0;
    end else begin
      access_index  <= index;
      access_valid  <= setup;
      access_read   <= setup & ~apb_pwrite & ~refused;
      access_write  <= setup & apb_pwrite & ~refused;
      access_error  <= setup & refused;
      access_commit <= setup & commit_write;
    end
  end

  // --------------------------------------------------------------------------
  // Programmable registers
  // --------------------------------------------------------------------------

  settings_t                        programmed;
  logic                             programmed_clk;
  logic                             shadow_clk;
  logic                             commit;
  logic [3:0][WEIGHT_BITS-1:0]      write_weight;
  logic [3:0][3:0][WEIGHT_BITS-1:0] fwd_rows;
  logic [3:0][3:0][WEIGHT_BITS-1:0] ltr_rows;

  // Weights above the maximum are stored as the maximum
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_weight[i] = apb_pwdata[8*i +: WEIGHT_BITS];
      if (write_weight[i] > WEIGHT_BITS'(WEIGHT_MAX)) begin
        write_weight[i] = WEIGHT_BITS'(WEIGHT_MAX);
      end
    end
  end

  // The registers are clocked only in the access phase of a write, and in
  // reset, so that a reset held from power-up loads the defaults also where
  // no falling edge of the reset is seen
  clock_gate u_programmed_gate (
    .clk         (apb_clk),
    .enable      (access_write | ~apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (programmed_clk)
  );

  always_ff @(posedge programmed_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      programmed <= SETTINGS_DEFAULT;
    end else begin
      if (access_index == NOISE_K_INDEX) begin
        programmed.noise_k <= apb_pwdata[NOISE_BITS-1:0];
      end
      for (int m = 0; m < 4; m++) begin
        if (access_index == FWD_WEIGHT_INDEX + 4'(m)) begin
          programmed.fwd_weight[4*m +: 4] <= write_weight;
        end
        if (access_index == LTR_WEIGHT_INDEX + 4'(m)) begin
          programmed.ltr_weight[4*m +: 4] <= write_weight;
        end
      end
    end
  end

  assign commit = access_commit & ~busy;

  // --------------------------------------------------------------------------
  // Refused commit flag
  // --------------------------------------------------------------------------

  logic refused_commit;
  logic clear_refused;
  logic commit_refused;

  // Set at the edge that completes a refused commit, and cleared at the edge
  // that completes a CTRL write with bit 1 high. The write data is taken in
  // the access phase, where APB holds it stable. Set wins over clear.
  assign refused_commit = access_commit & busy;
  assign clear_refused  = access_write & (access_index == CTRL_INDEX) & apb_pwdata[1];

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      commit_refused <= 1'b0;
    end else if (refused_commit) begin
      commit_refused <= 1'b1;
    end else if (clear_refused) begin
      commit_refused <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Shadow and request
  // --------------------------------------------------------------------------

  // The shadow has no reset. It changes only at a commit, so the core always
  // finds a whole committed set in it, also after an APB reset alone.
  clock_gate u_shadow_gate (
    .clk         (apb_clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= programmed;
  end

  always_ff @(posedge apb_clk or negedge shadow_rst_n) begin
    if (!shadow_rst_n) begin
      shadow_valid <= 1'b0;
    end else if (commit) begin
      shadow_valid <= 1'b1;
    end
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      settings_req <= 1'b0;
    end else if (commit) begin
      settings_req <= 1'b1;
    end else if (ack_synced) begin
      settings_req <= 1'b0;
    end else if (reload_synced) begin
      settings_req <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read data and response
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  // Four entries a register, each in the low six bits of its byte
  function automatic logic [31:0] weight_word(input logic [3:0][WEIGHT_BITS-1:0] entries);
    logic [31:0] word;
    word = '0;
    for (int i = 0; i < 4; i++) begin
      word[8*i +: WEIGHT_BITS] = entries[i];
    end
    return word;
  endfunction

  assign fwd_rows = programmed.fwd_weight;
  assign ltr_rows = programmed.ltr_weight;

  always_comb begin
    read_value = '0;
    case (access_index)
      ID_INDEX:      read_value = {ID_PRODUCT, revision};
      STATUS_INDEX:  read_value = {27'd0, commit_refused, framing_synced, busy};
      NOISE_K_INDEX: read_value = {24'd0, programmed.noise_k};
      default: begin
        for (int m = 0; m < 4; m++) begin
          if (access_index == FWD_WEIGHT_INDEX + 4'(m)) begin
            read_value = weight_word(fwd_rows[m]);
          end
          if (access_index == LTR_WEIGHT_INDEX + 4'(m)) begin
            read_value = weight_word(ltr_rows[m]);
          end
        end
      end
    endcase
  end

  assign apb_prdata  = access_read ? read_value : '0;
  assign apb_pslverr = access_error | refused_commit;
  assign apb_pready  = access_valid;

endmodule
