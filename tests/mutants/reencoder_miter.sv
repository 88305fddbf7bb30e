// ==========================================================================
// reencoder_miter.sv
// Clock, inputs and monitors around the re-encoder pair
// ==========================================================================

// Each formal step is half a core clock period, so that the clock gate's
// latch and the gated flops are modelled as built. Inputs change only in
// the low half, as they do after an edge.
module reencoder_miter #(
  parameter bit READER_BOUND = 1'b1
) (
  input logic         rst_n,
  input logic         start,
  input logic [3:0]   word,
  input logic         coding_s2,
  input logic [7:0]   length,
  input logic [23:0]  crc_init,
  input logic         whiten,
  input logic [5:0]   channel,
  input logic         pdu_valid,
  input logic [31:0]  pdu_data,
  input logic         rd_valid,
  input logic [127:0] rd_data
);

  (* gclk *) logic step_clock;

  logic clk = 1'b0;

  always @(posedge step_clock) begin
    clk <= !clk;
  end

  logic        original_rd_start;
  logic [12:0] original_rd_count;
  logic        original_rd_ready;
  logic        original_done;

  // ------------------------------------------------------------------------
  // Inputs
  // ------------------------------------------------------------------------

  logic         started = 1'b0;
  logic         last_rst_n;
  logic         last_start;
  logic [3:0]   last_word;
  logic         last_coding_s2;
  logic [7:0]   last_length;
  logic [23:0]  last_crc_init;
  logic         last_whiten;
  logic [5:0]   last_channel;
  logic         last_pdu_valid;
  logic [31:0]  last_pdu_data;
  logic         last_rd_valid;
  logic [127:0] last_rd_data;

  always @(posedge step_clock) begin
    started        <= 1'b1;
    last_rst_n     <= rst_n;
    last_start     <= start;
    last_word      <= word;
    last_coding_s2 <= coding_s2;
    last_length    <= length;
    last_crc_init  <= crc_init;
    last_whiten    <= whiten;
    last_channel   <= channel;
    last_pdu_valid <= pdu_valid;
    last_pdu_data  <= pdu_data;
    last_rd_valid  <= rd_valid;
    last_rd_data   <= rd_data;
  end

  // reset first, then inputs that change only while the clock is low
  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
    if (started && clk) begin
      assume (rst_n == last_rst_n);
      assume (start == last_start);
      assume (word == last_word);
      assume (coding_s2 == last_coding_s2);
      assume (length == last_length);
      assume (crc_init == last_crc_init);
      assume (whiten == last_whiten);
      assume (channel == last_channel);
      assume (pdu_valid == last_pdu_valid);
      assume (pdu_data == last_pdu_data);
      assume (rd_valid == last_rd_valid);
      assume (rd_data == last_rd_data);
    end
  end

  // ------------------------------------------------------------------------
  // Sequencer and trace reader
  // ------------------------------------------------------------------------

  // The monitors sample in the low half, as the flops do at the next edge,
  // and the inputs are judged there: the high half only repeats them.
  logic        running;
  logic [11:0] beats_left;
  logic        beat_waiting;

  always @(posedge step_clock) begin
    if (!rst_n || !started) begin
      running      <= 1'b0;
      beats_left   <= '0;
      beat_waiting <= 1'b0;
    end else if (!clk) begin
      running      <= (running || start) && !original_done;
      beat_waiting <= rd_valid && !original_rd_ready;
      if (original_rd_start) begin
        beats_left <= 12'((original_rd_count + 13'd1) >> 1);
      end else if (rd_valid && original_rd_ready && beats_left != '0) begin
        beats_left <= beats_left - 12'd1;
      end
    end
  end

  // The sequencer raises start for one cycle as it enters REENCODE, and
  // leaves that state only on done (port_context.sv), so no start comes
  // while the re-encoder runs.
  always @(*) begin
    if (started && !clk && start) begin
      assume (!running);
    end
  end

  // The trace reader holds a beat until rd_ready takes it (trace_reader.sv).
  // From start to done the only beats are those of the re-encoder's own
  // stream: the decoder cancels its stream as it enters its flush, before
  // its done, and the sequencer starts the re-encoder two cycles after that
  // done (decoder_control.sv, port_context.sv). A start or cancel from the
  // re-encoder itself ends any beat.
  always @(*) begin
    if (READER_BOUND && started && !clk && (start || running)) begin
      if (beat_waiting && !original_rd_start) begin
        assume (rd_valid);
      end
      if (rd_valid) begin
        assume (beats_left != '0);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Pair
  // ------------------------------------------------------------------------

  logic checking = 1'b0;

  always @(posedge step_clock) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  reencoder_pair u_pair (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .word              (word),
    .coding_s2         (coding_s2),
    .length            (length),
    .crc_init          (crc_init),
    .whiten            (whiten),
    .channel           (channel),
    .pdu_valid         (pdu_valid),
    .pdu_data          (pdu_data),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .checking          (checking),
    .running           (running),
    .beats_left        (beats_left),
    .beat_waiting      (beat_waiting),
    .original_rd_start (original_rd_start),
    .original_rd_count (original_rd_count),
    .original_rd_ready (original_rd_ready),
    .original_done     (original_done)
  );

endmodule
