// ==========================================================================
// decoder_tb.sv
// Unit bench of the decoder against reference cases
// ==========================================================================

module decoder_tb;

  parameter int TRACEBACK_DEPTH = 32;

  localparam int TRACE_WORDS   = 3072;
  localparam int WATCHDOG      = 200000;
  localparam int OPEN_LIMIT    = 20000;
  localparam int REACTION      = 3;

  // ------------------------------------------------------------------------
  // Clock, reset and unit
  // ------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  logic         start;
  logic [1:0]   q;
  logic [10:0]  offset;
  logic [31:0]  access_address;
  logic [23:0]  crc_init;
  logic         whiten;
  logic [5:0]   channel;
  logic [7:0]   demap_scale;
  logic         burst_closed;
  logic [14:0]  stored_symbols;
  logic         rd_start;
  logic [11:0]  rd_word;
  logic [12:0]  rd_count;
  logic         rd_cancel;
  logic         rd_ready;
  logic         rd_valid;
  logic [127:0] rd_data;
  logic         done;
  logic [2:0]   outcome;
  logic         coding_s2;
  logic [7:0]   length;
  logic [31:0]  decoded_address;
  logic [23:0]  crc_received;
  logic         pdu_valid;
  logic [7:0]   pdu_byte;
  logic [7:0]   ties;

  decoder #(
    .TRACEBACK_DEPTH (TRACEBACK_DEPTH)
  ) u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .start           (start),
    .word            ({2'b00, q}),
    .offset          (offset),
    .access_address  (access_address),
    .crc_init        (crc_init),
    .whiten          (whiten),
    .channel         (channel),
    .demap_scale     (demap_scale),
    .burst_closed    (burst_closed),
    .stored_symbols  (stored_symbols),
    .rd_start        (rd_start),
    .rd_word         (rd_word),
    .rd_count        (rd_count),
    .rd_cancel       (rd_cancel),
    .rd_ready        (rd_ready),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .done            (done),
    .outcome         (outcome),
    .coding_s2       (coding_s2),
    .length          (length),
    .decoded_address (decoded_address),
    .crc_received    (crc_received),
    .pdu_valid       (pdu_valid),
`ifdef CHANGE_ORDER
    .ties            (ties),
`endif
    .pdu_byte        (pdu_byte)
  );

  // the base decoder has no tie count
`ifndef CHANGE_ORDER
  assign ties = '0;
`endif

  int cycle = 0;
  int errors = 0;
  int resets = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ------------------------------------------------------------------------
  // Trace store model
  // ------------------------------------------------------------------------

  logic [63:0] trace [TRACE_WORDS];
  int          stored;
  int          written_words;
  int          full_words;
  int          word_interval;
  int          write_timer;
  int          close_cycle;
  int          closed_at;
  logic        stream_active;
  int          stream_word;
  int          stream_left;
  int          stream_delay;
  logic        bubbles;

  function automatic logic [63:0] stored_word(int w);
    if (!burst_closed && w >= written_words) begin
      return 64'hDEAD_BEEF_DEAD_BEEF;
    end
    if (w >= (stored + 7) / 8 || w >= TRACE_WORDS) begin
      return '0;
    end
    return trace[w];
  endfunction

  function automatic logic beat_ready(int w, int left);
    if (burst_closed) begin
      return 1'b1;
    end
    if (left >= 2) begin
      return w + 1 < written_words;
    end
    return w < written_words;
  endfunction

  // the burst fills one word every word_interval cycles and closes later
  always @(posedge clk) begin
    if (!burst_closed) begin
      if (write_timer > 1) begin
        write_timer <= write_timer - 1;
      end else begin
        write_timer <= word_interval;
        if (written_words < full_words) begin
          written_words <= written_words + 1;
        end
      end
      if (cycle >= close_cycle && written_words >= full_words) begin
        burst_closed   <= 1'b1;
        stored_symbols <= 15'(stored);
        closed_at      <= cycle + 1;
      end else begin
        stored_symbols <= 15'($urandom);
      end
    end
  end

  always @(posedge clk) begin
    if (rd_start && rd_cancel) begin
      fail("rd_start and rd_cancel together");
    end
    if (rd_valid && rd_ready && !stream_active) begin
      fail("beat taken outside a stream");
    end

    if (rd_start) begin
      stream_active <= 1'b1;
      stream_word   <= int'(rd_word);
      stream_left   <= int'(rd_count);
      stream_delay  <= bubbles ? 1 + $urandom_range(3) : 3;
      rd_valid      <= 1'b0;
    end else if (rd_cancel) begin
      stream_active <= 1'b0;
      rd_valid      <= 1'b0;
    end else if (stream_active) begin
      logic presented;
      presented = rd_valid && !rd_ready;
      if (stream_delay > 0) begin
        stream_delay <= stream_delay - 1;
      end
      if (!presented) begin
        rd_valid <= 1'b0;
        if (stream_delay == 0 && stream_left > 0 && !(bubbles && $urandom_range(7) == 0)
            && beat_ready(stream_word, stream_left)) begin
          rd_valid           <= 1'b1;
          rd_data[63:0]      <= stored_word(stream_word);
          rd_data[127:64]    <= (stream_left >= 2) ? stored_word(stream_word + 1) : 64'd0;
          stream_word        <= stream_word + 2;
          stream_left        <= (stream_left >= 2) ? stream_left - 2 : 0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Output trace, compared between gated and ungated runs
  // ------------------------------------------------------------------------

  int    trace_file = 0;
  string last_line = "";

  always @(posedge clk) begin
    if (trace_file != 0) begin
      string line;
      line = $sformatf("%b%b %h %h %b%b %h %b %h %h %h %b %h %h",
                       rd_start, rd_cancel, rd_word, rd_count, rd_ready, done, outcome,
                       coding_s2, length, decoded_address, crc_received, pdu_valid,
                       pdu_byte, ties);
      if (line != last_line) begin
        $fwrite(trace_file, "%0d %s\n", cycle, line);
        last_line = line;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Checks while a candidate runs
  // ------------------------------------------------------------------------

  logic [7:0] pdu_seen [$];
  logic [7:0] expect_pdu [$];
  int         last_pdu_cycle;
  logic       busy;
  int         done_count;

  always @(posedge clk) begin
    if (pdu_valid) begin
      if (cycle - last_pdu_cycle < 4) begin
        fail("PDU bytes within three cycles");
      end
      last_pdu_cycle <= cycle;
      pdu_seen.push_back(pdu_byte);
    end
    if (done) begin
      done_count <= done_count + 1;
    end
    if (!busy && (rd_ready || rd_start)) begin
      fail("trace stream active while no candidate runs");
    end
    // a reduction over any unknown bit is unknown; the idiom also works
    // where a simulator's $isunknown of a concatenation does not
    if (rst_n && (^{rd_start, rd_word, rd_count, rd_cancel, rd_ready, done, outcome, coding_s2, length,
                    decoded_address, crc_received, pdu_valid, pdu_byte}) === 1'bx) begin
      fail("unknown output");
    end
  end

  // ------------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------------

  // reset in the middle of a candidate: the stream stops and every output
  // returns to zero
  task automatic reset_unit();
    rst_n         = 1'b0;
    stream_active = 1'b0;
    rd_valid      = 1'b0;
    repeat (3) @(negedge clk);
    if (done || rd_ready || rd_start || rd_cancel || pdu_valid || outcome != 3'd0
        || coding_s2 || length != 8'd0 || decoded_address != 32'd0 || crc_received != 24'd0) begin
      fail("outputs not cleared by the reset");
    end
    rst_n = 1'b1;
    resets++;
  endtask

  int   case_file;
  int   cases = 0;
  int   tie_counts = 0;
  int   worst_overhead = 0;
  int   worst_reaction = 0;

  task automatic run_case(input string kind);
    int          case_q;
    int          whiten_flag;
    int          channel_value;
    int          scale;
    int          offset_value;
    int          open_cycles;
    int          interval;
    int          words;
    logic [31:0] address_value;
    logic [23:0] crc_init_value;
    logic [63:0] word;
    int          expect_outcome;
    int          expect_s2;
    int          expect_length;
    logic [31:0] expect_address;
    logic [23:0] expect_crc;
    int          expect_bytes;
    int          expect_ties;
    int          value;
    int          started;
    int          finished;
    int          reset_at;
    string       tag;

    void'($fscanf(case_file, "%d %h %h %d %d %d %d %d %d %d %d",
                  case_q, address_value, crc_init_value, whiten_flag, channel_value, scale,
                  offset_value, stored, open_cycles, interval, words));
    for (int w = 0; w < TRACE_WORDS; w++) begin
      trace[w] = '0;
    end
    for (int w = 0; w < words; w++) begin
      void'($fscanf(case_file, "%h", word));
      trace[w] = word;
    end
    void'($fscanf(case_file, "%s %d %d %d %h %h %d", tag, expect_outcome, expect_s2,
                  expect_length, expect_address, expect_crc, expect_bytes));
    expect_pdu.delete();
    for (int i = 0; i < expect_bytes; i++) begin
      void'($fscanf(case_file, "%h", value));
      expect_pdu.push_back(8'(value));
    end
    void'($fscanf(case_file, "%d", expect_ties));

    // burst state for this candidate
    @(negedge clk);
    full_words = stored / 8;
    if (open_cycles == 0) begin
      burst_closed   = 1'b1;
      stored_symbols = 15'(stored);
      written_words  = full_words;
      closed_at      = cycle;
    end else begin
      word_interval  = interval;
      if (full_words * word_interval > OPEN_LIMIT) begin
        word_interval = OPEN_LIMIT / full_words + 1;
      end
      burst_closed   = 1'b0;
      written_words  = (full_words > 0) ? int'($urandom_range(full_words < 40 ? full_words : 40)) : 0;
      write_timer    = word_interval;
      close_cycle    = cycle + open_cycles;
      closed_at      = 0;
    end

    bubbles        = 1'($urandom_range(1));
    access_address = address_value;
    crc_init       = crc_init_value;
    whiten         = whiten_flag[0];
    channel        = 6'(channel_value);
    demap_scale    = 8'(scale);
    pdu_seen.delete();
    last_pdu_cycle = -100;
    done_count     = 0;

    // start strobe, driven between edges
    @(negedge clk);
    start  = 1'b1;
    q      = 2'(case_q);
    offset = 11'(offset_value);
    busy   = 1'b1;
    started = cycle;
    @(negedge clk);
    start  = 1'b0;
    q      = 2'($urandom);
    offset = 11'($urandom);

    // some candidates see a reset on the way and are started again
    reset_at = (cases % 13 == 5) ? cycle + 3 + int'($urandom_range(400)) : -1;

    while (!done) begin
      @(negedge clk);
      if (cycle == reset_at) begin
        reset_unit();
        @(negedge clk);
        start  = 1'b1;
        q      = 2'(case_q);
        offset = 11'(offset_value);
        started = cycle;
        pdu_seen.delete();
        @(negedge clk);
        start  = 1'b0;
      end
      if (cycle - started > WATCHDOG) begin
        fail($sformatf("case %0d (%s): no done", cases, kind));
        $finish;
      end
    end
    finished = cycle;

    if (int'(outcome) != expect_outcome) begin
      fail($sformatf("case %0d (%s): outcome %0d, expected %0d", cases, kind, outcome, expect_outcome));
    end
    if (int'(coding_s2) != expect_s2) begin
      fail($sformatf("case %0d (%s): coding %0d, expected %0d", cases, kind, coding_s2, expect_s2));
    end
    if (int'(length) != expect_length) begin
      fail($sformatf("case %0d (%s): length %0d, expected %0d", cases, kind, length, expect_length));
    end
    if (decoded_address != expect_address) begin
      fail($sformatf("case %0d (%s): address %h, expected %h", cases, kind, decoded_address, expect_address));
    end
    if (crc_received != expect_crc) begin
      fail($sformatf("case %0d (%s): crc %h, expected %h", cases, kind, crc_received, expect_crc));
    end

    // ties at state 0 of both blocks, for the outcomes pass and crc
`ifdef CHANGE_ORDER
    if (expect_ties >= 0) begin
      tie_counts++;
      if (int'(ties) != expect_ties) begin
        fail($sformatf("case %0d (%s): %0d ties at state 0, expected %0d (L = %0d, S=%0d)", cases, kind,
                       ties, expect_ties, expect_length, expect_s2 ? 2 : 8));
      end
    end
`endif

    // outputs hold, and no strobe follows, until the next start
    for (int i = 0; i < 2 + $urandom_range(30); i++) begin
      @(negedge clk);
      if (done || pdu_valid) begin
        fail($sformatf("case %0d (%s): strobe after done", cases, kind));
      end
      if (int'(outcome) != expect_outcome || decoded_address != expect_address
          || int'(length) != expect_length || crc_received != expect_crc) begin
        fail($sformatf("case %0d (%s): result not held", cases, kind));
      end
    end
    busy = 1'b0;

    if (done_count != 1) begin
      fail($sformatf("case %0d (%s): %0d done strobes", cases, kind, done_count));
    end

    // every PDU byte of a decoded block 2, a prefix of them when it stops early
    if (expect_outcome == 0 || expect_outcome == 4) begin
      if (pdu_seen.size() != expect_pdu.size()) begin
        fail($sformatf("case %0d (%s): %0d PDU bytes, expected %0d", cases, kind,
                       pdu_seen.size(), expect_pdu.size()));
      end
    end
    if (pdu_seen.size() > expect_pdu.size()) begin
      fail($sformatf("case %0d (%s): too many PDU bytes", cases, kind));
    end else begin
      for (int i = 0; i < pdu_seen.size(); i++) begin
        if (pdu_seen[i] != expect_pdu[i]) begin
          fail($sformatf("case %0d (%s): PDU byte %0d is %h, expected %h", cases, kind, i,
                         pdu_seen[i], expect_pdu[i]));
        end
      end
    end

    // short and truncated are judged without waiting once the close allows
    if (expect_outcome == 5) begin
      if (finished - (closed_at > started ? closed_at : started) > REACTION) begin
        fail($sformatf("case %0d (%s): short judged %0d cycles after the close", cases, kind,
                       finished - closed_at));
      end
      if (finished - (closed_at > started ? closed_at : started) > worst_reaction) begin
        worst_reaction = finished - (closed_at > started ? closed_at : started);
      end
    end

    // decode time of a stored S=8 packet, less its bit pairs
    if (open_cycles == 0 && !bubbles && expect_outcome == 0 && expect_s2 == 0) begin
      if (finished - started - (4 * expect_length + 41) > worst_overhead) begin
        worst_overhead = finished - started - (4 * expect_length + 41);
      end
    end

    cases++;
  endtask

  // the truncation is judged in the cycle after both the length and the close are known
  int truncation_known = 0;

  always @(posedge clk) begin
    if (busy && done_count == 0 && !done && u_dut.u_control.end_known && burst_closed
        && u_dut.u_control.end_symbol > stored_symbols) begin
      truncation_known <= truncation_known + 1;
      if (truncation_known > REACTION) begin
        fail("truncation not judged at once");
      end
    end else begin
      truncation_known <= 0;
    end
  end

  initial begin
    string case_path;
    string trace_path;
    string kind;

    rst_n          = 1'b1;
    start          = 1'b0;
    q              = '0;
    offset         = '0;
    access_address = '0;
    crc_init       = '0;
    whiten         = 1'b0;
    channel        = '0;
    demap_scale    = '0;
    burst_closed   = 1'b1;
    stored_symbols = '0;
    rd_valid       = 1'b0;
    rd_data        = '0;
    stream_active  = 1'b0;
    busy           = 1'b0;

    if (!$value$plusargs("cases=%s", case_path)) begin
      $display("BENCH FAIL: no +cases");
      $finish;
    end
    if ($value$plusargs("trace=%s", trace_path)) begin
      trace_file = $fopen(trace_path, "w");
    end
    case_file = $fopen(case_path, "r");
    if (case_file == 0) begin
      $display("BENCH FAIL: cannot open %s", case_path);
      $finish;
    end

    #1 rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    while ($fscanf(case_file, "%s", kind) == 1 && kind == "case") begin
      void'($fscanf(case_file, "%s", kind));
      run_case(kind);
      repeat ($urandom_range(20)) @(negedge clk);
    end

    if (trace_file != 0) begin
      $fclose(trace_file);
    end
    $display("cases %0d, resets %0d, worst S=8 overhead %0d cycles, worst short reaction %0d cycles",
             cases, resets, worst_overhead, worst_reaction);
`ifdef CHANGE_ORDER
    $display("tie counts compared %0d", tie_counts);
    if (tie_counts == 0) begin
      fail("no tie count compared");
    end
`endif
    if (errors == 0 && cases > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
