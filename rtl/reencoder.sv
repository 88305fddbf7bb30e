// ==========================================================================
// reencoder.sv
// Ideal symbols of FEC block 2 and measurement sums
// ==========================================================================

module reencoder (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               start,
  input  logic [3:0]         word,
  input  logic               coding_s2,
  input  logic [7:0]         length,
  input  logic [23:0]        crc_init,
  input  logic               whiten,
  input  logic [5:0]         channel,

  // PDU words from the record buffer
  output logic               pdu_read,
  output logic [6:0]         pdu_index,
  input  logic               pdu_valid,
  input  logic [31:0]        pdu_data,

  // trace stream
  output logic               rd_start,
  output logic [11:0]        rd_word,
  output logic [12:0]        rd_count,
  output logic               rd_cancel,
  output logic               rd_ready,
  input  logic               rd_valid,
  input  logic [127:0]       rd_data,

  output logic               done,
  output logic signed [22:0] sum_f,
  output logic signed [22:0] sum_d,
  output logic signed [35:0] sum_num,
  output logic [40:0]        sum_den,
  output logic [15:0]        symbols
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    LAUNCH = 2'd1,
    STREAM = 2'd2,
    DRAIN  = 2'd3
  } reencoder_state_t;

  // block 2 in bytes: PDU, CRC, then TERM2 padded with five zeros
  typedef enum logic [1:0] {
    PHASE_PDU  = 2'd0,
    PHASE_CRC  = 2'd1,
    PHASE_TERM = 2'd2,
    PHASE_END  = 2'd3
  } byte_phase_t;

  localparam logic [11:0] BLOCK2_WORD = 12'd37;

  reencoder_state_t state;
  byte_phase_t      phase;

  logic        reencoder_clk;
  logic        s2;
  logic [8:0]  pdu_last;
  logic [11:0] groups_left;
  logic [14:0] multiplier;
  logic [8:0]  byte_count;
  logic        coded_valid;
  logic [1:0]  step;
  logic        half;
  logic        sums_finished;

  // the stream is read to its end, never cut short
  assign rd_cancel = 1'b0;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (start | (state != IDLE) | done),
    .test_enable (scan_en),
    .gated_clk   (reencoder_clk)
  );

  // ------------------------------------------------------------------------
  // Block sizes
  // ------------------------------------------------------------------------

  // B2 = 8 L + 43 bits; N2 = 2 B2 or 8 B2; groups of eight symbols round up
  logic [15:0] length_wide;
  logic [11:0] start_groups;

  assign length_wide  = {8'd0, length};
  assign start_groups = coding_s2 ? 12'(length_wide * 16'd2 + 16'd11) : 12'(length_wide * 16'd8 + 16'd43);

  always_ff @(posedge reencoder_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2         <= 1'b0;
      pdu_last   <= '0;
      multiplier <= '0;
      symbols    <= '0;
      rd_start   <= 1'b0;
      rd_word    <= '0;
      rd_count   <= '0;
    end else begin
      rd_start <= start;
      if (start) begin
        s2         <= coding_s2;
        pdu_last   <= {1'b0, length} + 9'd1;
        multiplier <= coding_s2 ? 15'(length_wide * 16'd16 + 16'd89) : 15'(length_wide * 16'd64 + 16'd343);
        symbols    <= coding_s2 ? length_wide * 16'd16 + 16'd86 : length_wide * 16'd64 + 16'd344;
        rd_word    <= BLOCK2_WORD + {8'd0, word};
        rd_count   <= {1'b0, start_groups};
      end
    end
  end

  // ------------------------------------------------------------------------
  // Beats
  // ------------------------------------------------------------------------

  // A beat is taken over two cycles, the low word first. rd_ready rises for
  // the second, so the beat is held while the low half is summed. The
  // group count is odd, so the high half of the last beat is padding.
  logic consume_low;
  logic consume_high;
  logic coded_used;
  logic stream_end;
  logic group_valid;
  logic group_last;

  assign consume_low  = (state == STREAM) && !half && rd_valid && coded_valid;
  assign consume_high = half;
  assign coded_used   = consume_high && (s2 || step == 2'd3);
  assign stream_end   = consume_high && (groups_left <= 12'd1);
  assign group_valid  = consume_low || (consume_high && groups_left != 12'd0);
  assign group_last   = (groups_left == 12'd1);
  assign rd_ready     = half;

  always_ff @(posedge reencoder_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      half        <= 1'b0;
      step        <= 2'd0;
      groups_left <= '0;
      done        <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            half        <= 1'b0;
            step        <= 2'd0;
            groups_left <= start_groups;
            state       <= LAUNCH;
          end
        end
        LAUNCH: begin
          state <= STREAM;
        end
        STREAM: begin
          if (consume_low) begin
            half        <= 1'b1;
            groups_left <= groups_left - 12'd1;
          end
          if (consume_high) begin
            half <= 1'b0;
            if (groups_left != 12'd0) begin
              groups_left <= groups_left - 12'd1;
            end
            if (!s2) begin
              step <= step + 2'd1;
            end
            if (stream_end) begin
              state <= DRAIN;
            end
          end
        end
        default: begin
          if (sums_finished) begin
            done  <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Block 2 bits
  // ------------------------------------------------------------------------

  logic        pdu_byte_valid;
  logic [7:0]  pdu_byte;
  logic [23:0] crc;
  logic [7:0]  mask;
  logic        source_ready;
  logic [7:0]  source_byte;
  logic [7:0]  crc_byte;
  logic        refill;
  logic        take_pdu;

  // the CRC is sent from bit 23 down
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      case (byte_count[1:0])
        2'd0:    crc_byte[b] = crc[23 - b];
        2'd1:    crc_byte[b] = crc[15 - b];
        default: crc_byte[b] = crc[7 - b];
      endcase
    end
  end

  always_comb begin
    case (phase)
      PHASE_PDU: begin
        source_ready = pdu_byte_valid;
        source_byte  = pdu_byte;
      end
      PHASE_CRC: begin
        source_ready = 1'b1;
        source_byte  = crc_byte;
      end
      PHASE_TERM: begin
        source_ready = 1'b1;
        source_byte  = 8'd0;
      end
      default: begin
        source_ready = 1'b0;
        source_byte  = 8'd0;
      end
    endcase
  end

  assign refill   = (state != IDLE) && source_ready && (!coded_valid || coded_used);
  assign take_pdu = refill && (phase == PHASE_PDU);

  always_ff @(posedge reencoder_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= PHASE_END;
      byte_count  <= '0;
      coded_valid <= 1'b0;
    end else if (start) begin
      phase       <= PHASE_PDU;
      byte_count  <= '0;
      coded_valid <= 1'b0;
    end else begin
      if (refill) begin
        coded_valid <= 1'b1;
      end else if (coded_used) begin
        coded_valid <= 1'b0;
      end
      if (refill) begin
        byte_count <= byte_count + 9'd1;
        case (phase)
          PHASE_PDU: begin
            if (byte_count == pdu_last) begin
              phase      <= PHASE_CRC;
              byte_count <= '0;
            end
          end
          PHASE_CRC: begin
            if (byte_count == 9'd2) begin
              phase <= PHASE_TERM;
            end
          end
          default: begin
            phase <= PHASE_END;
          end
        endcase
      end
    end
  end

  pdu_buffer u_pdu (
    .clk        (reencoder_clk),
    .rst_n      (rst_n),
    .start      (start),
    .length     (length),
    .pdu_read   (pdu_read),
    .pdu_index  (pdu_index),
    .pdu_valid  (pdu_valid),
    .pdu_data   (pdu_data),
    .take       (take_pdu),
    .byte_valid (pdu_byte_valid),
    .byte_data  (pdu_byte)
  );

  crc24 #(
    .BITS (8)
  ) u_crc (
    .clk   (reencoder_clk),
    .rst_n (rst_n),
    .load  (start),
    .init  (crc_init),
    .shift (take_pdu),
    .bits  (pdu_byte),
    .crc   (crc)
  );

  whitener #(
    .BITS (8)
  ) u_whitener (
    .clk     (reencoder_clk),
    .rst_n   (rst_n),
    .load    (start),
    .channel (channel),
    .shift   (refill && (phase == PHASE_PDU || phase == PHASE_CRC)),
    .mask    (mask)
  );

  // ------------------------------------------------------------------------
  // Coding and mapping
  // ------------------------------------------------------------------------

  logic [7:0]  encoder_bits;
  logic [15:0] coded;
  logic [7:0]  ideal;

  assign encoder_bits = (whiten && phase != PHASE_TERM) ? source_byte ^ mask : source_byte;

  convolutional_encoder #(
    .BITS (8)
  ) u_encoder (
    .clk   (reencoder_clk),
    .rst_n (rst_n),
    .clear (start),
    .shift (refill),
    .bits  (encoder_bits),
    .coded (coded)
  );

  pattern_mapper u_mapper (
    .coding_s2 (s2),
    .coded     (coded),
    .step      (step),
    .half      (half),
    .ideal     (ideal)
  );

  // ------------------------------------------------------------------------
  // Sums
  // ------------------------------------------------------------------------

  measurement_sums u_sums (
    .clk           (reencoder_clk),
    .rst_n         (rst_n),
    .clear         (start),
    .coding_s2     (coding_s2),
    .multiplier    (multiplier),
    .group_valid   (group_valid),
    .group_last    (group_last),
    .group_partial (s2 && group_last),
    .group_symbols (half ? rd_data[127:64] : rd_data[63:0]),
    .group_ideal   (ideal),
    .finished      (sums_finished),
    .sum_f         (sum_f),
    .sum_d         (sum_d),
    .sum_num       (sum_num),
    .sum_den       (sum_den)
  );

endmodule
