// ==========================================================================
// framer.sv
// Decoded bits to address, header, PDU bytes and CRC
// ==========================================================================

module framer #(
  parameter int TRACEBACK_DEPTH = 24
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       candidate_start,
  input  logic                       block_start,
  input  logic                       second_block,
  input  logic                       whiten,
  input  logic [5:0]                 channel,
  input  logic [23:0]                crc_init,
  input  logic [31:0]                access_address,
  input  logic                       drop_address,
  input  logic                       drop_crc,

  input  logic                       release_valid,
  input  logic [1:0]                 release_bits,
  input  logic                       first_block_end,
  input  logic [TRACEBACK_DEPTH+1:0] closing_path,

  output logic [31:0]                address,
  output logic [1:0]                 coding_indicator,
  output logic                       address_match,
  output logic                       first_block_complete,
  output logic [7:0]                 length,
  output logic                       length_valid,
  output logic [23:0]                crc_received,
  output logic                       crc_complete,
  output logic                       crc_match,
  output logic                       pdu_valid,
  output logic [7:0]                 pdu_byte
);

  logic        in_second_block;
  logic [11:0] bit_index;
  logic [5:0]  byte_bits;
  logic [1:0]  whitening;
  logic [23:0] crc_value;

  // ------------------------------------------------------------------------
  // Dewhitening and PDU boundaries
  // ------------------------------------------------------------------------

  logic [1:0]  data_bits;
  logic [11:0] pdu_end;
  logic [11:0] crc_offset;
  logic        take_pair;
  logic        in_header;
  logic        in_pdu;
  logic        in_crc;

  assign data_bits  = release_bits ^ (whiten ? whitening : 2'b00);
  assign pdu_end    = 12'd16 + {1'b0, length, 3'b000};
  assign crc_offset = bit_index - pdu_end;

  assign take_pair = release_valid && in_second_block;
  assign in_header = bit_index < 12'd16;
  assign in_pdu    = bit_index < pdu_end;
  assign in_crc    = !in_pdu && crc_offset < 12'd24;

  whitener #(
    .BITS (2)
  ) u_whitener (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (block_start),
    .channel (channel),
    .shift   (take_pair),
    .mask    (whitening)
  );

  crc24 #(
    .BITS (2)
  ) u_crc (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (block_start),
    .init  (crc_init),
    .shift (take_pair && in_pdu),
    .bits  (data_bits),
    .crc   (crc_value)
  );

  assign crc_match = (crc_received == crc_value);

  // ------------------------------------------------------------------------
  // Bit position
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_second_block <= 1'b0;
      bit_index       <= '0;
    end else if (block_start) begin
      in_second_block <= second_block;
      bit_index       <= '0;
    end else if (release_valid) begin
      bit_index       <= bit_index + 12'd2;
    end
  end

  // ------------------------------------------------------------------------
  // FEC block 1 fields
  // ------------------------------------------------------------------------

  // Block 1 ends after pair 19, whose flush path holds bit b at index
  // 37 - b. Only the bits released before that are in the shift register.
  localparam int HALF_DEPTH      = TRACEBACK_DEPTH / 2;
  localparam int BLOCK1_RELEASED = (HALF_DEPTH < 18) ? 2 * (18 - HALF_DEPTH) : 0;

  logic [31:0] block1_address;

  for (genvar b = 0; b < 32; b++) begin : g_address
    if (b < BLOCK1_RELEASED) begin : g_released
      assign block1_address[b] = address[32 - BLOCK1_RELEASED + b];
    end else begin : g_flush
      assign block1_address[b] = closing_path[37 - b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address              <= '0;
      coding_indicator     <= '0;
      address_match        <= 1'b0;
      first_block_complete <= 1'b0;
    end else if (candidate_start || drop_address) begin
      address              <= '0;
      coding_indicator     <= '0;
      address_match        <= 1'b0;
      first_block_complete <= 1'b0;
    end else if (block_start) begin
      first_block_complete <= 1'b0;
    end else if (first_block_end) begin
      address              <= block1_address;
      coding_indicator     <= {closing_path[4], closing_path[5]};
      address_match        <= block1_address == access_address;
      first_block_complete <= 1'b1;
    end else if (release_valid && !in_second_block) begin
      address <= {release_bits[1], release_bits[0], address[31:2]};
    end
  end

  // ------------------------------------------------------------------------
  // Header, PDU bytes and received CRC
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length       <= '0;
      length_valid <= 1'b0;
      crc_received <= '0;
      crc_complete <= 1'b0;
    end else if (candidate_start) begin
      length       <= '0;
      length_valid <= 1'b0;
      crc_received <= '0;
      crc_complete <= 1'b0;
    end else if (drop_crc) begin
      crc_received <= '0;
    end else if (take_pair) begin
      // the last byte through this shift register is header byte 1
      if (in_header) begin
        length <= {data_bits[1], data_bits[0], length[7:2]};
      end
      if (bit_index == 12'd14) begin
        length_valid <= 1'b1;
      end
      if (in_crc) begin
        crc_received <= {crc_received[21:0], data_bits[0], data_bits[1]};
      end
      if (in_crc && crc_offset == 12'd22) begin
        crc_complete <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_bits <= '0;
      pdu_valid <= 1'b0;
      pdu_byte  <= '0;
    end else begin
      pdu_valid <= 1'b0;
      if (take_pair && in_pdu) begin
        byte_bits <= {data_bits[1], data_bits[0], byte_bits[5:2]};
        if (bit_index[2:1] == 2'd3) begin
          pdu_valid <= 1'b1;
          pdu_byte  <= {data_bits[1], data_bits[0], byte_bits};
        end
      end
    end
  end

endmodule
