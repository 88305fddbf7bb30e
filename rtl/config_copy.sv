// ==========================================================================
// config_copy.sv
// Core copy of the ring configuration, renewed while idle
// ==========================================================================

module config_copy
  import analyzer_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ring_rst_n,
  input  logic [1:0]         port_idle,
  input  port_config_t [1:0] cfg_hold,
  output logic               cfg_request,
  input  logic               cfg_acknowledge,
  output port_config_t [1:0] cfg
);

  // A reset of either side restarts the handshake from both toggles low.
  // The ring reset arrives through a peer synchronizer of this clock and
  // clears synchronously. The copies themselves are kept over a ring reset.
  logic ring_clear;

  assign ring_clear = ~ring_rst_n;

  // ------------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------------

  logic acknowledge_synced;
  logic acknowledge_seen;
  logic acknowledge;

  sync_bit u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_acknowledge),
    .q     (acknowledge_synced)
  );

  assign acknowledge = acknowledge_synced ^ acknowledge_seen;

  // a new request goes out as soon as the last one is answered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_seen <= 1'b0;
      cfg_request      <= 1'b0;
    end else if (ring_clear) begin
      acknowledge_seen <= 1'b0;
      cfg_request      <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_synced;
      if (acknowledge_synced == cfg_request) begin
        cfg_request <= ~cfg_request;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Copies
  // ------------------------------------------------------------------------

  // cfg_hold stays still from before the acknowledge until the next request
  for (genvar port = 0; port < 2; port++) begin : port_copies
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg[port] <= CONFIG_RESET;
      end else if (acknowledge & port_idle[port]) begin
        cfg[port] <= cfg_hold[port];
      end
    end
  end

endmodule
