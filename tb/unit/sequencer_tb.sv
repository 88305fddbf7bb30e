// ==========================================================================
// sequencer_tb.sv
// Unit bench of the sequencer with record buffers and host bridge
// ==========================================================================

`timescale 1ns/1ps

module sequencer_tb;

  localparam int PACKETS_PER_PORT = 120;
  localparam int WATCHDOG_CYCLES  = 4000000;

  // ------------------------------------------------------------------------
  // Clocks and reset network, as in the top level
  // ------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic host_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;

  always #4.255 core_clk = ~core_clk;

  initial begin
    #1.303;
    forever #5.0 host_clk = ~host_clk;
  end

  logic core_rst_sync_n;
  logic host_rst_sync_n;
  logic host_core_rst_n;
  logic core_host_rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_sync_n)
  );

  reset_sync u_host_reset (
    .clk       (host_clk),
    .arst_n    (host_rst_n),
    .test_mode (1'b0),
    .rst_n     (host_rst_sync_n)
  );

  sync_bit u_core_reset_to_host (
    .clk   (host_clk),
    .rst_n (1'b1),
    .d     (core_rst_sync_n),
    .q     (host_core_rst_n)
  );

  sync_bit u_host_reset_to_core (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (host_rst_sync_n),
    .q     (core_host_rst_n)
  );

  // ------------------------------------------------------------------------
  // Design, record buffers and host bridge
  // ------------------------------------------------------------------------

  logic [1:0][3:0]       freq_shift;
  logic [1:0]            port_idle;
  logic [1:0]            port_busy;
  logic [1:0]            sync_accepted = '0;
  logic [1:0]            overrun       = '0;
  logic [1:0]            cand_valid    = '0;
  logic [1:0][2:0]       cand_count;
  logic [1:0][3:0][1:0]  cand_rank_q;
  logic [1:0][3:0][9:0]  cand_metric;
  logic [1:0][3:0][10:0] cand_offset;
  logic [1:0][23:0]      burst_power;
  logic [1:0][31:0]      sync_index;
  logic [1:0]            burst_closed  = '1;
  logic [1:0][1:0]       close_code;
  logic [1:0][14:0]      stored_symbols;
  logic [1:0]            dec_start;
  logic [1:0][1:0]       dec_q;
  logic [1:0][10:0]      dec_offset;
  logic [1:0]            dec_done      = '0;
  logic [1:0][2:0]       dec_outcome;
  logic [1:0]            dec_coding_s2;
  logic [1:0][7:0]       dec_length;
  logic [1:0][31:0]      dec_access_address;
  logic [1:0][23:0]      dec_crc_received;
  logic [1:0]            pdu_valid     = '0;
  logic [1:0][7:0]       pdu_byte;
  logic [1:0]            re_start;
  logic [1:0][1:0]       re_q;
  logic [1:0]            re_coding_s2;
  logic [1:0][7:0]       re_length;
  logic [1:0]            re_pdu_read   = '0;
  logic [1:0][6:0]       re_pdu_index;
  logic [1:0]            re_pdu_valid;
  logic [1:0][31:0]      re_pdu_data;
  logic [1:0]            re_done       = '0;
  logic [1:0][22:0]      re_sum_f;
  logic [1:0][22:0]      re_sum_d;
  logic [1:0][35:0]      re_sum_num;
  logic [1:0][40:0]      re_sum_den;
  logic [1:0][15:0]      re_symbols;
  logic [1:0]            rec_a_men;
  logic [1:0]            rec_a_wen;
  logic [1:0]            rec_a_ren;
  logic [1:0][7:0]       rec_a_addr;
  logic [1:0][31:0]      rec_a_din;
  logic [1:0][31:0]      rec_a_dout;
  logic [1:0]            rec_b_men;
  logic [1:0][7:0]       rec_b_addr;
  logic [1:0][31:0]      rec_b_dout;
  logic [1:0]            handover_toggle;
  logic [1:0]            handover_slot;
  logic [1:0]            release_toggle;
  logic [1:0]            release_slot;
  logic [1:0]            record_done;
  logic [1:0]            record_crc_ok;
  logic [1:0][15:0]      records_gray;
  logic [1:0][15:0]      overruns_gray;

  sequencer dut (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .host_rst_n         (core_host_rst_n),
    .scan_en            (1'b0),
    .freq_shift         (freq_shift),
    .port_idle          (port_idle),
    .port_busy          (port_busy),
    .sync_accepted      (sync_accepted),
    .overrun            (overrun),
    .cand_valid         (cand_valid),
    .cand_count         (cand_count),
    .cand_base          ('0),
    .cand_rank_q        (cand_rank_q),
    .cand_metric        (cand_metric),
    .cand_offset        (cand_offset),
    .burst_power        (burst_power),
    .sync_index         (sync_index),
    .burst_closed       (burst_closed),
    .close_code         (close_code),
    .stored_symbols     (stored_symbols),
    .dec_start          (dec_start),
    .dec_q              (dec_q),
    .dec_offset         (dec_offset),
    .dec_done           (dec_done),
    .dec_outcome        (dec_outcome),
    .dec_coding_s2      (dec_coding_s2),
    .dec_length         (dec_length),
    .dec_access_address (dec_access_address),
    .dec_crc_received   (dec_crc_received),
    .pdu_valid          (pdu_valid),
    .pdu_byte           (pdu_byte),
    .re_start           (re_start),
    .re_q               (re_q),
    .re_coding_s2       (re_coding_s2),
    .re_length          (re_length),
    .re_pdu_read        (re_pdu_read),
    .re_pdu_index       (re_pdu_index),
    .re_pdu_valid       (re_pdu_valid),
    .re_pdu_data        (re_pdu_data),
    .re_done            (re_done),
    .re_sum_f           (re_sum_f),
    .re_sum_d           (re_sum_d),
    .re_sum_num         (re_sum_num),
    .re_sum_den         (re_sum_den),
    .re_symbols         (re_symbols),
    .rec_men            (rec_a_men),
    .rec_wen            (rec_a_wen),
    .rec_ren            (rec_a_ren),
    .rec_addr           (rec_a_addr),
    .rec_din            (rec_a_din),
    .rec_dout           (rec_a_dout),
    .handover_toggle    (handover_toggle),
    .handover_slot      (handover_slot),
    .release_toggle     (release_toggle),
    .release_slot       (release_slot),
    .record_done        (record_done),
    .record_crc_ok      (record_crc_ok),
    .records_gray       (records_gray),
    .overruns_gray      (overruns_gray)
  );

  for (genvar p = 0; p < 2; p++) begin : g_buffer
    record_buffer u_record (
      .a_clk  (core_clk),
      .a_men  (rec_a_men[p]),
      .a_wen  (rec_a_wen[p]),
      .a_ren  (rec_a_ren[p]),
      .a_addr (rec_a_addr[p]),
      .a_din  (rec_a_din[p]),
      .a_dout (rec_a_dout[p]),
      .b_clk  (host_clk),
      .b_men  (rec_b_men[p]),
      .b_addr (rec_b_addr[p]),
      .b_dout (rec_b_dout[p])
    );
  end

  logic        host_rd_en      = 1'b0;
  logic [8:0]  host_rd_addr    = '0;
  logic [1:0]  host_rd_release = '0;
  logic [31:0] host_rd_data;
  logic        host_rd_valid;
  logic [1:0]  host_rd_ready;
  logic [1:0]  host_rd_slot;

  host_bridge u_host (
    .clk             (host_clk),
    .rst_n           (host_rst_sync_n),
    .core_rst_n      (host_core_rst_n),
    .rd_en           (host_rd_en),
    .rd_addr         (host_rd_addr),
    .rd_release      (host_rd_release),
    .rd_data         (host_rd_data),
    .rd_valid        (host_rd_valid),
    .rd_ready        (host_rd_ready),
    .rd_slot         (host_rd_slot),
    .rec_men         (rec_b_men),
    .rec_addr        (rec_b_addr),
    .rec_dout        (rec_b_dout),
    .handover_toggle (handover_toggle),
    .handover_slot   (handover_slot),
    .release_toggle  (release_toggle),
    .release_slot    (release_slot)
  );

  int errors = 0;

  // ------------------------------------------------------------------------
  // Packet scripts
  // ------------------------------------------------------------------------

  // one packet of each port: candidates, decoder answers, burst and sums
  int                 script_count   [2];
  int                 script_tried   [2];
  logic [2:0]         script_outcome [2][4];
  logic               script_s2      [2][4];
  logic [7:0]         script_length  [2][4];
  logic [31:0]        script_address [2][4];
  logic [23:0]        script_crc     [2][4];
  int                 script_bytes   [2][4];
  logic [7:0]         script_pdu     [2][4][258];
  int                 script_close   [2];
  int                 script_report  [2];
  logic signed [22:0] script_f       [2];
  logic signed [22:0] script_d       [2];
  logic signed [35:0] script_num     [2];
  logic [40:0]        script_den     [2];
  logic [15:0]        script_n2      [2];

  function automatic logic [31:0] sign_extend_23(logic [22:0] value);
    return {{9{value[22]}}, value};
  endfunction

  task automatic make_script(int p);
    int l;
    int n2;
    int pass_rank;
    int order [4];
    script_count[p] = ($urandom_range(0, 9) == 0) ? 0 : $urandom_range(1, 4);
    for (int q = 0; q < 4; q++) begin
      cand_metric[p][q] = ($urandom_range(0, 3) == 0) ? 10'd600 : 10'($urandom());
      cand_offset[p][q] = 11'($urandom());
    end

    // The candidates are q = 0 up to the count, ranked by metric, highest
    // first, equal metrics by q. The missing q values follow in increasing
    // order.
    for (int r = 0; r < 4; r++) begin
      order[r] = r;
    end
    for (int i = 1; i < script_count[p]; i++) begin
      for (int j = i; j > 0 && cand_metric[p][order[j]] > cand_metric[p][order[j - 1]]; j--) begin
        int swap;
        swap         = order[j];
        order[j]     = order[j - 1];
        order[j - 1] = swap;
      end
    end
    for (int r = 0; r < 4; r++) begin
      cand_rank_q[p][r] = 2'(order[r]);
    end
    burst_power[p]    = ($urandom_range(0, 15) == 0) ? 24'd0 : 24'($urandom_range(1, 24'hFFFFFF));
    sync_index[p]     = $urandom();
    close_code[p]     = 2'($urandom_range(0, 2));
    stored_symbols[p] = 15'($urandom());
    script_close[p]   = $urandom_range(20, 3000);

    // outcomes by rank: failures up to a pass, or failures to the end
    pass_rank = ($urandom_range(0, 3) == 0) ? 4 : $urandom_range(0, 3);
    script_tried[p] = 0;
    for (int r = 0; r < script_count[p]; r++) begin
      script_tried[p]++;
      l = ($urandom_range(0, 7) == 0) ? $urandom_range(200, 255) : $urandom_range(0, 40);
      script_length[p][r]  = 8'(l);
      script_s2[p][r]      = 1'($urandom());
      script_address[p][r] = $urandom();
      script_crc[p][r]     = 24'($urandom());
      script_outcome[p][r] = (r == pass_rank) ? 3'd0 : 3'($urandom_range(1, 5));
      case (script_outcome[p][r])
        3'd0, 3'd4: script_bytes[p][r] = l + 2;
        3'd3:       script_bytes[p][r] = $urandom_range(0, l + 2);
        default:    script_bytes[p][r] = 0;
      endcase
      for (int i = 0; i < 258; i++) begin
        script_pdu[p][r][i] = 8'($urandom());
      end
      script_pdu[p][r][1] = 8'(l);
      if (r == pass_rank) begin
        break;
      end
    end
    script_report[p] = script_tried[p] - 1;

    // sums as the re-encoder would give them for the passing candidate
    if (pass_rank < script_count[p]) begin
      l  = int'(script_length[p][pass_rank]);
      n2 = script_s2[p][pass_rank] ? 2 * (8 * l + 43) : 8 * (8 * l + 43);
      script_n2[p]  = 16'(n2);
      script_den[p] = 41'(longint'(n2) * (longint'(n2) * n2 - 1) / 3);
      script_f[p]   = 23'($urandom_range(0, 256 * n2) - 128 * n2);
      script_d[p]   = 23'($urandom_range(0, 256 * n2) - 128 * n2);
      script_num[p] = 36'(longint'($urandom_range(0, 2000000)) * n2 - longint'(1000000) * n2);
    end
  endtask

  // ------------------------------------------------------------------------
  // Expected records
  // ------------------------------------------------------------------------

  typedef logic signed [127:0] wide_t;

  function automatic wide_t divide(wide_t a, wide_t b);
    if (b == 0) begin
      return 0;
    end
    return a / b;
  endfunction

  function automatic logic [31:0] saturate(wide_t value);
    if (value > 128'sd2147483647) begin
      return 32'h7FFFFFFF;
    end
    if (value < -128'sd2147483648) begin
      return 32'h80000000;
    end
    return value[31:0];
  endfunction

  typedef struct packed {
    logic [15:0][31:0]  words;
    logic [257:0][7:0]  pdu;
    logic [8:0]         pdu_bytes;
  } record_t;

  record_t expected [2][$];
  int      records_done [2];
  int      overruns_sent [2];
  int      records_lost [2];
  int      records_read [2];
  int      records_waited = 0;
  int      resends = 0;
  int      late_resets = 0;

  function automatic record_t expected_record(int p);
    record_t record;
    int      r;
    int      q;
    logic    pass;
    int      sh;
    wide_t   slope;
    record = '0;
    r      = script_report[p];
    pass   = (script_count[p] != 0) && (script_outcome[p][r] == 3'd0);
    q      = (script_count[p] != 0) ? int'(cand_rank_q[p][r]) : 0;
    sh     = 8 + int'(freq_shift[p]);
    if (script_count[p] == 0) begin
      record.words[0][2:0] = 3'd5;
    end else begin
      record.words[0][2:0]   = script_outcome[p][r];
      record.words[0][3]     = script_s2[p][r];
      record.words[0][23:16] = script_length[p][r];
      record.words[1]        = script_address[p][r];
      record.words[3][25:16] = cand_metric[p][q];
      record.words[6]        = {{21{cand_offset[p][q][10]}}, cand_offset[p][q]};
      record.words[13]       = {8'd0, script_crc[p][r]};
    end
    record.words[0][5:4]   = close_code[p];
    record.words[0][7:6]   = 2'(q);
    record.words[0][10:8]  = 3'(script_count[p]);
    record.words[0][13:11] = 3'(script_tried[p]);
    record.words[2]        = {16'(overruns_sent[p]), 16'(records_done[p] + 1)};
    record.words[3][14:0]  = stored_symbols[p];
    record.words[4][15:0]  = 16'hFFFF;
    for (int i = 0; i < script_tried[p]; i++) begin
      record.words[4][4*i +: 4] = {1'b0, script_outcome[p][i]};
    end
    // a rank without a candidate holds the missing q of the same number
    for (int i = 0; i < 4; i++) begin
      record.words[4][16 + 2*i +: 2] = (i < script_count[p]) ? cand_rank_q[p][i] : 2'(i);
    end
    record.words[5]  = {8'd0, burst_power[p]};
    record.words[14] = sync_index[p];
    if (pass) begin
      slope = divide(wide_t'(script_num[p]) <<< 27, wide_t'(script_den[p]));
      record.words[7]  = sign_extend_23(script_f[p]);
      record.words[8]  = sign_extend_23(script_d[p]);
      record.words[9]  = saturate(divide(wide_t'(script_f[p]) <<< (sh + 12), wide_t'(script_n2[p]) * wide_t'(burst_power[p])));
      record.words[10] = saturate(divide(wide_t'(script_d[p]) <<< (sh + 12), wide_t'(script_n2[p]) * wide_t'(burst_power[p])));
      record.words[11] = saturate(divide(slope <<< (sh + 2), wide_t'(burst_power[p])));
      record.words[12] = {16'd0, script_n2[p]};
      record.pdu_bytes = 9'(int'(script_length[p][r]) + 2);
      for (int i = 0; i < int'(script_length[p][r]) + 2; i++) begin
        record.pdu[i] = script_pdu[p][r][i];
      end
    end
    return record;
  endfunction

  // ------------------------------------------------------------------------
  // Correlator, decoder and re-encoder of each port
  // ------------------------------------------------------------------------

  // Stimulus changes on the falling edge and outputs are sampled there.
  int  packets_done [2];
  int  reencoder_reads [2];
  bit  burst_over [2];

  task automatic run_burst(int p);
    int cand_delay;
    wait (port_idle[p]);
    @(negedge core_clk);
    make_script(p);
    cand_delay = $urandom_range(60, 400);
    sync_accepted[p] = 1'b1;
    burst_closed[p]  = 1'b0;
    burst_over[p]    = 1'b0;
    @(negedge core_clk);
    sync_accepted[p] = 1'b0;
    if (port_busy[p] !== 1'b1) begin
      $display("ERROR port %0d: busy did not rise after the sync", p);
      errors++;
    end
    fork
      begin
        // overruns early in the packet, far from the record write
        repeat ($urandom_range(0, 2)) begin
          repeat ($urandom_range(2, 20)) @(negedge core_clk);
          overrun[p] = 1'b1;
          overruns_sent[p]++;
          @(negedge core_clk);
          overrun[p] = 1'b0;
        end
      end
      begin
        repeat (script_close[p]) @(negedge core_clk);
        burst_closed[p] = 1'b1;
        burst_over[p]   = 1'b1;
      end
      begin
        repeat (cand_delay) @(negedge core_clk);
        if (script_close[p] < cand_delay) begin
          wait (burst_over[p]);
          @(negedge core_clk);
        end
        cand_count[p] = 3'(script_count[p]);
        cand_valid[p] = 1'b1;
        @(negedge core_clk);
        cand_valid[p] = 1'b0;
      end
    join
    wait (packets_done[p] != 0);
    packets_done[p] = 0;
  endtask

  task automatic run_decoder(int p);
    int r;
    r = 0;
    @(negedge core_clk);
    forever begin
      // the next start can come in the cycle after done
      while (!dec_start[p]) begin
        @(negedge core_clk);
      end
      begin
        int q;
        q = int'(cand_rank_q[p][r]);
        if (r >= script_count[p] || dec_q[p] != 2'(q) || dec_offset[p] != cand_offset[p][q]) begin
          $display("ERROR port %0d: candidate %0d started with q %0d offset %h", p, r, dec_q[p], dec_offset[p]);
          errors++;
        end
        repeat ($urandom_range(5, 60)) @(negedge core_clk);
        for (int i = 0; i < script_bytes[p][r]; i++) begin
          pdu_byte[p]  = script_pdu[p][r][i];
          pdu_valid[p] = 1'b1;
          @(negedge core_clk);
          pdu_valid[p] = 1'b0;
          repeat ($urandom_range(3, 7)) @(negedge core_clk);
        end
        repeat ($urandom_range(1, 30)) @(negedge core_clk);
        dec_outcome[p]        = script_outcome[p][r];
        dec_coding_s2[p]      = script_s2[p][r];
        dec_length[p]         = script_length[p][r];
        dec_access_address[p] = script_address[p][r];
        dec_crc_received[p]   = script_crc[p][r];
        dec_done[p]           = 1'b1;
        @(negedge core_clk);
        dec_done[p] = 1'b0;
        r = (script_outcome[p][r] == 3'd0 || r + 1 == script_tried[p]) ? 0 : r + 1;
      end
    end
  endtask

  task automatic run_reencoder(int p);
    forever begin
      @(negedge core_clk);
      if (re_start[p]) begin
        int r;
        int words;
        int answers;
        int l;
        r = script_report[p];
        l = int'(script_length[p][r]);
        if (re_q[p] != cand_rank_q[p][r] || re_coding_s2[p] != script_s2[p][r] || re_length[p] != 8'(l)) begin
          $display("ERROR port %0d: re-encoder started with q %0d S2 %0d L %0d", p, re_q[p], re_coding_s2[p], re_length[p]);
          errors++;
        end
        words   = (l + 5) / 4;
        answers = 0;
        fork
          begin
            for (int w = 0; w < words; w++) begin
              re_pdu_index[p] = 7'(w);
              re_pdu_read[p]  = 1'b1;
              @(negedge core_clk);
              re_pdu_read[p] = 1'b0;
              repeat ($urandom_range(0, 3)) @(negedge core_clk);
            end
          end
          begin
            while (answers < words) begin
              @(negedge core_clk);
              if (re_pdu_valid[p]) begin
                logic [31:0] word;
                for (int b = 0; b < 4; b++) begin
                  word[8*b +: 8] = (4 * answers + b < l + 2) ? script_pdu[p][r][4 * answers + b] : 8'd0;
                end
                if (re_pdu_data[p] !== word) begin
                  $display("ERROR port %0d: PDU word %0d read back %h, written %h", p, answers, re_pdu_data[p], word);
                  errors++;
                end
                answers++;
              end
            end
          end
        join
        reencoder_reads[p] += words;
        repeat ($urandom_range(0, 30)) @(negedge core_clk);
        re_sum_f[p]   = script_f[p];
        re_sum_d[p]   = script_d[p];
        re_sum_num[p] = script_num[p];
        re_sum_den[p] = script_den[p];
        re_symbols[p] = script_n2[p];
        re_done[p]    = 1'b1;
        @(negedge core_clk);
        re_done[p] = 1'b0;
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Core-side checks
  // ------------------------------------------------------------------------

  logic [1:0]       busy_before    = '0;
  logic [1:0]       sync_before    = '0;
  logic [1:0]       toggle_before  = '0;
  logic [1:0]       slot_before    = '0;
  logic [1:0][1:0]  slots_held     = '0;
  int               closed_at [2];
  int               write_cycles_worst = 0;
  int               write_cycles_best  = 1000;
  int               measure_start [2];
  int               measure_worst = 0;
  int               core_cycle    = 0;

  // the context waits for the close in its state 6
  logic [1:0] waiting_close;
  logic [1:0] waiting_slot;
  logic [1:0] writing_record;
  logic [1:0] waiting_handover;
  logic [1:0] release_event;
  int         slot_wait_cycles = 0;
  logic [1:0] slot_taken;
  logic [1:0] taken_before = '0;
  int         released_at [2][2];
  int         slot_one_taken = 0;

  assign slot_taken[0] = dut.g_port[0].slot_taken;
  assign slot_taken[1] = dut.g_port[1].slot_taken;

  assign waiting_slot[0]   = (dut.g_port[0].u_context.state == 4'd2);
  assign waiting_slot[1]   = (dut.g_port[1].u_context.state == 4'd2);
  assign waiting_close[0]  = (dut.g_port[0].u_context.state == 4'd6);
  assign waiting_close[1]  = (dut.g_port[1].u_context.state == 4'd6);
  assign writing_record[0] = (dut.g_port[0].u_context.state == 4'd7);
  assign writing_record[1] = (dut.g_port[1].u_context.state == 4'd7);
  assign waiting_handover[0] = (dut.g_port[0].u_context.state == 4'd9);
  assign waiting_handover[1] = (dut.g_port[1].u_context.state == 4'd9);
  assign release_event[0]    = dut.g_port[0].release_event;
  assign release_event[1]    = dut.g_port[1].release_event;

  // The host reset as the sequencer took it at the last core edge and at
  // the one before. A hand-over made within ten core edges before the first
  // edge that takes it is sent again, with its slot, at the first edge that
  // takes the host side out of reset (block specification, section 12.6).
  localparam int RESEND_EDGES = 10;

  logic       host_at_edge          = 1'b0;
  logic       host_at_previous_edge = 1'b0;
  int         handover_cycle [2]    = '{0, 0};
  record_t    handover_record [2];
  logic [1:0] handover_record_slot  = '0;
  logic [1:0] resend_due            = '0;
  logic [1:0] waited_reset          = '0;

  // releases the host has made, before and after their toggle
  logic [1:0] release_made [2] = '{2'b00, 2'b00};
  logic [1:0] release_sent [2] = '{2'b00, 2'b00};

  function automatic logic [15:0] gray(int count);
    return 16'(count) ^ (16'(count) >> 1);
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;
    for (int p = 0; p < 2; p++) begin
      if (sync_before[p] && !port_busy[p]) begin
        $display("ERROR port %0d: not busy in the cycle after the sync", p);
        errors++;
      end
      if (busy_before[p] && !port_busy[p] && !record_done[p]) begin
        $display("ERROR port %0d: busy fell without record_done", p);
        errors++;
      end
      if (record_done[p] && (port_busy[p] || !busy_before[p])) begin
        $display("ERROR port %0d: record_done not at the fall of busy", p);
        errors++;
      end
      if (record_crc_ok[p] && !record_done[p]) begin
        $display("ERROR port %0d: crc_ok without done", p);
        errors++;
      end
      if (port_idle[p] !== !port_busy[p]) begin
        $display("ERROR port %0d: port_idle is not the inverse of port_busy", p);
        errors++;
      end

      // the first edge that takes the host reset: the host lists only a
      // hand-over that is sent again
      if (!host_at_edge && host_at_previous_edge) begin
        records_lost[p] += expected[p].size();
        expected[p]   = {};
        slots_held[p] = '0;
        if (handover_cycle[p] > 0 && core_cycle - handover_cycle[p] > RESEND_EDGES
            && core_cycle - handover_cycle[p] <= RESEND_EDGES + 4) begin
          late_resets++;
        end
        if (resend_due[p] || (handover_cycle[p] > 0 && core_cycle - handover_cycle[p] <= RESEND_EDGES)) begin
          resend_due[p] = 1'b1;
          slots_held[p][handover_record_slot[p]] = 1'b1;
          expected[p].push_back(handover_record[p]);
          records_lost[p]--;
        end
      end

      // hand-over: slot stable across the toggle, toggle with record_done,
      // or the hand-over sent again; none while the host side is in reset
      if (!host_at_edge) begin
        if (handover_toggle[p] != 1'b0) begin
          $display("ERROR port %0d: hand-over toggle not cleared in the host reset", p);
          errors++;
        end
        if (record_done[p]) begin
          $display("ERROR port %0d: record_done while the core sees the host reset", p);
          errors++;
        end
        if (waiting_handover[p]) begin
          waited_reset[p] = 1'b1;
        end
      end else if (handover_toggle[p] != toggle_before[p]) begin
        if (handover_slot[p] != slot_before[p]) begin
          $display("ERROR port %0d: slot changed with the toggle", p);
          errors++;
        end
        if (record_done[p]) begin
          if (resend_due[p]) begin
            $display("ERROR port %0d: a new hand-over before the one sent again", p);
            errors++;
          end
          handover_record_slot[p] = handover_slot[p];
        end else if (resend_due[p] && !host_at_previous_edge) begin
          if (handover_slot[p] != handover_record_slot[p]) begin
            $display("ERROR port %0d: hand-over sent again with slot %0d, expected %0d", p, handover_slot[p], handover_record_slot[p]);
            errors++;
          end
          resend_due[p] = 1'b0;
          resends++;
        end else begin
          $display("ERROR port %0d: toggle without record_done", p);
          errors++;
        end
        handover_cycle[p] = core_cycle;
        slots_held[p][handover_slot[p]] = 1'b1;
      end else begin
        if (record_done[p]) begin
          $display("ERROR port %0d: record_done without a toggle", p);
          errors++;
        end
        if (resend_due[p] && !host_at_previous_edge) begin
          $display("ERROR port %0d: hand-over not sent again as the host side left reset", p);
          errors++;
        end
      end

      // the core writes only slots that the host does not hold
      if (rec_a_men[p] && rec_a_wen[p] && slots_held[p][rec_a_addr[p][7]]) begin
        $display("ERROR port %0d: write of word %0d in slot %0d held by the host", p, rec_a_addr[p][6:0], rec_a_addr[p][7]);
        errors++;
      end

      // each release that the core takes was sent by the host bridge
      if (release_event[p]) begin
        if (!release_sent[p][release_slot[p]]) begin
          $display("ERROR port %0d: release of slot %0d that the host never sent", p, release_slot[p]);
          errors++;
        end
        release_sent[p][release_slot[p]] = 1'b0;
      end

      // slot 1 only when slot 0 is held, or its release is still on the way
      if (slot_taken[p] && !taken_before[p] && handover_slot[p]) begin
        slot_one_taken++;
        if (!slots_held[p][0] && core_cycle - released_at[p][0] > 12 && core_host_rst_n) begin
          $display("ERROR port %0d: slot 1 taken while slot 0 was free", p);
          errors++;
        end
      end
      taken_before[p] = slot_taken[p];

      if (waiting_slot[p] && slots_held[p] == 2'b11) begin
        slot_wait_cycles++;
      end

      // times of the arithmetic and of the record write
      if (re_done[p]) begin
        measure_start[p] = core_cycle;
      end
      if (rec_a_men[p] && rec_a_wen[p] && rec_a_addr[p][6:0] == 7'd10 && measure_start[p] > 0) begin
        if (core_cycle - measure_start[p] > measure_worst) begin
          measure_worst = core_cycle - measure_start[p];
        end
        measure_start[p] = 0;
      end
      if (burst_closed[p] && closed_at[p] == 0 && waiting_close[p]) begin
        closed_at[p] = core_cycle;
      end

      if (record_done[p]) begin
        record_t record;
        record = expected_record(p);
        records_done[p]++;
        expected[p].push_back(record);
        handover_record[p] = record;
        if (waited_reset[p]) begin
          records_waited++;
          waited_reset[p] = 1'b0;
        end
        if (closed_at[p] > 0) begin
          if (core_cycle - closed_at[p] > write_cycles_worst) begin
            write_cycles_worst = core_cycle - closed_at[p];
          end
          if (core_cycle - closed_at[p] < write_cycles_best) begin
            write_cycles_best = core_cycle - closed_at[p];
          end
        end
        closed_at[p]    = 0;
        packets_done[p] = 1;
      end

      if (core_cycle % 64 == 0 && !port_busy[p] && !busy_before[p]) begin
        if (records_gray[p] != gray(records_done[p]) || overruns_gray[p] != gray(overruns_sent[p])) begin
          $display("ERROR port %0d: counts %h %h, expected %0d %0d", p, records_gray[p], overruns_gray[p],
                   records_done[p], overruns_sent[p]);
          errors++;
        end
      end

      busy_before[p]   = port_busy[p];
      sync_before[p]   = sync_accepted[p];
      toggle_before[p] = handover_toggle[p];
      slot_before[p]   = handover_slot[p];
    end
    host_at_previous_edge = host_at_edge;
    host_at_edge          = core_host_rst_n;
    if (core_cycle > WATCHDOG_CYCLES) begin
      $display("UNIT FAIL sequencer: watchdog");
      $finish;
    end
  end

  // ------------------------------------------------------------------------
  // Host
  // ------------------------------------------------------------------------

  // Reads are made one at a time through the host bridge, which answers two
  // host cycles after the request.
  int       host_generation = 0;
  bit       host_holding    = 1'b0;
  semaphore host_port       = new(1);

  task automatic host_read(int p, int slot, int word, output logic [31:0] data, output bit valid);
    @(negedge host_clk);
    host_rd_en   = 1'b1;
    host_rd_addr = {1'(p), 1'(slot), 7'(word)};
    @(negedge host_clk);
    host_rd_en = 1'b0;
    repeat (2) @(negedge host_clk);
    valid = host_rd_valid;
    data  = host_rd_data;
  endtask

  task automatic host_take(int p, output int slot, output bit taken);
    record_t     record;
    logic [31:0] data;
    int          generation;
    bit          good;
    bit          valid;
    generation = host_generation;
    slot       = int'(host_rd_slot[p]);
    taken      = 1'b0;
    if (expected[p].size() == 0) begin
      $display("ERROR port %0d: host has a record that the bench does not expect", p);
      errors++;
      return;
    end
    record = expected[p][0];
    good   = 1'b1;
    for (int w = 0; w < 16; w++) begin
      host_read(p, slot, w, data, valid);
      good &= valid;
      if (data !== record.words[w] && generation == host_generation) begin
        $display("ERROR port %0d record %0d word %0d: %h, expected %h", p, records_read[p], w, data, record.words[w]);
        good = 1'b0;
      end
    end
    for (int w = 0; w < (int'(record.pdu_bytes) + 3) / 4; w++) begin
      logic [31:0] word;
      host_read(p, slot, 16 + w, data, valid);
      good &= valid;
      for (int b = 0; b < 4; b++) begin
        word[8*b +: 8] = (4 * w + b < int'(record.pdu_bytes)) ? record.pdu[4 * w + b] : 8'd0;
      end
      if (data !== word && generation == host_generation) begin
        $display("ERROR port %0d record %0d PDU word %0d: %h, expected %h", p, records_read[p], w, data, word);
        good = 1'b0;
      end
    end
    if (generation != host_generation) begin
      return;
    end
    if (!good) begin
      errors++;
    end
    void'(expected[p].pop_front());
    records_read[p]++;
    taken = 1'b1;
  endtask

  task automatic run_host(int p);
    int slot;
    int generation;
    bit taken;
    forever begin
      @(negedge host_clk);
      if (host_rd_ready[p] && host_rst_sync_n) begin
        // the other port's reads may have spanned a host reset
        host_port.get(1);
        generation = host_generation;
        taken      = 1'b0;
        if (host_rd_ready[p] && host_rst_sync_n) begin
          host_take(p, slot, taken);
        end
        host_port.put(1);

        // hold the slot a while, so that both slots fill at times
        if (taken && host_holding) begin
          repeat ($urandom_range(0, 3000)) @(negedge host_clk);
        end
        if (taken && generation == host_generation) begin
          slots_held[p][slot]   = 1'b0;
          released_at[p][slot]  = core_cycle;
          release_made[p][slot] = 1'b1;
          host_rd_release[p]    = 1'b1;
          @(negedge host_clk);
          host_rd_release[p] = 1'b0;
        end
      end
    end
  endtask

  // A release toggle sends a release that the host made. The host reset
  // drops the releases that the host bridge has not sent.
  logic [1:0] release_toggle_before = '0;

  always @(negedge host_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (release_toggle[p] != release_toggle_before[p]) begin
        if (!release_made[p][release_slot[p]]) begin
          $display("ERROR port %0d: release toggle for slot %0d that the host did not release", p, release_slot[p]);
          errors++;
        end
        release_made[p][release_slot[p]] = 1'b0;
        release_sent[p][release_slot[p]] = 1'b1;
      end
      if (!host_rst_sync_n) begin
        release_made[p] = 2'b00;
      end
    end
    release_toggle_before = release_toggle;
  end

  // Host reset at a time that no clock edge shares. The records that the
  // host holds are lost once the core sees the reset.
  task automatic host_reset(real low_ns);
    #($urandom_range(80, 1) * 0.1 + 0.011);
    host_rst_n = 1'b0;
    host_generation++;
    #(low_ns);
    host_rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  initial begin
    cand_count         = '0;
    cand_rank_q        = '0;
    cand_metric        = '0;
    cand_offset        = '0;
    burst_power        = '0;
    sync_index         = '0;
    close_code         = '0;
    stored_symbols     = '0;
    dec_outcome        = '0;
    dec_coding_s2      = '0;
    dec_length         = '0;
    dec_access_address = '0;
    dec_crc_received   = '0;
    pdu_byte           = '0;
    re_pdu_index       = '0;
    re_sum_f           = '0;
    re_sum_d           = '0;
    re_sum_num         = '0;
    re_sum_den         = '0;
    re_symbols         = '0;
    freq_shift         = {4'd15, 4'd3};
    for (int p = 0; p < 2; p++) begin
      records_done[p]    = 0;
      overruns_sent[p]   = 0;
      records_lost[p]    = 0;
      records_read[p]    = 0;
      packets_done[p]    = 0;
      reencoder_reads[p] = 0;
      closed_at[p]       = 0;
      measure_start[p]   = 0;
      released_at[p]     = '{0, 0};
    end

    #200;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);

    fork
      run_decoder(0);
      run_decoder(1);
      run_reencoder(0);
      run_reencoder(1);
      run_host(0);
      run_host(1);
    join_none

    // both ports together, the host slow at times, then host resets
    fork
      begin
        for (int i = 0; i < PACKETS_PER_PORT; i++) begin
          run_burst(0);
        end
      end
      begin
        for (int i = 0; i < PACKETS_PER_PORT; i++) begin
          run_burst(1);
        end
      end
      begin
        wait (records_done[0] >= PACKETS_PER_PORT / 4);
        host_holding = 1'b1;
        wait (records_done[0] >= PACKETS_PER_PORT / 2);

        // Host reset of the minimum length, with records held by the host
        // and one being written, which waits for the host side.
        @(negedge core_clk);
        wait (writing_record[0] || writing_record[1]);
        host_reset(160.0);

        // host resets 0 to 12 core edges after a hand-over, on both sides
        // of the resend window
        for (int edges = 0; edges <= 12; edges++) begin
          repeat (3000) @(negedge core_clk);
          wait (record_done != 2'b00);
          repeat (edges) @(negedge core_clk);
          host_reset(160.0);
        end
        host_holding = 1'b0;
      end
    join

    // let the host drain the last records
    repeat (20000) @(negedge core_clk);

    $display("INFO records handed over %0d/%0d, read %0d/%0d, lost in the host reset %0d/%0d",
             records_done[0], records_done[1], records_read[0], records_read[1], records_lost[0], records_lost[1]);
    $display("INFO %0d cycles waited for a slot with both slots held", slot_wait_cycles);
    $display("INFO slot 1 taken %0d times", slot_one_taken);
    $display("INFO arithmetic: at most %0d cycles from re-encoder done to the last result write", measure_worst);
    $display("INFO record write: %0d to %0d cycles from the closed burst to record_done",
             write_cycles_best, write_cycles_worst);
    $display("INFO %0d records waited for the host reset, %0d hand-overs sent again, %0d host resets seen 11 to 14 edges after a hand-over",
             records_waited, resends, late_resets);
    if (expected[0].size() != 0 || expected[1].size() != 0) begin
      $display("ERROR records never read: %0d %0d", expected[0].size(), expected[1].size());
      errors++;
    end
    for (int p = 0; p < 2; p++) begin
      if (records_read[p] + records_lost[p] != records_done[p] || records_lost[p] == 0) begin
        $display("ERROR port %0d: %0d records read and %0d lost of %0d", p, records_read[p], records_lost[p], records_done[p]);
        errors++;
      end
    end
    if (records_waited == 0 || resends == 0 || late_resets == 0) begin
      $display("ERROR a host reset case was not reached");
      errors++;
    end
    for (int p = 0; p < 2; p++) begin
      if (release_made[p] != 2'b00 || release_sent[p] != 2'b00) begin
        $display("ERROR port %0d: releases never reached the core", p);
        errors++;
      end
    end
    if (slot_wait_cycles == 0) begin
      $display("ERROR no wait with both slots held");
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS sequencer");
    end else begin
      $display("UNIT FAIL sequencer: %0d errors", errors);
    end
    $finish;
  end

endmodule
