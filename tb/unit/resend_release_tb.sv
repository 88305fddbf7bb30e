// ==========================================================================
// resend_release_tb.sv
// Unit bench of host releases within the resend window
// ==========================================================================

`timescale 1ns/1ps

module resend_release_tb;

  localparam int TRIALS          = 6000;
  localparam int MINIMUM_HITS    = 600;
  localparam int MINIMUM_RESENDS = 600;
  localparam int RESEND_EDGES    = 10;
  localparam int WATCHDOG_CYCLES = 2000000;
  localparam int MAXIMUM_RECORDS = 2 * TRIALS + 4;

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

  // Packets have no candidate, so that each record is written straight
  // after its sync and the decoders and re-encoders stay idle.
  logic [1:0]            port_idle;
  logic [1:0]            port_busy;
  logic [1:0]            sync_accepted = '0;
  logic [1:0]            cand_valid    = '0;
  logic [1:0]            dec_start;
  logic [1:0][1:0]       dec_q;
  logic [1:0][10:0]      dec_offset;
  logic [1:0]            re_start;
  logic [1:0][1:0]       re_q;
  logic [1:0]            re_coding_s2;
  logic [1:0][7:0]       re_length;
  logic [1:0]            re_pdu_valid;
  logic [1:0][31:0]      re_pdu_data;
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
    .freq_shift         ('0),
    .port_idle          (port_idle),
    .port_busy          (port_busy),
    .sync_accepted      (sync_accepted),
    .overrun            (2'b00),
    .cand_valid         (cand_valid),
    .cand_count         ('0),
    .cand_base          ('0),
    .cand_rank_q        ('0),
    .cand_metric        ('0),
    .cand_offset        ('0),
    .burst_power        ('0),
    .sync_index         ('0),
    .burst_closed       (2'b11),
    .close_code         ('0),
    .stored_symbols     ('0),
    .dec_start          (dec_start),
    .dec_q              (dec_q),
    .dec_offset         (dec_offset),
    .dec_done           (2'b00),
    .dec_outcome        ('0),
    .dec_coding_s2      (2'b00),
    .dec_length         ('0),
    .dec_access_address ('0),
    .dec_crc_received   ('0),
    .pdu_valid          (2'b00),
    .pdu_byte           ('0),
    .re_start           (re_start),
    .re_q               (re_q),
    .re_coding_s2       (re_coding_s2),
    .re_length          (re_length),
    .re_pdu_read        (2'b00),
    .re_pdu_index       ('0),
    .re_pdu_valid       (re_pdu_valid),
    .re_pdu_data        (re_pdu_data),
    .re_done            (2'b00),
    .re_sum_f           ('0),
    .re_sum_d           ('0),
    .re_sum_num         ('0),
    .re_sum_den         ('0),
    .re_symbols         ('0),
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

  int errors           = 0;
  int resent_released  = 0;
  int relisted_taken   = 0;
  int relisted_at_once = 0;
  int wrong_contents   = 0;

  task automatic report_error(string message);
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
    errors++;
  endtask

  // ------------------------------------------------------------------------
  // Core-side checks, port 0
  // ------------------------------------------------------------------------

  // Records are numbered from 1 in hand-over order, as the record count in
  // word 2 numbers them. At a falling edge, core_edge counts the rising
  // edges so far, and the next rising edge takes the inputs seen there.
  int         core_edge           = 0;
  int         records_handed      = 0;
  int         slot_record [2]     = '{0, 0};
  int         released_edge [MAXIMUM_RECORDS];
  logic       release_in_reset [MAXIMUM_RECORDS];
  int         released_in_reset   = 0;
  int         handover_edge       = 0;
  int         handover_record     = 0;
  logic       handover_taken_slot = 1'b0;
  int         taken_edge [2]      = '{0, 0};
  int         window_reset_edge   = 0;
  int         window_hits         = 0;
  int         resends             = 0;
  int         handed_writes       = 0;
  logic       toggle_before       = 1'b0;
  logic       host_at_edge        = 1'b0;
  logic [1:0] handed;

  assign handed = dut.g_port[0].handed;

  initial begin
    for (int r = 0; r < MAXIMUM_RECORDS; r++) begin
      released_edge[r]    = 0;
      release_in_reset[r] = 1'b0;
    end
  end

  always @(negedge core_clk) begin
    core_edge++;

    // hand-over and hand-over sent again
    if (host_at_edge && handover_toggle[0] != toggle_before) begin
      if (record_done[0]) begin
        records_handed++;
        slot_record[handover_slot[0]] = records_handed;
      end else begin
        resends++;
        if (released_edge[slot_record[handover_slot[0]]] != 0) begin
          resent_released++;
          report_error($sformatf("record %0d in slot %0d sent again after the core took its release",
                                 slot_record[handover_slot[0]], handover_slot[0]));
        end
      end
      handover_edge       = core_edge;
      handover_record     = slot_record[handover_slot[0]];
      handover_taken_slot = handover_slot[0];
    end
    toggle_before = handover_toggle[0];

    // write into a slot that the core counts as handed over
    if (rec_a_men[0] && rec_a_wen[0]) begin
      if (handed[rec_a_addr[0][7]]) begin
        handed_writes++;
        report_error($sformatf("write of word %0d into slot %0d, which the core holds handed over",
                               rec_a_addr[0][6:0], rec_a_addr[0][7]));
      end
    end

    // first slot taken after the slot's release
    if (dut.g_port[0].slot_taken && taken_edge[dut.g_port[0].slot] == 0) begin
      taken_edge[dut.g_port[0].slot] = core_edge;
    end
    if (window_reset_edge == core_edge) begin
      if (taken_edge[handover_taken_slot] > released_edge[handover_record]) begin
        window_hits++;
      end
      window_reset_edge = 0;
    end

    // A release that reaches the core while it sees the host reset is
    // counted apart, and a listing of its record again is not an error.
    if (dut.g_port[0].release_event) begin
      if (core_host_rst_n) begin
        released_edge[slot_record[release_slot[0]]] = core_edge + 1;
        taken_edge[release_slot[0]]  = 0;
      end else begin
        released_in_reset++;
        release_in_reset[slot_record[release_slot[0]]] = 1'b1;
      end
    end

    // The window is hit where the core took the release of the last
    // hand-over's slot, then saw the host reset within ten edges of the
    // hand-over, and the waiting packet took that slot after the release,
    // at the latest at the first edge that took the reset.
    if (host_at_edge && !core_host_rst_n && handover_record != 0
        && core_edge + 1 - handover_edge <= RESEND_EDGES
        && released_edge[handover_record] > handover_edge) begin
      window_reset_edge = core_edge + 1;
    end
    host_at_edge = core_host_rst_n;

    if (core_edge > WATCHDOG_CYCLES) begin
      $display("UNIT FAIL resend_release: watchdog");
      $finish;
    end
  end

  // ------------------------------------------------------------------------
  // Host
  // ------------------------------------------------------------------------

  // The host releases port 0's oldest slot at the first edge at which it is
  // listed, and reads word 2 of that slot at the same edge. The read's
  // answer is sampled at the third falling edge after the request.
  int host_generation   = 0;
  bit host_running      = 1'b0;
  int listings [MAXIMUM_RECORDS];
  int listed_generation [MAXIMUM_RECORDS];
  int read_record [3]   = '{0, 0, 0};
  int reads_checked     = 0;
  int reads_lost        = 0;
  int relistings        = 0;
  int relisted_released = 0;

  initial begin
    for (int r = 0; r < MAXIMUM_RECORDS; r++) begin
      listings[r]          = 0;
      listed_generation[r] = 0;
    end
  end

  always @(negedge host_clk) begin
    int record;

    // host resets counted as the host samples them
    if (!host_rst_sync_n && host_running) begin
      host_generation++;
    end
    host_running = host_rst_sync_n;

    // answer of the read three falling edges back
    if (read_record[2] != 0) begin
      if (!host_rd_valid) begin
        reads_lost++;
      end else if (host_rd_data !== {16'd0, 16'(read_record[2])}) begin
        wrong_contents++;
        report_error($sformatf("slot listed for record %0d holds record count %h", read_record[2], host_rd_data));
      end else begin
        reads_checked++;
      end
    end
    read_record[2] = read_record[1];
    read_record[1] = read_record[0];
    read_record[0] = 0;

    host_rd_en      = 1'b0;
    host_rd_release = '0;
    if (host_rd_ready[0] && host_rst_sync_n && read_record[1] == 0) begin
      record = slot_record[host_rd_slot[0]];
      listings[record]++;
      if (record == 0) begin
        report_error($sformatf("slot %0d listed before any hand-over into it", host_rd_slot[0]));
      end else if (listings[record] > 1) begin
        relistings++;
        if (release_in_reset[record]) begin
          relisted_released++;
        end
        if (released_edge[record] != 0) begin
          relisted_taken++;
          report_error($sformatf("record %0d listed again after the core took its release", record));
        end else if (listed_generation[record] == host_generation) begin
          relisted_at_once++;
          report_error($sformatf("record %0d listed twice without a host reset", record));
        end
      end
      listed_generation[record] = host_generation;
      read_record[0]  = record;
      host_rd_en      = 1'b1;
      host_rd_addr    = {1'b0, host_rd_slot[0], 7'd2};
      host_rd_release = 2'b01;
    end
  end

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  task automatic packet(int candidate_delay);
    @(negedge core_clk);
    sync_accepted[0] = 1'b1;
    @(negedge core_clk);
    sync_accepted[0] = 1'b0;
    repeat (candidate_delay) @(negedge core_clk);
    cand_valid[0] = 1'b1;
    @(negedge core_clk);
    cand_valid[0] = 1'b0;
  endtask

  // Half the host resets come 55 to 75 ns after the hand-over, so that the
  // core sees them about when the release arrives, nine or ten edges after
  // the hand-over. The others spread over 10 to 80 ns and include resets
  // that reach the host list before the hand-over does. With a candidate
  // delay of 7 cycles the waiting packet asks for a slot just after the
  // release, so half the trials use that delay.
  task automatic host_reset(int delay_ps);
    #(delay_ps / 1000.0);
    host_rst_n = 1'b0;
    #160;
    host_rst_n = 1'b1;
  endtask

  initial begin
    int missing;

    #200;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);

    for (int trial = 0; trial < TRIALS; trial++) begin
      packet(2);
      wait (record_done[0]);
      fork
        host_reset(($urandom_range(0, 1) == 0) ? $urandom_range(55000, 75000) : $urandom_range(10000, 80000));
        packet(($urandom_range(0, 1) == 0) ? 7 : $urandom_range(3, 10));
      join
      repeat (30) @(negedge core_clk);
      wait (port_idle[0]);
      repeat ($urandom_range(40, 60)) @(negedge core_clk);
    end

    // every record reaches the host
    missing = 0;
    for (int r = 1; r <= records_handed; r++) begin
      if (listings[r] == 0) begin
        missing++;
      end
    end
    if (missing != 0) begin
      report_error($sformatf("%0d of %0d records never listed", missing, records_handed));
    end

    $display("INFO %0d trials, %0d records handed over, %0d hand-overs sent again, %0d listed again",
             TRIALS, records_handed, resends, relistings);
    $display("INFO %0d record counts read back, %0d reads lost in the host reset",
             reads_checked, reads_lost);
    $display("INFO %0d releases arrived while the core saw the host reset, %0d of their records listed again",
             released_in_reset, relisted_released);
    $display("INFO %0d trials hit the window", window_hits);
    $display("INFO %0d writes into a handed-over slot, %0d listed slots holding another record",
             handed_writes, wrong_contents);
    $display("INFO released records: %0d hand-overs and %0d listings again, %0d listed twice without a host reset",
             resent_released, relisted_taken, relisted_at_once);
    if (window_hits < MINIMUM_HITS) begin
      report_error($sformatf("%0d trials hit the window, fewer than %0d", window_hits, MINIMUM_HITS));
    end
    if (resends < MINIMUM_RESENDS) begin
      report_error($sformatf("%0d hand-overs sent again, fewer than %0d", resends, MINIMUM_RESENDS));
    end
    if (records_handed != 2 * TRIALS) begin
      report_error($sformatf("%0d records handed over, expected %0d", records_handed, 2 * TRIALS));
    end
    if (errors == 0) begin
      $display("UNIT PASS resend_release");
    end else begin
      $display("UNIT FAIL resend_release: %0d errors", errors);
    end
    $finish;
  end

endmodule
