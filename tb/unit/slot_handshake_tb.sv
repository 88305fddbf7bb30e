// ==========================================================================
// slot_handshake_tb.sv
// Hand-over and release crossings at their worst delays
// ==========================================================================

`timescale 1ns/1ps

module slot_handshake_tb;

  localparam real CORE_PERIOD    = 8.51;
  localparam real HOST_PERIOD    = 10.0;

  // Both toggles reach the other domain at the bound of the crossing
  // constraints, one core period, while the slot indices take no time. This
  // is the worst case for a slot that must be held around its toggle.
  localparam real CROSSING_DELAY = 8.5;

  // interface datasheet, section 4.2
  localparam int  RELEASE_LATENCY = 2;
  localparam int  RELEASE_SPACING = 7;
  localparam int  CORE_EDGES_LATE = 4;
  localparam real FREE_BOUND      = RELEASE_LATENCY * HOST_PERIOD + CORE_PERIOD + CORE_EDGES_LATE * CORE_PERIOD;

  // specification section 12.6: no slot taken within six core edges of a
  // hand-over
  localparam int  SLOT_HOLD_EDGES = 7;

  localparam int  EARLY_PACKETS   = 60;
  localparam int  HELD_ROUNDS     = 12;
  localparam int  WATCHDOG_CYCLES = 400000;
  localparam int  MAX_ERRORS      = 10;

  // ------------------------------------------------------------------------
  // Clocks and reset network, as in the top level
  // ------------------------------------------------------------------------

  // Host edges fall on x.303 ns and core edges on multiples of 5 ps, also
  // after the crossing delay, so no two events share a time step.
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
  // Sequencer, record buffers and host bridge
  // ------------------------------------------------------------------------

  logic [1:0]            port_idle;
  logic [1:0]            port_busy;
  logic [1:0]            sync_accepted = '0;
  logic [1:0]            cand_valid    = '0;
  logic [1:0]            burst_closed  = '1;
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
  logic [1:0]            handover_toggle_far;
  logic [1:0]            release_toggle_far;
  logic [1:0]            record_done;

  // unused decoder, re-encoder and count ports
  logic [1:0]            dec_start;
  logic [1:0][1:0]       dec_q;
  logic [1:0][10:0]      dec_offset;
  logic [1:0]            re_start;
  logic [1:0][1:0]       re_q;
  logic [1:0]            re_coding_s2;
  logic [1:0][7:0]       re_length;
  logic [1:0]            re_pdu_valid;
  logic [1:0][31:0]      re_pdu_data;
  logic [1:0]            record_crc_ok;
  logic [1:0][15:0]      records_gray;
  logic [1:0][15:0]      overruns_gray;

  assign #(CROSSING_DELAY) handover_toggle_far = handover_toggle;
  assign #(CROSSING_DELAY) release_toggle_far  = release_toggle;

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
    .burst_closed       (burst_closed),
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
    .release_toggle     (release_toggle_far),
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
    .handover_toggle (handover_toggle_far),
    .handover_slot   (handover_slot),
    .release_toggle  (release_toggle),
    .release_slot    (release_slot)
  );

  // the core's own view of the slots that it has handed over
  logic [1:0][1:0] handed;
  logic [1:0]      waiting_slot;

  assign handed[0]       = dut.g_port[0].handed;
  assign handed[1]       = dut.g_port[1].handed;
  assign waiting_slot[0] = (dut.g_port[0].u_context.state == 4'd2);
  assign waiting_slot[1] = (dut.g_port[1].u_context.state == 4'd2);

  // ------------------------------------------------------------------------
  // Errors and counts
  // ------------------------------------------------------------------------

  int errors           = 0;
  int handovers        = 0;
  int quick_slots      = 0;
  int slots_checked    = 0;
  int words_checked    = 0;
  int releases_taken   = 0;
  int toggles_checked  = 0;
  int spaced_toggles   = 0;
  int frees_checked    = 0;
  int lone_frees       = 0;
  int waits_ended      = 0;
  int takes_checked    = 0;
  real worst_free      = 0.0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("UNIT FAIL slot_handshake: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // ------------------------------------------------------------------------
  // Edge counts
  // ------------------------------------------------------------------------

  int core_edge = 0;
  int host_edge = 0;
  bit sync_late = 1'b0;

  initial sync_late = $test$plusargs("sync_late");

  always @(posedge core_clk) begin
    core_edge++;
    if (core_edge > WATCHDOG_CYCLES) begin
      $display("UNIT FAIL slot_handshake: watchdog");
      $finish;
    end
  end

  // ------------------------------------------------------------------------
  // Hand-overs: the host must list the slot that the core handed over
  // ------------------------------------------------------------------------

  // slots handed over and not yet released, oldest first, and the record
  // count that each slot holds
  int         listed_slot  [2][$];
  int         listed_count [2][$];
  int         port_handovers [2] = '{0, 0};
  logic [1:0] toggle_before = '0;
  logic [1:0] slot_before   = '0;
  int         handover_edge [2] = '{-100, -100};

  always @(negedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (core_rst_sync_n && handover_toggle[p] != toggle_before[p]) begin
        handovers++;
        port_handovers[p]++;
        listed_slot[p].push_back(int'(handover_slot[p]));
        listed_count[p].push_back(port_handovers[p]);
        handover_edge[p] = core_edge;
      end

      // the next packet's slot within eight core edges of the toggle
      if (handover_slot[p] != slot_before[p] && core_edge - handover_edge[p] <= 8) begin
        quick_slots++;
      end
      toggle_before[p] = handover_toggle[p];
      slot_before[p]   = handover_slot[p];
    end
  end

  // one report for each hand-over that the host lists wrongly
  int reported_count [2] = '{0, 0};

  always @(negedge host_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (host_rd_ready[p]) begin
        slots_checked++;
        if (listed_slot[p].size() == 0) begin
          fail($sformatf("port %0d: host_rd_ready with no slot handed over", p));
        end else if (int'(host_rd_slot[p]) != listed_slot[p][0] && reported_count[p] != listed_count[p][0]) begin
          reported_count[p] = listed_count[p][0];
          fail($sformatf("port %0d: the host lists slot %0d for record %0d, the core handed it over in slot %0d",
                         p, host_rd_slot[p], listed_count[p][0], listed_slot[p][0]));
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Releases: toggle timing and the core's free count
  // ------------------------------------------------------------------------

  int              taken_edges   [2][$];
  real             taken_times   [2][$];
  int              toggle_edge   [2] = '{-100, -100};
  logic [1:0]      release_before = '0;
  logic [1:0][1:0] handed_before  = '0;
  int              arrival_edge  [2][$];
  int              arrival_slot  [2][$];
  real             arrival_start [2][$];
  bit              arrival_lone  [2][$];

  // a release is taken at the edge that samples it with a full slot
  always @(posedge host_clk) begin
    host_edge++;
    for (int p = 0; p < 2; p++) begin
      if (host_rd_release[p] && host_rd_ready[p] && host_rst_sync_n && host_core_rst_n) begin
        taken_edges[p].push_back(host_edge);
        taken_times[p].push_back($realtime);
        releases_taken++;
        if (listed_slot[p].size() > 0) begin
          void'(listed_slot[p].pop_front());
          void'(listed_count[p].pop_front());
        end
      end
    end
  end

  // Each toggle comes two host edges after its release, and at least seven
  // after the previous toggle of the port. The core takes it at the third
  // core edge after it arrives, or the fourth when its synchronizer resolves late.
  always @(negedge host_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (release_toggle[p] != release_before[p]) begin
        int expected;
        if (taken_edges[p].size() == 0) begin
          fail($sformatf("port %0d: release toggle with no release taken", p));
        end else begin
          expected = taken_edges[p][0] + RELEASE_LATENCY;
          if (toggle_edge[p] + RELEASE_SPACING > expected) begin
            expected = toggle_edge[p] + RELEASE_SPACING;
            spaced_toggles++;
          end
          toggles_checked++;
          if (host_edge != expected) begin
            fail($sformatf("port %0d: release toggle at host edge %0d for the release taken at edge %0d, expected at edge %0d",
                           p, host_edge, taken_edges[p][0], expected));
          end
          arrival_slot[p].push_back(int'(release_slot[p]));
          arrival_start[p].push_back(taken_times[p][0]);
          arrival_lone[p].push_back(expected == taken_edges[p][0] + RELEASE_LATENCY);
          note_arrival(p);
          void'(taken_edges[p].pop_front());
          void'(taken_times[p].pop_front());
        end
        toggle_edge[p] = host_edge;
      end
      release_before[p] = release_toggle[p];
    end
  end

  // the toggle changed half a host period before this negative edge
  task automatic note_arrival(input int p);
    fork
      begin
        #(CROSSING_DELAY - HOST_PERIOD / 2.0);
        arrival_edge[p].push_back(core_edge);
      end
    join_none
  endtask

  int take_due  [2] = '{-1, -1};
  int take_slot [2] = '{0, 0};

  always @(negedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (take_due[p] >= 0 && core_edge >= take_due[p]) begin
        takes_checked++;
        if (core_edge != take_due[p] || waiting_slot[p] || int'(handover_slot[p]) != take_slot[p]) begin
          fail($sformatf("port %0d: the waiting packet did not take slot %0d at core edge %0d", p, take_slot[p], take_due[p]));
        end
        take_due[p] = -1;
      end
      if (waiting_slot[p] && take_due[p] >= 0 && core_edge + 1 > take_due[p]) begin
        fail($sformatf("port %0d: the waiting packet still waits after core edge %0d", p, take_due[p]));
      end
      for (int s = 0; s < 2; s++) begin
        if (handed_before[p][s] && !handed[p][s] && core_host_rst_n) begin
          int edges;
          real latency;
          if (arrival_edge[p].size() == 0 || arrival_slot[p][0] != s) begin
            fail($sformatf("port %0d: slot %0d freed in the core with no release of it on the way", p, s));
          end else begin
            edges   = core_edge - arrival_edge[p][0];
            latency = $realtime - CORE_PERIOD / 2.0 - arrival_start[p][0];
            frees_checked++;
            if (edges != (sync_late ? 4 : 3)) begin
              fail($sformatf("port %0d: slot %0d free in the core %0d core edges after its toggle arrived", p, s, edges));
            end

            // a waiting packet takes the slot at the next core edge, but
            // not within seven core edges of the port's last hand-over
            if (waiting_slot[p]) begin
              take_due[p]  = core_edge + 1;
              take_slot[p] = s;
              if (handover_edge[p] + SLOT_HOLD_EDGES > take_due[p]) take_due[p] = handover_edge[p] + SLOT_HOLD_EDGES;
            end

            // a lone release within the datasheet's bound
            if (arrival_lone[p][0]) begin
              lone_frees++;
              if (latency > worst_free) worst_free = latency;
              if (latency > FREE_BOUND) begin
                fail($sformatf("port %0d: slot %0d free in the core %0.2f ns after its release, over %0.2f ns",
                               p, s, latency, FREE_BOUND));
              end
            end
            void'(arrival_edge[p].pop_front());
            void'(arrival_slot[p].pop_front());
            void'(arrival_start[p].pop_front());
            void'(arrival_lone[p].pop_front());
          end
        end
      end
      handed_before[p] = handed[p];
    end
  end

  // ------------------------------------------------------------------------
  // Core-side stimulus: packets without candidates
  // ------------------------------------------------------------------------

  // The earliest packet after a hand-over is a burst that closes on its own
  // sync sample in the first cycle that the port is idle. Its sync_accepted
  // is seen at the second edge after the hand-over edge and its cand_valid
  // at the fourth, as the correlator gives them.
  task automatic packet(input int p, input bit quick, input int gap, input bit close_when_free);
    if (quick) begin
      while (!record_done[p]) @(negedge core_clk);
      @(negedge core_clk);
    end else begin
      while (!port_idle[p]) @(negedge core_clk);
      repeat (gap + 1) @(negedge core_clk);
    end
    sync_accepted[p] = 1'b1;
    burst_closed[p]  = 1'b0;
    @(negedge core_clk);
    sync_accepted[p] = 1'b0;
    @(negedge core_clk);
    cand_valid[p] = 1'b1;
    @(negedge core_clk);
    cand_valid[p] = 1'b0;

    // the burst closes once the core knows the other slot free, so that the
    // next quick packet finds a slot at once
    if (close_when_free) begin
      while (handed[p] != 2'b00) @(negedge core_clk);
    end
    burst_closed[p] = 1'b1;
  endtask

  // ------------------------------------------------------------------------
  // Host
  // ------------------------------------------------------------------------

  task automatic host_read(input int p, input int slot, input int word, output logic [31:0] data);
    @(negedge host_clk);
    host_rd_en   = 1'b1;
    host_rd_addr = {1'(p), 1'(slot), 7'(word)};
    @(negedge host_clk);
    host_rd_en = 1'b0;
    repeat (2) @(negedge host_clk);
    if (!host_rd_valid) fail("no host_rd_valid for a read");
    data = host_rd_data;
  endtask

  // word 2 holds the count of records handed over, this one included
  task automatic check_record(input int p, input int slot, input int count);
    logic [31:0] data;
    host_read(p, slot, 2, data);
    words_checked++;
    if (data[15:0] != 16'(count)) begin
      fail($sformatf("port %0d: slot %0d holds record %0d, expected record %0d", p, slot, data[15:0], count));
    end
  endtask

  task automatic release_pulse(input int p);
    @(negedge host_clk);
    host_rd_release[p] = 1'b1;
    @(negedge host_clk);
    host_rd_release[p] = 1'b0;
  endtask

  // quick phase: every record read and released alone, at once or later
  task automatic host_quick(input int p, input int records);
    int done;
    done = 0;
    while (done < records) begin
      @(negedge host_clk);
      if (host_rd_ready[p]) begin
        check_record(p, int'(host_rd_slot[p]), listed_count[p].size() > 0 ? listed_count[p][0] : -1);
        repeat ($urandom_range(0, 12)) @(negedge host_clk);
        release_pulse(p);
        done++;
      end
    end
  endtask

  // held phase: both slots full and a packet waiting, then two releases
  // one to nine host edges apart
  task automatic host_held(input int p);
    int gap;
    int first_slot;
    while (!(listed_slot[p].size() == 2 && waiting_slot[p])) @(negedge host_clk);
    repeat (12) @(negedge host_clk);
    first_slot = int'(host_rd_slot[p]);
    check_record(p, first_slot, listed_count[p][0]);
    check_record(p, 1 - first_slot, listed_count[p][1]);
    gap = $urandom_range(1, 9);
    @(negedge host_clk);
    host_rd_release[p] = 1'b1;
    @(negedge host_clk);
    host_rd_release[p] = 1'b0;
    repeat (gap - 1) @(negedge host_clk);
    host_rd_release[p] = 1'b1;
    @(negedge host_clk);
    host_rd_release[p] = 1'b0;
    while (waiting_slot[p]) @(negedge core_clk);
    waits_ended++;
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    #200;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);

    for (int p = 0; p < 2; p++) begin
      // quick packets after each hand-over, with the other slot free
      fork
        host_quick(p, EARLY_PACKETS + 1);
        begin
          packet(p, 1'b0, 3, 1'b1);
          for (int index = 0; index < EARLY_PACKETS; index++) begin
            packet(p, 1'b1, 0, 1'b1);
          end
        end
      join
      while (listed_slot[p].size() > 0 || handed[p] != 2'b00) @(negedge host_clk);

      // both slots held, a third packet waiting, two releases close together
      for (int round = 0; round < HELD_ROUNDS; round++) begin
        fork
          host_held(p);
          begin
            packet(p, 1'b0, $urandom_range(0, 20), 1'b0);
            packet(p, 1'b0, $urandom_range(0, 20), 1'b0);
            packet(p, 1'b0, $urandom_range(0, 20), 1'b0);
          end
        join
        while (listed_slot[p].size() > 0) begin
          @(negedge host_clk);
          if (host_rd_ready[p]) begin
            check_record(p, int'(host_rd_slot[p]), listed_count[p][0]);
            release_pulse(p);
          end
        end
        while (handed[p] != 2'b00) @(negedge host_clk);
      end
    end
    repeat (100) @(negedge host_clk);

    $display("hand-overs %0d, next slot taken within eight core edges of the toggle %0d, host slot checks %0d, record words read %0d",
             handovers, quick_slots, slots_checked, words_checked);
    $display("releases %0d, toggles checked %0d (%0d spaced by the hold), core frees checked %0d, lone releases %0d free within %0.2f ns",
             releases_taken, toggles_checked, spaced_toggles, frees_checked, lone_frees, worst_free);
    $display("waits for a slot ended %0d, slot takes checked %0d", waits_ended, takes_checked);
    if (quick_slots < EARLY_PACKETS || toggles_checked != releases_taken || frees_checked != releases_taken
        || spaced_toggles < HELD_ROUNDS || waits_ended != 2 * HELD_ROUNDS || takes_checked < waits_ended) begin
      fail("a case was not reached");
    end
    if (errors == 0) begin
      $display("UNIT PASS slot_handshake");
    end else begin
      $display("UNIT FAIL slot_handshake: %0d errors", errors);
    end
    $finish;
  end

endmodule
