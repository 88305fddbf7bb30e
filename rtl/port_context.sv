// ==========================================================================
// port_context.sv
// Candidate loop and record writer of one port
// ==========================================================================

module port_context
  import analyzer_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // capture results, held until the next accepted burst
  input  logic              sync_accepted,
  input  logic              cand_valid,
  input  logic [2:0]        cand_count,
  input  logic [3:0]        cand_base,
  input  logic [3:0][1:0]   cand_rank_q,
  input  logic [3:0][9:0]   cand_metric,
  input  logic [3:0][10:0]  cand_offset,
  input  logic [23:0]       burst_power,
  input  logic [31:0]       sync_index,
  input  logic              burst_closed,
  input  logic [1:0]        close_code,
  input  logic [14:0]       stored_symbols,

  // decoder
  output logic              dec_start,
  output logic [1:0]        dec_q,
  output logic [10:0]       dec_offset,
  input  logic              dec_done,
  input  logic [2:0]        dec_outcome,
  input  logic              dec_coding_s2,
  input  logic [7:0]        dec_length,
  input  logic [31:0]       dec_access_address,
  input  logic [23:0]       dec_crc_received,
  input  logic              pdu_valid,
  input  logic [7:0]        pdu_byte,

  // re-encoder
  output logic              re_start,
  output logic [1:0]        re_q,
  output logic              re_coding_s2,
  output logic [7:0]        re_length,
  input  logic              re_pdu_read,
  input  logic [6:0]        re_pdu_index,
  output logic              re_pdu_valid,
  output logic [31:0]       re_pdu_data,
  input  logic              re_done,
  input  logic [22:0]       re_sum_f,
  input  logic [22:0]       re_sum_d,
  input  logic [15:0]       re_symbols,

  // arithmetic unit
  output logic              arith_request,
  input  logic              arith_result_valid,
  input  logic [1:0]        arith_result_index,
  input  logic [31:0]       arith_result,
  input  logic              arith_done,

  // slots and counts
  input  logic [1:0]        slot_free,
  output logic              slot_taken,
  output logic              slot,
  input  logic [15:0]       records_next,
  input  logic [15:0]       overruns,

  // record buffer port A
  output logic              rec_men,
  output logic              rec_wen,
  output logic              rec_ren,
  output logic [7:0]        rec_addr,
  output logic [31:0]       rec_din,
  input  logic [31:0]       rec_dout,

  // status
  output logic              port_busy,
  input  logic              handover_ready,
  output logic              handover,
  output logic              record_done,
  output logic              record_crc_ok
);

  typedef enum logic [3:0] {
    IDLE            = 4'd0,
    WAIT_CANDIDATES = 4'd1,
    WAIT_SLOT       = 4'd2,
    DECODE          = 4'd3,
    REENCODE        = 4'd4,
    MEASURE         = 4'd5,
    WAIT_CLOSE      = 4'd6,
    RECORD          = 4'd7,
    SETTLE          = 4'd8,
    HANDOVER        = 4'd9
  } context_state_t;

  localparam logic [6:0] WORD_PDU    = 7'd16;
  localparam logic [6:0] WORD_OFFSET = 7'd9;

  context_state_t state;

  logic [1:0]  rank;
  logic [2:0]  tried;
  logic [15:0] outcomes;
  logic        passed;
  logic [8:0]  pdu_count;
  logic [23:0] pdu_pack;
  logic [3:0]  record_word;
  logic        read_pending;

  // the hand-over waits while the host side of the handshake is in reset
  assign handover = (state == HANDOVER) & handover_ready;

  // ------------------------------------------------------------------------
  // Next candidate
  // ------------------------------------------------------------------------

  logic [1:0] next_rank;
  logic [1:0] next_q;
  logic       more_candidates;

  assign next_rank       = (state == WAIT_SLOT) ? 2'd0 : rank + 2'd1;
  assign next_q          = cand_rank_q[next_rank];
  assign more_candidates = ({1'b0, rank} + 3'd1) < cand_count;

  // ------------------------------------------------------------------------
  // Candidate loop
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      port_busy     <= 1'b0;
      slot_taken    <= 1'b0;
      slot          <= 1'b0;
      rank          <= 2'd0;
      tried         <= 3'd0;
      outcomes      <= '1;
      passed        <= 1'b0;
      record_word   <= 4'd0;
      dec_start     <= 1'b0;
      dec_q         <= 2'd0;
      dec_offset    <= '0;
      re_start      <= 1'b0;
      re_q          <= 2'd0;
      re_coding_s2  <= 1'b0;
      re_length     <= 8'd0;
      arith_request <= 1'b0;
      record_done   <= 1'b0;
      record_crc_ok <= 1'b0;
    end else begin
      dec_start     <= 1'b0;
      re_start      <= 1'b0;
      arith_request <= 1'b0;
      record_done   <= 1'b0;
      record_crc_ok <= 1'b0;

      case (state)
        IDLE: begin
          if (sync_accepted) begin
            port_busy <= 1'b1;
            state     <= WAIT_CANDIDATES;
          end
        end

        WAIT_CANDIDATES: begin
          if (cand_valid) begin
            rank     <= 2'd0;
            tried    <= 3'd0;
            outcomes <= '1;
            passed   <= 1'b0;
            state    <= WAIT_SLOT;
          end
        end

        // lowest-numbered free slot
        WAIT_SLOT: begin
          if (slot_free != 2'b00) begin
            slot       <= ~slot_free[0];
            slot_taken <= 1'b1;
            if (cand_count == 3'd0) begin
              state <= WAIT_CLOSE;
            end else begin
              dec_start  <= 1'b1;
              dec_q      <= next_q;
              dec_offset <= cand_offset[next_q];
              rank       <= next_rank;
              state      <= DECODE;
            end
          end
        end

        DECODE: begin
          if (dec_done) begin
            for (int r = 0; r < 4; r++) begin
              if (rank == 2'(r)) outcomes[4*r +: 4] <= {1'b0, dec_outcome};
            end
            tried                 <= {1'b0, rank} + 3'd1;
            if (dec_outcome == OUTCOME_PASS) begin
              passed       <= 1'b1;
              re_start     <= 1'b1;
              re_q         <= dec_q;
              re_coding_s2 <= dec_coding_s2;
              re_length    <= dec_length;
              state        <= REENCODE;
            end else if (more_candidates) begin
              dec_start  <= 1'b1;
              dec_q      <= next_q;
              dec_offset <= cand_offset[next_q];
              rank       <= next_rank;
            end else begin
              state <= WAIT_CLOSE;
            end
          end
        end

        REENCODE: begin
          if (re_done) begin
            arith_request <= 1'b1;
            state         <= MEASURE;
          end
        end

        MEASURE: begin
          if (arith_done) begin
            state <= WAIT_CLOSE;
          end
        end

        WAIT_CLOSE: begin
          if (burst_closed) begin
            record_word <= 4'd0;
            state       <= RECORD;
          end
        end

        // words 9 to 11 of a pass were written by the arithmetic results
        RECORD: begin
          if (record_word == 4'd15) begin
            state <= SETTLE;
          end else if (passed && record_word == 4'd8) begin
            record_word <= 4'd12;
          end else begin
            record_word <= record_word + 4'd1;
          end
        end

        SETTLE: begin
          state <= HANDOVER;
        end

        HANDOVER: begin
          if (handover_ready) begin
            port_busy     <= 1'b0;
            slot_taken    <= 1'b0;
            record_done   <= 1'b1;
            record_crc_ok <= passed;
            state         <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // PDU packing
  // ------------------------------------------------------------------------

  logic pdu_take;
  logic pdu_word_full;

  assign pdu_take      = (state == DECODE) && pdu_valid && !dec_done;
  assign pdu_word_full = (pdu_count[1:0] == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pdu_count <= '0;
      pdu_pack  <= '0;
    end else if (dec_start) begin
      pdu_count <= '0;
      pdu_pack  <= '0;
    end else if (pdu_take) begin
      pdu_count <= pdu_count + 9'd1;
      if (pdu_word_full) begin
        pdu_pack <= '0;
      end else begin
        for (int b = 0; b < 3; b++) begin
          if (pdu_count[1:0] == 2'(b)) pdu_pack[8*b +: 8] <= pdu_byte;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Record fields
  // ------------------------------------------------------------------------

  logic        have_candidate;
  logic [1:0]  reported_q;
  logic [2:0]  reported_outcome;
  logic [9:0]  reported_metric;
  logic [10:0] reported_offset;
  logic [7:0]  q_by_rank;
  logic [31:0] record_field;

  assign have_candidate   = (cand_count != 3'd0);
  assign reported_q       = have_candidate ? cand_rank_q[rank] : 2'd0;
  assign reported_outcome = have_candidate ? dec_outcome : OUTCOME_SHORT;
  assign reported_metric  = have_candidate ? cand_metric[reported_q] : 10'd0;
  assign reported_offset  = have_candidate ? cand_offset[reported_q] : 11'd0;

  // The ranking already places the missing q values last, in increasing
  // order, so every rank is taken as ranked.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      q_by_rank[2*r +: 2] = cand_rank_q[r];
    end
  end

  always_comb begin
    record_field = '0;
    case (record_word)
      4'd0: begin
        record_field[2:0]   = reported_outcome;
        record_field[3]     = have_candidate & dec_coding_s2;
        record_field[5:4]   = close_code;
        record_field[7:6]   = reported_q;
        record_field[10:8]  = cand_count;
        record_field[13:11] = tried;
        record_field[23:16] = have_candidate ? dec_length : 8'd0;
      end
      4'd1: begin
        record_field = have_candidate ? dec_access_address : '0;
      end
      4'd2: begin
        record_field = {overruns, records_next};
      end
      4'd3: begin
        record_field[14:0]  = stored_symbols;
        record_field[25:16] = reported_metric;
      end
      4'd4: begin
        record_field = {4'd0, cand_base, q_by_rank, outcomes};
      end
      4'd5: begin
        record_field = {8'd0, burst_power};
      end
      4'd6: begin
        record_field = {{21{reported_offset[10]}}, reported_offset};
      end
      4'd7: begin
        if (passed) begin
          record_field = {{9{re_sum_f[22]}}, re_sum_f};
        end
      end
      4'd8: begin
        if (passed) begin
          record_field = {{9{re_sum_d[22]}}, re_sum_d};
        end
      end
      4'd12: begin
        if (passed) begin
          record_field = {16'd0, re_symbols};
        end
      end
      4'd13: begin
        if (have_candidate) begin
          record_field = {8'd0, dec_crc_received};
        end
      end
      4'd14: begin
        record_field = sync_index;
      end
      default: begin
        record_field = '0;
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // Record buffer port A
  // ------------------------------------------------------------------------

  // the phases never overlap, so one access at most each cycle
  logic        access_write;
  logic        access_read;
  logic [6:0]  access_word;
  logic [31:0] access_data;

  always_comb begin
    access_write = 1'b0;
    access_read  = 1'b0;
    access_word  = '0;
    access_data  = '0;
    case (state)
      DECODE: begin
        if (dec_done) begin
          access_write = (pdu_count[1:0] != 2'd0);
          access_word  = WORD_PDU + pdu_count[8:2];
          access_data  = {8'd0, pdu_pack};
        end else if (pdu_take && pdu_word_full) begin
          access_write = 1'b1;
          access_word  = WORD_PDU + pdu_count[8:2];
          access_data  = {pdu_byte, pdu_pack};
        end
      end
      REENCODE: begin
        access_read = re_pdu_read;
        access_word = WORD_PDU + re_pdu_index;
      end
      MEASURE: begin
        access_write = arith_result_valid;
        access_word  = WORD_OFFSET + {5'd0, arith_result_index};
        access_data  = arith_result;
      end
      RECORD: begin
        access_write = 1'b1;
        access_word  = {3'd0, record_word};
        access_data  = record_field;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_men  <= 1'b0;
      rec_wen  <= 1'b0;
      rec_ren  <= 1'b0;
      rec_addr <= '0;
      rec_din  <= '0;
    end else begin
      rec_men <= access_write | access_read;
      rec_wen <= access_write;
      rec_ren <= access_read;
      if (access_write | access_read) begin
        rec_addr <= {slot, access_word};
        rec_din  <= access_data;
      end
    end
  end

  // ------------------------------------------------------------------------
  // PDU reads for the re-encoder
  // ------------------------------------------------------------------------

  // The read port settles 5.3 ns after the macro's edge, so its data goes
  // straight into a register, which the re-encoder takes as it is.
  logic [31:0] rec_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= '0;
    end else begin
      rec_data <= rec_dout;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      re_pdu_valid <= 1'b0;
    end else begin
      read_pending <= rec_ren;
      re_pdu_valid <= read_pending;
    end
  end

  assign re_pdu_data = rec_data;

endmodule
