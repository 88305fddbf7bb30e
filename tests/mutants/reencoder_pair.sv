// ==========================================================================
// reencoder_pair.sv
// Re-encoder and its mutant side by side, compared
// ==========================================================================

module reencoder_pair #(
  parameter bit STEP_MUTANT  = 1'b0,
  parameter bit READER_BOUND = 1'b1,
  parameter bit INVARIANTS   = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [3:0]   word,
  input  logic         coding_s2,
  input  logic [7:0]   length,
  input  logic [23:0]  crc_init,
  input  logic         whiten,
  input  logic [5:0]   channel,
  input  logic         pdu_valid,
  input  logic [31:0]  pdu_data,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,

  // from the miter's monitors
  input  logic         checking,
  input  logic         running,
  input  logic [11:0]  beats_left,
  input  logic         beat_waiting,

  output logic         original_rd_start,
  output logic [12:0]  original_rd_count,
  output logic         original_rd_ready,
  output logic         original_done
);

  // ------------------------------------------------------------------------
  // Both copies
  // ------------------------------------------------------------------------

  logic               original_pdu_read;
  logic [6:0]         original_pdu_index;
  logic [11:0]        original_rd_word;
  logic               original_rd_cancel;
  logic signed [22:0] original_sum_f;
  logic signed [22:0] original_sum_d;
  logic signed [35:0] original_sum_num;
  logic [40:0]        original_sum_den;
  logic [15:0]        original_symbols;

  logic               mutant_pdu_read;
  logic [6:0]         mutant_pdu_index;
  logic               mutant_rd_start;
  logic [11:0]        mutant_rd_word;
  logic [12:0]        mutant_rd_count;
  logic               mutant_rd_cancel;
  logic               mutant_rd_ready;
  logic               mutant_done;
  logic signed [22:0] mutant_sum_f;
  logic signed [22:0] mutant_sum_d;
  logic signed [35:0] mutant_sum_num;
  logic [40:0]        mutant_sum_den;
  logic [15:0]        mutant_symbols;

  reencoder u_original (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .start     (start),
    .word      (word),
    .coding_s2 (coding_s2),
    .length    (length),
    .crc_init  (crc_init),
    .whiten    (whiten),
    .channel   (channel),
    .pdu_read  (original_pdu_read),
    .pdu_index (original_pdu_index),
    .pdu_valid (pdu_valid),
    .pdu_data  (pdu_data),
    .rd_start  (original_rd_start),
    .rd_word   (original_rd_word),
    .rd_count  (original_rd_count),
    .rd_cancel (original_rd_cancel),
    .rd_ready  (original_rd_ready),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .done      (original_done),
    .sum_f     (original_sum_f),
    .sum_d     (original_sum_d),
    .sum_num   (original_sum_num),
    .sum_den   (original_sum_den),
    .symbols   (original_symbols)
  );

  reencoder_mutant u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .start     (start),
    .word      (word),
    .coding_s2 (coding_s2),
    .length    (length),
    .crc_init  (crc_init),
    .whiten    (whiten),
    .channel   (channel),
    .pdu_read  (mutant_pdu_read),
    .pdu_index (mutant_pdu_index),
    .pdu_valid (pdu_valid),
    .pdu_data  (pdu_data),
    .rd_start  (mutant_rd_start),
    .rd_word   (mutant_rd_word),
    .rd_count  (mutant_rd_count),
    .rd_cancel (mutant_rd_cancel),
    .rd_ready  (mutant_rd_ready),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .done      (mutant_done),
    .sum_f     (mutant_sum_f),
    .sum_d     (mutant_sum_d),
    .sum_num   (mutant_sum_num),
    .sum_den   (mutant_sum_den),
    .symbols   (mutant_symbols)
  );

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  always @(*) begin
    if (checking) begin
      assert (original_pdu_read == mutant_pdu_read);
      assert (original_pdu_index == mutant_pdu_index);
      assert (original_rd_start == mutant_rd_start);
      assert (original_rd_word == mutant_rd_word);
      assert (original_rd_count == mutant_rd_count);
      assert (original_rd_cancel == mutant_rd_cancel);
      assert (original_rd_ready == mutant_rd_ready);
      assert (original_done == mutant_done);
      assert (original_sum_f == mutant_sum_f);
      assert (original_sum_d == mutant_sum_d);
      assert (original_sum_num == mutant_sum_num);
      assert (original_sum_den == mutant_sum_den);
      assert (original_symbols == mutant_symbols);
    end
  end

  // ------------------------------------------------------------------------
  // Invariants
  // ------------------------------------------------------------------------

  // Every register of the two copies agrees, except that the step mutant's
  // step may differ while S=2 holds, where no output reads it. The monitors
  // follow the original's state. These make the proof inductive.
  logic        stream;
  logic        half;
  logic [11:0] groups_left;

  assign stream      = u_original.state == 2'd2;
  assign half        = u_original.half;
  assign groups_left = u_original.groups_left;

  always @(*) begin
    if (INVARIANTS && checking) begin
      assert (u_original.state == u_mutant.state);
      assert (u_original.phase == u_mutant.phase);
      assert (u_original.s2 == u_mutant.s2);
      assert (u_original.pdu_last == u_mutant.pdu_last);
      assert (u_original.groups_left == u_mutant.groups_left);
      assert (u_original.multiplier == u_mutant.multiplier);
      assert (u_original.byte_count == u_mutant.byte_count);
      assert (u_original.coded_valid == u_mutant.coded_valid);
      assert (u_original.half == u_mutant.half);
      assert (u_original.step == u_mutant.step || (STEP_MUTANT && u_original.s2));

      assert (u_original.u_pdu.words == u_mutant.u_pdu.words);
      assert (u_original.u_pdu.fetched == u_mutant.u_pdu.fetched);
      assert (u_original.u_pdu.outstanding == u_mutant.u_pdu.outstanding);
      assert (u_original.u_pdu.head_word == u_mutant.u_pdu.head_word);
      assert (u_original.u_pdu.next_word == u_mutant.u_pdu.next_word);
      assert (u_original.u_pdu.head_valid == u_mutant.u_pdu.head_valid);
      assert (u_original.u_pdu.next_valid == u_mutant.u_pdu.next_valid);
      assert (u_original.u_pdu.byte_index == u_mutant.u_pdu.byte_index);
      assert (u_original.u_crc.crc == u_mutant.u_crc.crc);
      assert (u_original.u_whitener.register_now == u_mutant.u_whitener.register_now);
      assert (u_original.u_encoder.state == u_mutant.u_encoder.state);
      assert (u_original.u_encoder.coded == u_mutant.u_encoder.coded);

      assert (u_original.u_sums.stage_valid == u_mutant.u_sums.stage_valid);
      assert (u_original.u_sums.stage_last == u_mutant.u_sums.stage_last);
      assert (u_original.u_sums.stage_sum == u_mutant.u_sums.stage_sum);
      assert (u_original.u_sums.stage_deviation == u_mutant.u_sums.stage_deviation);
      assert (u_original.u_sums.stage_weighted == u_mutant.u_sums.stage_weighted);
      assert (u_original.u_sums.state == u_mutant.u_sums.state);
      assert (u_original.u_sums.shifted == u_mutant.u_sums.shifted);
      assert (u_original.u_sums.multiplier_bits == u_mutant.u_sums.multiplier_bits);
      assert (u_original.u_sums.multiply_count == u_mutant.u_sums.multiply_count);
      assert (u_original.u_sums.finished == u_mutant.u_sums.finished);
      assert (u_original.u_sums.den_s2 == u_mutant.u_sums.den_s2);
      assert (u_original.u_sums.den_half == u_mutant.u_sums.den_half);
      assert (u_original.u_sums.den_step == u_mutant.u_sums.den_step);
      assert (u_original.u_sums.den_groups == u_mutant.u_sums.den_groups);

      assert (u_original.u_gate.u_cell.enable_latched == u_mutant.u_gate.u_cell.enable_latched);
    end
  end

  // The monitors clear one step after an asynchronous reset, so they are
  // judged only outside reset.
  always @(*) begin
    if (INVARIANTS && checking && rst_n) begin
      assert (running == (u_original.state != 2'd0 || original_done));
      assert (original_rd_start == (u_original.state == 2'd1));
      if (u_original.state == 2'd1) begin
        assert (original_rd_count == {1'b0, groups_left});
        assert (groups_left[0]);
        assert (!half);
      end
      if (READER_BOUND && !stream) begin
        assert (beats_left == '0);
      end
      if (READER_BOUND && stream && !half) begin
        assert (13'(beats_left) * 13'd2 == 13'(groups_left) + 13'd1);
      end
      if (READER_BOUND && stream && half) begin
        assert (13'(beats_left) * 13'd2 == 13'(groups_left) + 13'd2);
        assert (beat_waiting);
      end
    end
  end

endmodule
