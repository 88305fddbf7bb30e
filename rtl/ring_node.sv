// ==========================================================================
// ring_node.sv
// Register ring node, counter copies and configuration hold
// ==========================================================================

module ring_node
  import analyzer_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               core_rst_n,

  // ring pins
  input  logic               in_valid,
  input  logic [7:0]         in_data,
  output logic               out_valid,
  output logic [7:0]         out_data,

  // configuration transfer
  input  logic               cfg_request,
  output logic               cfg_acknowledge,
  output port_config_t [1:0] cfg_hold,

  // core counts in Gray code
  input  logic [1:0][15:0]   records_gray,
  input  logic [1:0][15:0]   overruns_gray
);

  // frame position of the bytes that follow byte 5 without a gap
  localparam logic [2:0] OUTSIDE_FRAME = 3'd6;

  // The handshake restarts with either reset, so that both sides of the
  // transfer restart together. The core reset arrives through a peer
  // synchronizer of this clock and clears synchronously.
  logic core_clear;

  assign core_clear = ~core_rst_n;

  // ------------------------------------------------------------------------
  // Ring pipeline
  // ------------------------------------------------------------------------

  logic        byte_valid;
  logic [7:0]  byte_data;
  logic [2:0]  byte_index;
  logic        middle_valid;
  logic [7:0]  middle_data;
  logic [2:0]  middle_index;
  logic        first_byte;
  logic        address_byte;
  logic        data_byte;
  logic        last_byte;
  logic        replace;
  logic        frame_to_node;
  logic        frame_write;
  logic [7:0]  frame_address;
  logic [31:0] read_value;
  logic [23:0] write_value;
  logic        register_write;
  logic [31:0] register_data;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_data  <= '0;
    end else begin
      byte_valid <= in_valid;
      byte_data  <= in_data;
    end
  end

  // a byte after an edge without one starts a frame
  always_comb begin
    if (!middle_valid) begin
      byte_index = 3'd0;
    end else if (middle_index == OUTSIDE_FRAME) begin
      byte_index = OUTSIDE_FRAME;
    end else begin
      byte_index = middle_index + 3'd1;
    end
  end

  assign first_byte   = byte_valid & (byte_index == 3'd0);
  assign address_byte = byte_valid & (byte_index == 3'd1);
  assign data_byte    = byte_valid & (byte_index >= 3'd2) & (byte_index <= 3'd5);
  assign last_byte    = byte_valid & (byte_index == 3'd5);

  // middle stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      middle_index <= 3'd0;
      middle_data  <= '0;
    end else begin
      middle_valid <= byte_valid;
      middle_index <= byte_index;
      if (replace) begin
        middle_data <= read_value[7:0];
      end else begin
        middle_data <= byte_data;
      end
    end
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= middle_valid;
      out_data  <= middle_data;
    end
  end

  // ------------------------------------------------------------------------
  // Frame decode
  // ------------------------------------------------------------------------

  // The read copy is taken, and a write lands, one edge after the pin
  // register takes byte 1 or byte 5. Only the counts can move at that edge,
  // because the next frame's byte 1 is at least three edges later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_to_node <= 1'b0;
      frame_write   <= 1'b0;
      frame_address <= '0;
      read_value    <= '0;
      write_value   <= '0;
    end else begin
      if (first_byte) begin
        frame_to_node <= (byte_data[6:0] == RING_NODE[6:0]);
        frame_write   <= byte_data[7];
      end

      // register value taken with byte 1, sent from byte 2 on
      if (address_byte) begin
        frame_address <= byte_data;
        read_value    <= register_data;
      end else if (data_byte) begin
        read_value <= {8'd0, read_value[31:8]};
      end

      if (data_byte) begin
        write_value <= {byte_data, write_value[23:8]};
      end
    end
  end

  assign replace        = data_byte & frame_to_node & ~frame_write;
  assign register_write = last_byte & frame_to_node & frame_write;

  // ------------------------------------------------------------------------
  // Registers and counter copies
  // ------------------------------------------------------------------------

  port_config_t [1:0] registers;
  logic [1:0][15:0]   records;
  logic [1:0][15:0]   overruns;

  ring_registers u_registers (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (register_write),
    .write_address (frame_address),
    .write_data    ({byte_data, write_value}),
    .read_address  (byte_data),
    .records       (records),
    .overruns      (overruns),
    .read_data     (register_data),
    .registers     (registers)
  );

  for (genvar port = 0; port < 2; port++) begin : port_counters
    gray_counter_sync u_records (
      .clk   (clk),
      .rst_n (rst_n),
      .gray  (records_gray[port]),
      .count (records[port])
    );

    gray_counter_sync u_overruns (
      .clk   (clk),
      .rst_n (rst_n),
      .gray  (overruns_gray[port]),
      .count (overruns[port])
    );
  end

  // ------------------------------------------------------------------------
  // Configuration hold
  // ------------------------------------------------------------------------

  logic request_synced;
  logic request_seen;
  logic request;
  logic copied;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_request),
    .q     (request_synced)
  );

  assign request = request_synced ^ request_seen;

  // acknowledge one cycle after the copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen    <= 1'b0;
      copied          <= 1'b0;
      cfg_acknowledge <= 1'b0;
    end else if (core_clear) begin
      request_seen    <= 1'b0;
      copied          <= 1'b0;
      cfg_acknowledge <= 1'b0;
    end else begin
      request_seen <= request_synced;
      copied       <= request;
      if (copied) begin
        cfg_acknowledge <= ~cfg_acknowledge;
      end
    end
  end

  // A ring reset reaches the core later than this node, so the core can
  // still copy cfg_hold at an edge after the reset has begun here. The hold
  // is therefore kept over a ring reset and cleared only by a core reset.
  always_ff @(posedge clk) begin
    if (core_clear) begin
      cfg_hold <= {CONFIG_RESET, CONFIG_RESET};
    end else if (request) begin
      cfg_hold <= registers;
    end
  end

endmodule
