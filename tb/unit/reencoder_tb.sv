// ==========================================================================
// reencoder_tb.sv
// Unit bench of the re-encoder against a bit-serial model
// ==========================================================================

`timescale 1ns/1ps

module reencoder_tb;

  localparam int PACKETS     = 400;
  localparam int TRACE_WORDS = 3072;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = ~clk;

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------

  logic               start     = 1'b0;
  logic [1:0]         q         = '0;
  logic               coding_s2 = 1'b0;
  logic [7:0]         length    = '0;
  logic [23:0]        crc_init  = '0;
  logic               whiten    = 1'b0;
  logic [5:0]         channel   = '0;
  logic               pdu_read;
  logic [6:0]         pdu_index;
  logic               pdu_valid = 1'b0;
  logic [31:0]        pdu_data  = '0;
  logic               rd_start;
  logic [11:0]        rd_word;
  logic [12:0]        rd_count;
  logic               rd_cancel;
  logic               rd_ready;
  logic               rd_valid  = 1'b0;
  logic [127:0]       rd_data   = '0;
  logic               done;
  logic signed [22:0] sum_f;
  logic signed [22:0] sum_d;
  logic signed [35:0] sum_num;
  logic [40:0]        sum_den;
  logic [15:0]        symbols;

  reencoder dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .start     (start),
    .word      ({2'b00, q}),
    .coding_s2 (coding_s2),
    .length    (length),
    .crc_init  (crc_init),
    .whiten    (whiten),
    .channel   (channel),
    .pdu_read  (pdu_read),
    .pdu_index (pdu_index),
    .pdu_valid (pdu_valid),
    .pdu_data  (pdu_data),
    .rd_start  (rd_start),
    .rd_word   (rd_word),
    .rd_count  (rd_count),
    .rd_cancel (rd_cancel),
    .rd_ready  (rd_ready),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .done      (done),
    .sum_f     (sum_f),
    .sum_d     (sum_d),
    .sum_num   (sum_num),
    .sum_den   (sum_den),
    .symbols   (symbols)
  );

  int errors       = 0;
  int packets      = 0;
  int cycle_excess = 0;
  int worst_excess = 0;

  // ------------------------------------------------------------------------
  // Packet and trace
  // ------------------------------------------------------------------------

  logic [7:0]        pdu [258];
  logic signed [7:0] trace [TRACE_WORDS * 8];

  // ------------------------------------------------------------------------
  // Record buffer side: reads answered in order after 1 to 6 cycles
  // ------------------------------------------------------------------------

  int pdu_queue [$];
  int pdu_delay;
  int pdu_reads;
  int pdu_words_expected;

  // every monitor samples on the falling edge, away from the design's edges
  always @(negedge clk) begin
    if (pdu_read) begin
      pdu_queue.push_back(int'(pdu_index));
      pdu_reads++;
      if (int'(pdu_index) >= pdu_words_expected) begin
        $display("ERROR PDU word %0d read, only %0d exist", pdu_index, pdu_words_expected);
        errors++;
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      pdu_valid = 1'b0;
      if (pdu_queue.size() != 0) begin
        int index;
        pdu_delay = $urandom_range(0, 5);
        repeat (pdu_delay) @(negedge clk);
        index     = pdu_queue.pop_front();
        pdu_data  = {pdu[4*index+3], pdu[4*index+2], pdu[4*index+1], pdu[4*index]};
        pdu_valid = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Trace store side: beats of two words with random gaps
  // ------------------------------------------------------------------------

  int stream_word;
  int stream_left;
  int stream_starts;
  int stream_expected_word;
  int stream_expected_count;

  always @(negedge clk) begin
    if (rd_start) begin
      stream_starts++;
      if (int'(rd_word) != stream_expected_word || int'(rd_count) != stream_expected_count) begin
        $display("ERROR stream from word %0d of %0d words, expected %0d of %0d",
                 rd_word, rd_count, stream_expected_word, stream_expected_count);
        errors++;
      end
    end
    if (rd_cancel) begin
      $display("ERROR stream cancelled");
      errors++;
    end
  end

  function automatic logic [63:0] trace_word(int w);
    logic [63:0] word;
    for (int j = 0; j < 8; j++) begin
      word[8*j +: 8] = trace[8*w + j];
    end
    return word;
  endfunction

  // A beat passes at the rising edge that follows a cycle with rd_valid
  // and rd_ready both high. The stream starts at the edge that takes
  // rd_start, and its first beat comes a cycle later at the earliest.
  bit beat_passing = 1'b0;
  bit beat_gaps    = 1'b1;

  initial begin
    forever begin
      @(negedge clk);
      if (beat_passing) begin
        rd_valid = 1'b0;
      end
      if (rd_start) begin
        rd_valid    = 1'b0;
        stream_word = int'(rd_word);
        stream_left = int'(rd_count);
      end else if (!rd_valid && stream_left > 0 && (!beat_gaps || $urandom_range(0, 3) != 0)) begin
        rd_data[63:0]   = trace_word(stream_word);
        rd_data[127:64] = (stream_left > 1) ? trace_word(stream_word + 1) : 64'd0;
        stream_word    += 2;
        stream_left    -= 2;
        rd_valid        = 1'b1;
      end
      beat_passing = rd_valid && rd_ready;
    end
  end

  // ------------------------------------------------------------------------
  // Reference, bit by bit from the specification
  // ------------------------------------------------------------------------

  longint expected_f;
  longint expected_d;
  longint expected_num;
  longint expected_den;
  int     expected_symbols;

  task automatic reference();
    bit     block [$];
    bit     coded [$];
    int     ideal [$];
    bit     white [7];
    bit     feedback;
    bit     x2;
    bit     x1;
    bit     x0;
    logic [23:0] crc;
    int     n2;
    int     first;

    // PDU bits and CRC
    crc = crc_init;
    for (int i = 0; i < int'(length) + 2; i++) begin
      for (int b = 0; b < 8; b++) begin
        block.push_back(pdu[i][b]);
        feedback = pdu[i][b] ^ crc[23];
        crc      = {crc[22:0], 1'b0};
        if (feedback) begin
          crc = crc ^ 24'h00065B;
        end
      end
    end
    for (int b = 23; b >= 0; b--) begin
      block.push_back(crc[b]);
    end

    // whitening of PDU and CRC
    if (whiten) begin
      white[0] = 1'b1;
      for (int i = 1; i <= 6; i++) begin
        white[i] = channel[6 - i];
      end
      for (int i = 0; i < block.size(); i++) begin
        bit out;
        out      = white[6];
        block[i] = block[i] ^ out;
        white[6] = white[5];
        white[5] = white[4];
        white[4] = white[3] ^ out;
        white[3] = white[2];
        white[2] = white[1];
        white[1] = white[0];
        white[0] = out;
      end
    end

    // TERM2, coding and mapping
    repeat (3) block.push_back(1'b0);
    x2 = 0;
    x1 = 0;
    x0 = 0;
    foreach (block[i]) begin
      coded.push_back(block[i] ^ x2 ^ x1 ^ x0);
      coded.push_back(block[i] ^ x1 ^ x0);
      x0 = x1;
      x1 = x2;
      x2 = block[i];
    end
    foreach (coded[i]) begin
      if (coding_s2) begin
        ideal.push_back(coded[i] ? 1 : -1);
      end else begin
        ideal.push_back(coded[i] ? 1 : -1);
        ideal.push_back(coded[i] ? 1 : -1);
        ideal.push_back(coded[i] ? -1 : 1);
        ideal.push_back(coded[i] ? -1 : 1);
      end
    end

    n2    = ideal.size();
    first = 8 * (int'(q) + 37);
    expected_symbols = n2;
    expected_f   = 0;
    expected_d   = 0;
    expected_num = 0;
    expected_den = 0;
    for (int k = 0; k < n2; k++) begin
      longint f;
      longint weight;
      f             = longint'(trace[first + k]);
      weight        = 2 * k - n2 + 1;
      expected_f   += f;
      expected_d   += f * ideal[k];
      expected_num += weight * f;
      expected_den += weight * weight;
    end
  endtask

  // ------------------------------------------------------------------------
  // Packets
  // ------------------------------------------------------------------------

  task automatic fill_trace(int kind);
    for (int i = 0; i < TRACE_WORDS * 8; i++) begin
      case (kind)
        0: trace[i] = 8'($urandom_range(0, 255));
        1: trace[i] = 8'sd127;
        2: trace[i] = -8'sd128;
        default: trace[i] = 8'($urandom_range(0, 40)) - 8'sd20;
      endcase
    end
  endtask

  task automatic run_packet(int l, bit s2, int kind);
    int cycles;
    length    = 8'(l);
    coding_s2 = s2;
    q         = 2'($urandom_range(0, 3));
    crc_init  = 24'($urandom());
    whiten    = 1'($urandom_range(0, 1));
    channel   = 6'($urandom_range(0, 63));
    for (int i = 0; i < 258; i++) begin
      pdu[i] = 8'($urandom_range(0, 255));
    end
    pdu[1] = 8'(l);
    fill_trace(kind);
    reference();

    pdu_words_expected    = (l + 2 + 3) / 4;
    stream_expected_word  = int'(q) + 37;
    stream_expected_count = (expected_symbols + 7) / 8;
    pdu_reads             = 0;
    stream_starts         = 0;

    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start  = 1'b0;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 20000) begin
        $display("ERROR no done for L %0d S2 %0d", l, s2);
        errors++;
        return;
      end
    end

    if (sum_f !== 23'(expected_f) || sum_d !== 23'(expected_d) || sum_num !== 36'(expected_num)
        || sum_den !== 41'(expected_den) || int'(symbols) != expected_symbols) begin
      $display("ERROR L %0d S2 %0d q %0d: F %0d/%0d D %0d/%0d NUM %0d/%0d DEN %0d/%0d N2 %0d/%0d",
               l, s2, q, sum_f, expected_f, sum_d, expected_d, sum_num, expected_num,
               sum_den, expected_den, symbols, expected_symbols);
      errors++;
    end
    if (pdu_reads != pdu_words_expected || stream_starts != 1) begin
      $display("ERROR L %0d: %0d PDU reads of %0d, %0d streams", l, pdu_reads, pdu_words_expected, stream_starts);
      errors++;
    end
    if (rd_valid) begin
      $display("ERROR L %0d: beat left in the stream", l);
      errors++;
    end
    if (!s2 && !beat_gaps) begin
      cycle_excess = cycles - stream_expected_count;
      if (cycle_excess > worst_excess) begin
        worst_excess = cycle_excess;
      end
    end

    // sums hold until the next start
    repeat ($urandom_range(1, 20)) @(negedge clk);
    if (sum_f !== 23'(expected_f) || sum_num !== 36'(expected_num) || done) begin
      $display("ERROR L %0d: sums not held", l);
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // lengths at the ends of the range, then random
    for (int s2 = 0; s2 < 2; s2++) begin
      run_packet(0, s2, 0);
      run_packet(1, s2, 0);
      run_packet(2, s2, 3);
      run_packet(3, s2, 0);
      run_packet(255, s2, 0);
      run_packet(255, s2, 1);
      run_packet(255, s2, 2);
      packets += 7;
    end
    // beats without gaps, as from an idle trace reader, for the time taken
    beat_gaps = 1'b0;
    for (int l = 0; l < 256; l += 51) begin
      run_packet(l, 1'b0, 0);
      run_packet(l, 1'b1, 0);
      packets += 2;
    end
    beat_gaps = 1'b1;

    for (int i = 0; i < PACKETS; i++) begin
      run_packet($urandom_range(0, 255), 1'($urandom_range(0, 1)), $urandom_range(0, 3));
      packets++;
    end

    $display("INFO %0d packets; at S=8 without gaps, start to done took at most %0d cycles beyond one a trace word",
             packets, worst_excess);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
