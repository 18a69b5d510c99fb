// ----------------------------------------------------------------------------
// input_resync.sv  Row-start search of one input after reset
// ----------------------------------------------------------------------------

module input_resync
  import tnr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                valid,
  input  logic                ready,
  input  logic                marker,
  input  logic [TAG_BITS-1:0] tag,
  input  logic                discard,
  input  logic                accept,
  output logic                running,
  output logic                starting,
  output logic                holding,
  output logic [TAG_BITS-1:0] held_tag,
  output logic                search_ready
);

  typedef enum logic [1:0] {
    SEARCH = 2'd0,
    HOLD   = 2'd1,
    RUN    = 2'd2
  } resync_state_t;

  resync_state_t state;
  logic          marker_seen;

  // The port looks at each beat with ready low and takes it a cycle later
  // only if it is not a marker, so a marker beat stays at the port.
  assign marker_seen = (state == SEARCH) & valid & marker & ~ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= SEARCH;
      held_tag <= '0;
    end else begin
      case (state)
        SEARCH: begin
          if (marker_seen) begin
            state    <= HOLD;
            held_tag <= tag;
          end
        end
        HOLD: begin
          if (accept) begin
            state <= RUN;
          end else if (discard) begin
            state <= SEARCH;
          end
        end
        default: begin
          state <= RUN;
        end
      endcase
    end
  end

  assign running  = (state == RUN);
  assign holding  = (state == HOLD);
  assign starting = holding & accept;

  // Ready while searching: drop a non-marker beat, or the held marker when
  // its row is behind
  always_comb begin
    case (state)
      SEARCH:  search_ready = valid & ~marker & ~ready;
      HOLD:    search_ready = discard & ~accept;
      default: search_ready = 1'b0;
    endcase
  end

endmodule
