// ----------------------------------------------------------------------------
// apb_regs.sv  APB registers, shadow settings and request side
// ----------------------------------------------------------------------------

module apb_regs
  import tnr_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        shadow_rst_n,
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

  localparam logic [2:0] ID_INDEX            = 3'd0;
  localparam logic [2:0] CTRL_INDEX          = 3'd1;
  localparam logic [2:0] STATUS_INDEX        = 3'd2;
  localparam logic [2:0] NOISE_SHIFT_INDEX   = 3'd3;
  localparam logic [2:0] FWD_WEIGHT_LO_INDEX = 3'd4;
  localparam logic [2:0] FWD_WEIGHT_HI_INDEX = 3'd5;
  localparam logic [2:0] LTR_WEIGHT_LO_INDEX = 3'd6;
  localparam logic [2:0] LTR_WEIGHT_HI_INDEX = 3'd7;

  localparam logic [31:0] ID_VALUE = 32'h544E_5201;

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
  logic [2:0] index;
  logic       read_only;
  logic       refused;
  logic       commit_write;
  logic [2:0] access_index;
  logic       access_read;
  logic       access_write;
  logic       access_error;
  logic       access_commit;
  logic       unused_address_bits;

  assign setup     = apb_psel & ~apb_penable;
  assign index     = apb_paddr[4:2];
  assign read_only = (index == ID_INDEX) | (index == STATUS_INDEX);
  assign refused   = (apb_paddr[11:5] != '0) | (apb_pwrite & read_only);

  assign commit_write = apb_pwrite & ~refused & (index == CTRL_INDEX) & apb_pwdata[0];

  assign unused_address_bits = ^apb_paddr[1:0];

  // Decode in the setup phase, so that the access phase drives prdata and
  // pslverr from flops. The commit bit is taken from the setup-phase write
  // data, which APB holds stable through the access phase.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      access_index  <= '0;
      access_read   <= 1'b0;
      access_write  <= 1'b0;
      access_error  <= 1'b0;
      access_commit <= 1'b0;
    end else begin
      access_index  <= index;
      access_read   <= setup & ~apb_pwrite & ~refused;
      access_write  <= setup & apb_pwrite & ~refused;
      access_error  <= setup & refused;
      access_commit <= setup & commit_write;
    end
  end

  // --------------------------------------------------------------------------
  // Programmable registers
  // --------------------------------------------------------------------------

  settings_t programmed;
  logic      commit;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      programmed <= SETTINGS_DEFAULT;
    end else if (access_write) begin
      case (access_index)
        NOISE_SHIFT_INDEX:   programmed.noise_shift      <= apb_pwdata[2:0];
        FWD_WEIGHT_LO_INDEX: programmed.fwd_weight[7:0]  <= apb_pwdata;
        FWD_WEIGHT_HI_INDEX: programmed.fwd_weight[15:8] <= apb_pwdata;
        LTR_WEIGHT_LO_INDEX: programmed.ltr_weight[7:0]  <= apb_pwdata;
        LTR_WEIGHT_HI_INDEX: programmed.ltr_weight[15:8] <= apb_pwdata;
        default: ;
      endcase
    end
  end

  assign commit = access_commit & ~busy;

  // --------------------------------------------------------------------------
  // Shadow and request
  // --------------------------------------------------------------------------

  // The shadow has no reset. It changes only at a commit, so the core always
  // finds a whole committed set in it, also after an APB reset alone.
  always_ff @(posedge apb_clk) begin
    if (commit) begin
      shadow <= programmed;
    end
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

  always_comb begin
    case (access_index)
      ID_INDEX:            read_value = ID_VALUE;
      STATUS_INDEX:        read_value = {28'd0, framing_synced, busy};
      NOISE_SHIFT_INDEX:   read_value = {29'd0, programmed.noise_shift};
      FWD_WEIGHT_LO_INDEX: read_value = programmed.fwd_weight[7:0];
      FWD_WEIGHT_HI_INDEX: read_value = programmed.fwd_weight[15:8];
      LTR_WEIGHT_LO_INDEX: read_value = programmed.ltr_weight[7:0];
      LTR_WEIGHT_HI_INDEX: read_value = programmed.ltr_weight[15:8];
      default:             read_value = '0;
    endcase
  end

  assign apb_prdata  = access_read ? read_value : '0;
  assign apb_pslverr = access_error | (access_commit & busy);
  assign apb_pready  = apb_rst_n;

endmodule
