// ==========================================================================
// host_bridge.sv
// Host read port, full-slot lists and release handshake
// ==========================================================================

module host_bridge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_rst_n,

  // host pins
  input  logic             rd_en,
  input  logic [8:0]       rd_addr,
  input  logic [1:0]       rd_release,
  output logic [31:0]      rd_data,
  output logic             rd_valid,
  output logic [1:0]       rd_ready,
  output logic [1:0]       rd_slot,

  // record buffer port B
  output logic [1:0]       rec_men,
  output logic [1:0][7:0]  rec_addr,
  input  logic [1:0][31:0] rec_dout,

  // slot handshake with the core
  input  logic [1:0]       handover_toggle,
  input  logic [1:0]       handover_slot,
  output logic [1:0]       release_toggle,
  output logic [1:0]       release_slot
);

  // The core reset arrives through a peer synchronizer of this clock and
  // clears synchronously: it takes no request and drops the lists.
  logic clear;

  assign clear = ~core_rst_n;

  // ------------------------------------------------------------------------
  // Read pipeline
  // ------------------------------------------------------------------------

  logic       request_valid;
  logic [8:0] request_addr;
  logic       read_valid;
  logic       read_port;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_addr  <= '0;
    end else if (clear) begin
      request_valid <= 1'b0;
      request_addr  <= '0;
    end else begin
      request_valid <= rd_en;
      request_addr  <= rd_addr;
    end
  end

  // buffer select
  assign rec_men[0]  = request_valid & ~request_addr[8];
  assign rec_men[1]  = request_valid &  request_addr[8];
  assign rec_addr[0] = request_addr[7:0];
  assign rec_addr[1] = request_addr[7:0];

  // macro read cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_port  <= 1'b0;
    end else if (clear) begin
      read_valid <= 1'b0;
      read_port  <= 1'b0;
    end else begin
      read_valid <= request_valid;
      read_port  <= request_addr[8];
    end
  end

  // The buffer outputs settle about 5.4 ns into the cycle. Only the port
  // select, itself a register, stands between them and these output flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_data  <= '0;
    end else if (clear) begin
      rd_valid <= 1'b0;
      rd_data  <= '0;
    end else begin
      rd_valid <= read_valid;
      rd_data  <= rec_dout[read_port];
    end
  end

  // ------------------------------------------------------------------------
  // Slot lists and releases
  // ------------------------------------------------------------------------

  for (genvar port = 0; port < 2; port++) begin : port_slots
    logic released;
    logic released_slot;

    slot_list u_list (
      .clk             (clk),
      .rst_n           (rst_n),
      .clear           (clear),
      .handover_toggle (handover_toggle[port]),
      .handover_slot   (handover_slot[port]),
      .release_request (rd_release[port]),
      .ready           (rd_ready[port]),
      .oldest_slot     (rd_slot[port]),
      .released        (released),
      .released_slot   (released_slot)
    );

    release_sender u_release (
      .clk            (clk),
      .rst_n          (rst_n),
      .clear          (clear),
      .released       (released),
      .released_slot  (released_slot),
      .release_toggle (release_toggle[port]),
      .release_slot   (release_slot[port])
    );
  end

endmodule
