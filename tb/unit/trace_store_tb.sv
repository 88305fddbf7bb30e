// ==========================================================================
// trace_store_tb.sv
// Self-checking unit testbench of the trace store
// ==========================================================================

`timescale 1ns/1ps

module trace_store_tb;

  localparam int SYMBOLS   = 24576;
  localparam int WORDS     = 3072;
  localparam int LATENCY   = 5;
  localparam int WAIT_MAX  = 2;

  // ------------------------------------------------------------------------
  // Clock, reset and design
  // ------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         cap_open = 1'b0;
  logic         cap_sym_valid = 1'b0;
  logic [7:0]   cap_sym = '0;
  logic         cap_close = 1'b0;
  logic [1:0]   cap_close_code = '0;
  logic         trace_full;
  logic         burst_closed;
  logic [1:0]   close_code;
  logic [14:0]  stored_symbols;
  logic         rd_start = 1'b0;
  logic [11:0]  rd_word = '0;
  logic [12:0]  rd_count = '0;
  logic         rd_cancel = 1'b0;
  logic         rd_ready = 1'b0;
  logic         rd_valid;
  logic [127:0] rd_data;

  always #4.255 clk = ~clk;

  trace_store u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cap_open       (cap_open),
    .cap_sym_valid  (cap_sym_valid),
    .cap_sym        (cap_sym),
    .cap_close      (cap_close),
    .cap_close_code (cap_close_code),
    .trace_full     (trace_full),
    .burst_closed   (burst_closed),
    .close_code     (close_code),
    .stored_symbols (stored_symbols),
    .rd_start       (rd_start),
    .rd_word        (rd_word),
    .rd_count       (rd_count),
    .rd_cancel      (rd_cancel),
    .rd_ready       (rd_ready),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data)
  );

  // ------------------------------------------------------------------------
  // Reference state
  // ------------------------------------------------------------------------

  int          edge_count;
  int          errors;
  logic [7:0]  symbol_ref [SYMBOLS];
  int          taken;
  bit          open_ref;
  bit          close_taken;
  int          stored_ref;
  logic [1:0]  close_code_ref;
  int          writes_done;
  int          packed_edge [WORDS+1];
  bit          full_ref;

  // read stream under check
  bit          stream_active;
  int          stream_word;
  int          stream_count;
  int          stream_beat;
  int          stream_start_edge;
  int          stream_first_valid;
  int          last_pass_edge;
  bit          stream_gap;

  // figures
  int          max_write_wait;
  int          delayed_writes;
  int          bank_reads;
  int          beats_passed;
  int          max_latency;
  int          min_latency;

  // ready pattern: 0 always, 1 every fourth cycle, 2 every second, 3 random
  int          ready_mode;
  int          ready_phase;

  function automatic int words_stored();
    return (stored_ref + 7) / 8;
  endfunction

  function automatic bit closed_ref();
    return close_taken && (writes_done == words_stored());
  endfunction

  function automatic logic [63:0] reference_word(int w);
    logic [63:0] value;
    value = '0;
    for (int j = 0; j < 8; j++) begin
      value[8*j +: 8] = symbol_ref[8*w + j];
    end
    return value;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR edge %0d: %s", edge_count, text);
    end
  endfunction

  task automatic clear_reference();
    for (int k = 0; k < SYMBOLS; k++) begin
      symbol_ref[k] = '0;
    end
    taken       = 0;
    writes_done = 0;
    stored_ref  = 0;
    full_ref    = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // Monitor at every edge
  // ------------------------------------------------------------------------

  // expected word of a passed beat, checking that it may be passed at all
  function automatic logic [63:0] expected_word(int w);
    if (closed_ref()) begin
      return (w < words_stored()) ? reference_word(w) : 64'd0;
    end
    if (w >= writes_done) begin
      fail($sformatf("word %0d passed before it was written", w));
    end
    return reference_word(w);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_reference();
      open_ref       = 1'b0;
      close_taken    = 1'b1;
      close_code_ref = '0;
      stream_active  = 1'b0;
    end else begin
      edge_count++;

      // bank accesses
      for (int b = 0; b < 6; b++) begin
        if (u_dut.bank_select[b]) begin
          int w;
          w = 6 * int'(u_dut.bank_address[b]) + b;
          if (u_dut.bank_write[b]) begin
            if (w != writes_done) begin
              fail($sformatf("bank write of word %0d, expected word %0d", w, writes_done));
            end else if (u_dut.write_data !== reference_word(w)) begin
              fail($sformatf("word %0d written as %h, expected %h", w, u_dut.write_data, reference_word(w)));
            end
            if (edge_count - packed_edge[w] > WAIT_MAX) begin
              fail($sformatf("word %0d written %0d cycles after packing", w, edge_count - packed_edge[w]));
            end
            if (edge_count - packed_edge[w] > max_write_wait) begin
              max_write_wait = edge_count - packed_edge[w];
            end
            if (edge_count - packed_edge[w] > 1) begin
              delayed_writes++;
            end
            writes_done++;
          end else begin
            bank_reads++;
            if (w >= writes_done) begin
              fail($sformatf("bank %0d read of word %0d, %0d words written", b, w, writes_done));
            end
          end
        end
      end

      // a stream runs free while its consumer is always ready
      if (!rd_ready) begin
        stream_gap = 1'b1;
      end

      // beat passed to the consumer
      if (rd_valid && rd_ready) begin
        beats_passed++;
        if (!stream_active || stream_beat >= (stream_count + 1) / 2) begin
          fail("beat passed outside a stream");
        end else begin
          logic [63:0] low;
          logic [63:0] high;
          low  = expected_word(stream_word + 2 * stream_beat);
          high = (2 * stream_beat + 1 < stream_count) ? expected_word(stream_word + 2 * stream_beat + 1) : 64'd0;
          if (rd_data !== {high, low}) begin
            fail($sformatf("beat %0d of stream at word %0d: %h, expected %h", stream_beat, stream_word, rd_data, {high, low}));
          end
          if (!stream_gap && stream_beat > 0 && edge_count != last_pass_edge + 1) begin
            fail($sformatf("beat %0d of a free-running stream came %0d cycles after the last", stream_beat, edge_count - last_pass_edge));
          end
          stream_beat++;
          last_pass_edge = edge_count;
        end
      end

      // stream requests
      if (rd_start) begin
        stream_active      = (rd_count != 0);
        stream_word        = rd_word;
        stream_count       = rd_count;
        stream_beat        = 0;
        stream_start_edge  = edge_count;
        stream_first_valid = 0;
        stream_gap         = !(ready_mode == 0 && closed_ref());
      end else if (rd_cancel) begin
        stream_active = 1'b0;
      end

      // capture
      if (cap_open) begin
        clear_reference();
        open_ref    = 1'b1;
        close_taken = 1'b0;
      end else begin
        if (cap_sym_valid && open_ref && !full_ref) begin
          symbol_ref[taken] = cap_sym;
          taken++;
          stored_ref = taken;
          if (taken % 8 == 0) begin
            packed_edge[taken / 8 - 1] = edge_count;
          end
          full_ref = (taken == SYMBOLS);
        end
        if (cap_close && open_ref) begin
          open_ref       = 1'b0;
          close_taken    = 1'b1;
          close_code_ref = cap_close_code;
          if (taken % 8 != 0) begin
            packed_edge[taken / 8] = edge_count;
          end
        end
      end
    end
  end

  // outputs after each edge
  always @(negedge clk) begin
    if (rst_n) begin
      if (burst_closed !== closed_ref()) begin
        fail($sformatf("burst_closed %b, expected %b", burst_closed, closed_ref()));
      end
      if (trace_full !== full_ref) begin
        fail($sformatf("trace_full %b, expected %b", trace_full, full_ref));
      end
      if (stored_symbols !== 15'(stored_ref)) begin
        fail($sformatf("stored_symbols %0d, expected %0d", stored_symbols, stored_ref));
      end
      if (closed_ref() && close_code !== close_code_ref) begin
        fail($sformatf("close_code %0d, expected %0d", close_code, close_code_ref));
      end
      if (rd_valid === 1'bx || burst_closed === 1'bx || trace_full === 1'bx) begin
        fail("unknown control output");
      end
      if (stream_active && rd_valid && stream_first_valid == 0) begin
        int latency;
        stream_first_valid = edge_count;
        latency = edge_count - stream_start_edge;
        if (!stream_gap) begin
          max_latency = (latency > max_latency) ? latency : max_latency;
          min_latency = (latency < min_latency) ? latency : min_latency;
          if (latency != LATENCY) begin
            fail($sformatf("first beat %0d cycles after rd_start", latency));
          end
        end
      end
    end
  end

  // hold rule of a refused beat
  logic [127:0] held_data;
  logic         held;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      if (held && (!rd_valid || rd_data !== held_data)) begin
        fail("refused beat changed");
      end
      held      <= rd_valid && !rd_ready && !rd_start && !rd_cancel;
      held_data <= rd_data;
    end
  end

  // ------------------------------------------------------------------------
  // Consumer
  // ------------------------------------------------------------------------

  always @(negedge clk) begin
    ready_phase++;
    case (ready_mode)
      0:       rd_ready <= 1'b1;
      1:       rd_ready <= (ready_phase % 4 == 0);
      2:       rd_ready <= (ready_phase % 2 == 0);
      default: rd_ready <= $urandom_range(1, 0);
    endcase
  end

  // ------------------------------------------------------------------------
  // Drivers
  // ------------------------------------------------------------------------

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic open_burst();
    @(negedge clk);
    cap_open <= 1'b1;
    @(negedge clk);
    cap_open <= 1'b0;
  endtask

  // symbols at a spacing from spacing_low to spacing_high cycles; the close
  // comes close_delay cycles after the last symbol (0: with it)
  task automatic send_burst(int symbols, int spacing_low, int spacing_high, int close_delay, logic [1:0] code);
    for (int k = 0; k < symbols; k++) begin
      cycles($urandom_range(spacing_high, spacing_low) - 2);
      @(negedge clk);
      cap_sym_valid <= 1'b1;
      cap_sym       <= $urandom;
      if (k == symbols - 1 && close_delay == 0) begin
        cap_close      <= 1'b1;
        cap_close_code <= code;
      end
      @(negedge clk);
      cap_sym_valid <= 1'b0;
      cap_close     <= 1'b0;
    end
    if (close_delay > 0 || symbols == 0) begin
      cycles(close_delay);
      close_burst(code);
    end
  endtask

  task automatic close_burst(logic [1:0] code);
    @(negedge clk);
    cap_close      <= 1'b1;
    cap_close_code <= code;
    @(negedge clk);
    cap_close <= 1'b0;
  endtask

  task automatic start_stream(int word, int count);
    @(negedge clk);
    rd_start <= 1'b1;
    rd_word  <= word;
    rd_count <= count;
    @(negedge clk);
    rd_start <= 1'b0;
  endtask

  task automatic cancel_stream();
    @(negedge clk);
    rd_cancel <= 1'b1;
    @(negedge clk);
    rd_cancel <= 1'b0;
  endtask

  task automatic finish_stream(int limit);
    int waited;
    waited = 0;
    while (stream_active && stream_beat < (stream_count + 1) / 2 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("stream at word %0d stalled at beat %0d of %0d", stream_word, stream_beat, (stream_count + 1) / 2));
    end
  endtask

  task automatic wait_closed();
    int waited;
    waited = 0;
    while (!burst_closed && waited < 20) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic read_stream(int word, int count, int mode);
    ready_mode = mode;
    start_stream(word, count);
    finish_stream(40 * count + 400);
  endtask

  // ------------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------------

  task automatic check_empty_store();
    $display("run: empty store after reset");
    read_stream(0, 64, 0);
    read_stream(4000, 9, 0);
  endtask

  task automatic check_open_burst_reads(int symbols, int close_delay, int mode);
    $display("run: %0d symbols, reader following the writer, ready mode %0d", symbols, mode);
    open_burst();
    fork
      send_burst(symbols, 7, 7, close_delay, 2'd0);
      begin
        ready_mode = mode;
        start_stream(1, symbols / 8 + 7);
        finish_stream(16 * symbols + 400);
      end
    join
    wait_closed();
    for (int mode_after = 0; mode_after < 4; mode_after++) begin
      read_stream($urandom_range(3, 0), symbols / 8 + 4, mode_after);
    end
  endtask

  task automatic check_close_forms();
    $display("run: close with and after the last symbol, empty burst, stray close");
    for (int form = 0; form < 8; form++) begin
      int symbols;
      symbols = 8 * $urandom_range(30, 1) + form;
      open_burst();
      send_burst(symbols, 7, 9, form % 3, 2'(form % 3));
      wait_closed();
      read_stream(0, (symbols + 7) / 8 + 3, 0);
      read_stream((symbols + 7) / 8 - 1, 3, 0);
    end
    open_burst();
    cycles(20);
    close_burst(2'd2);
    wait_closed();
    read_stream(0, 5, 0);
    close_burst(2'd1);
    cycles(3);
  endtask

  task automatic check_restarts();
    $display("run: rd_start and rd_cancel mid-stream");
    open_burst();
    send_burst(3000, 7, 7, 1, 2'd0);
    wait_closed();
    for (int i = 0; i < 60; i++) begin
      ready_mode = $urandom_range(3, 0);
      start_stream($urandom_range(380, 0), $urandom_range(40, 1));
      cycles($urandom_range(12, 0));
      if ($urandom_range(1, 0)) begin
        cancel_stream();
      end
    end
    read_stream(0, 375, 0);
  endtask

  // streams over written words while the writer runs, so that writes meet reads
  task automatic check_collisions();
    bit writing;
    $display("run: writes meeting reads");
    open_burst();
    writing = 1'b1;
    fork
      begin
        send_burst(8000, 7, 8, 1, 2'd2);
        writing = 1'b0;
      end
      begin
        cycles(14000);
        while (writing) begin
          read_stream($urandom_range(writes_done - 200, 0), $urandom_range(200, 2), $urandom_range(1, 0) * 3);
        end
      end
    join
    wait_closed();
  endtask

  task automatic check_full_store();
    $display("run: full store");
    open_burst();
    fork
      send_burst(SYMBOLS, 7, 7, 2, 2'd1);
      begin
        ready_mode = 0;
        start_stream(3, WORDS + 100);
        finish_stream(8 * SYMBOLS + 400);
      end
    join
    wait_closed();
    read_stream(0, WORDS, 0);
    read_stream(WORDS - 5, 40, 3);
  endtask

  task automatic check_reset();
    $display("run: reset mid-traffic");
    open_burst();
    fork
      send_burst(600, 7, 7, 1, 2'd0);
      begin
        ready_mode = 3;
        start_stream(0, 90);
      end
    join_none
    cycles(2000);
    #2.1;
    rst_n = 1'b0;
    #30;
    disable fork;
    cap_open      <= 1'b0;
    cap_sym_valid <= 1'b0;
    cap_close     <= 1'b0;
    rd_start      <= 1'b0;
    rd_cancel     <= 1'b0;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    if (rd_valid !== 1'b0 || burst_closed !== 1'b1 || stored_symbols !== '0 || trace_full !== 1'b0) begin
      fail("state after reset");
    end
    read_stream(0, 12, 0);
    open_burst();
    send_burst(500, 7, 8, 1, 2'd2);
    wait_closed();
    read_stream(0, 63, 0);
  endtask

  task automatic check_gating();
    int reader_edges;
    $display("run: reader clock stops when idle");
    cycles(4);
    reader_edges = 0;
    fork
      begin
        forever begin
          @(posedge u_dut.reader_clk);
          reader_edges++;
        end
      end
      cycles(100);
    join_any
    disable fork;
    if (reader_edges != 0) begin
      fail($sformatf("idle reader clocked %0d times", reader_edges));
    end
  endtask

  task automatic check_random(int bursts);
    $display("run: %0d random bursts", bursts);
    for (int i = 0; i < bursts; i++) begin
      int symbols;
      symbols = $urandom_range(2400, 0);
      open_burst();
      fork
        send_burst(symbols, 7, 12, $urandom_range(3, 0), 2'($urandom_range(2, 0)));
        begin
          ready_mode = $urandom_range(3, 0);
          start_stream($urandom_range(3, 0), $urandom_range(symbols / 8 + 8, 1));
          finish_stream(20 * symbols + 400);
        end
      join
      wait_closed();
      read_stream($urandom_range(symbols / 8 + 2, 0), $urandom_range(80, 1), $urandom_range(3, 0));
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    min_latency = 1000;
    ready_mode  = 0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    check_empty_store();
    check_open_burst_reads(1000, 1, 0);
    check_open_burst_reads(2003, 0, 1);
    check_open_burst_reads(1501, 3, 3);
    check_close_forms();
    check_restarts();
    check_collisions();
    check_full_store();
    check_reset();
    check_gating();
    check_random(12);

    $display("FIGURE first_beat_cycles %0d to %0d", min_latency, max_latency);
    $display("FIGURE max_write_wait_cycles %0d", max_write_wait);
    $display("FIGURE delayed_writes %0d", delayed_writes);
    $display("FIGURE bank_reads %0d", bank_reads);
    $display("FIGURE beats_passed %0d", beats_passed);
    if (errors == 0 && beats_passed > 0 && delayed_writes > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
