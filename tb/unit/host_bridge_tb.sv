// ==========================================================================
// host_bridge_tb.sv
// Unit bench of the host bridge against a slot model
// ==========================================================================

`timescale 1ns/1ps

module host_bridge_tb;

  // ------------------------------------------------------------------------
  // Clocks and reset network, as in the top level
  // ------------------------------------------------------------------------

  // The host edges fall on x.303 ns and the core edges on multiples of 5 ps,
  // so the two never meet in one time step and the bench has no races.
  logic host_clk   = 1'b0;
  logic core_clk   = 1'b0;
  logic host_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  initial begin
    #1.303;
    forever #5.0 host_clk = ~host_clk;
  end

  always #4.255 core_clk = ~core_clk;

  logic host_rst_sync_n;
  logic core_rst_sync_n;
  logic host_core_rst_n;
  logic core_host_rst_n;

  reset_sync u_host_reset (
    .clk       (host_clk),
    .arst_n    (host_rst_n),
    .test_mode (1'b0),
    .rst_n     (host_rst_sync_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_sync_n)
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
  // Design
  // ------------------------------------------------------------------------

  logic             rd_en      = 1'b0;
  logic [8:0]       rd_addr    = '0;
  logic [1:0]       rd_release = '0;
  logic [31:0]      rd_data;
  logic             rd_valid;
  logic [1:0]       rd_ready;
  logic [1:0]       rd_slot;
  logic [1:0]       rec_men;
  logic [1:0][7:0]  rec_addr;
  logic [1:0][31:0] rec_dout;
  logic [1:0]       handover_toggle;
  logic [1:0]       handover_slot;
  logic [1:0]       release_toggle;
  logic [1:0]       release_slot;

  host_bridge dut (
    .clk             (host_clk),
    .rst_n           (host_rst_sync_n),
    .core_rst_n      (host_core_rst_n),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .rd_release      (rd_release),
    .rd_data         (rd_data),
    .rd_valid        (rd_valid),
    .rd_ready        (rd_ready),
    .rd_slot         (rd_slot),
    .rec_men         (rec_men),
    .rec_addr        (rec_addr),
    .rec_dout        (rec_dout),
    .handover_toggle (handover_toggle),
    .handover_slot   (handover_slot),
    .release_toggle  (release_toggle),
    .release_slot    (release_slot)
  );

  // ------------------------------------------------------------------------
  // Record buffer port B, 5.3 ns clock to output
  // ------------------------------------------------------------------------

  logic [31:0] memory [2][256];
  int          generation [2][2];

  function automatic logic [31:0] record_word(int port, int slot, int word, int record);
    return {record[15:0], 5'd0, port[0], slot[0], word[6:0], 2'b01};
  endfunction

  logic [31:0] buffer0_dout = '0;
  logic [31:0] buffer1_dout = '0;

  assign rec_dout = {buffer1_dout, buffer0_dout};

  always @(posedge host_clk) begin
    if (rec_men[0]) begin
      buffer0_dout <= #5.3 memory[0][rec_addr[0]];
    end
  end

  always @(posedge host_clk) begin
    if (rec_men[1]) begin
      buffer1_dout <= #5.3 memory[1][rec_addr[1]];
    end
  end

  // ------------------------------------------------------------------------
  // Checks and counts
  // ------------------------------------------------------------------------

  int errors = 0;
  int reads_checked = 0;
  int handovers = 0;
  int releases_taken = 0;
  int releases_ignored = 0;
  int releases_delivered = 0;
  int same_edge = 0;
  int back_to_back = 0;
  int host_resets = 0;
  int core_resets = 0;
  int early_refused = 0;
  int core_resets_toggled = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // ------------------------------------------------------------------------
  // Core side: writes records, hands slots over and takes releases
  // ------------------------------------------------------------------------

  // block specification, section 12.6
  localparam int RESEND_EDGES = 10;

  logic [1:0] core_held [2];
  int         core_delay [2];
  int         recent [2];
  logic [1:0] release_stage1;
  logic [1:0] release_stage2;
  logic [1:0] release_seen;
  logic [1:0] handover_due;
  logic [1:0] core_toggle = '0;
  logic [1:0] core_slot;
  logic [1:0] recent_slot;
  logic [1:0] resend;
  logic [1:0] resend_slot;
  logic [1:0] resending;
  int         record_count = 0;
  int         handover_rate = 40;
  int         resends = 0;

  // releases the host has made, before and after their toggle
  logic [1:0] owed [2];
  logic [1:0] in_flight [2];

  // The peer resets are taken here as the core takes them: its own reset
  // restarts the release synchronizer and frees every slot, and the host
  // reset, seen at core edges, clears the toggle and every slot but one
  // handed over within the last ten edges, which is sent again.
  always @(posedge core_clk) begin
    logic [1:0] release_event;
    release_event = release_stage2 ^ release_seen;

    if (!core_rst_sync_n) begin
      release_stage1 = '0;
      release_stage2 = '0;
      release_seen   = '0;
      handover_due   = '0;
      core_slot      = '0;
      recent_slot    = '0;
      resend         = '0;
      resend_slot    = '0;
      resending      = '0;
      for (int port = 0; port < 2; port++) begin
        core_held[port]  = 2'b00;
        core_delay[port] = 10;
        recent[port]     = 0;
        if (!core_host_rst_n) begin
          core_toggle[port] = 1'b0;
        end
      end
    end else begin
      release_seen   = release_stage2;
      release_stage2 = release_stage1;
      release_stage1 = release_toggle;

      for (int port = 0; port < 2; port++) begin
        logic handed;
        logic slot;
        handed = 1'b0;
        slot   = release_slot[port];

        // release seen: the slot is held data at this edge
        if (release_event[port]) begin
          if (!in_flight[port][slot]) begin
            fail($sformatf("port %0d: release of slot %0d that the host never sent", port, slot));
          end
          in_flight[port][slot] = 1'b0;
          releases_delivered++;
        end

        if (!core_host_rst_n) begin
          core_toggle[port] = 1'b0;
          if (resend[port]) begin
            core_held[port] = resend_slot[port] ? 2'b10 : 2'b01;
          end else if (recent[port] != 0) begin
            core_held[port]   = recent_slot[port] ? 2'b10 : 2'b01;
            resend[port]      = 1'b1;
            resend_slot[port] = recent_slot[port];
          end else begin
            core_held[port] = 2'b00;
          end
          recent[port]    = 0;
          resending[port] = 1'b0;
        end else begin
          if (release_event[port]) begin
            if (!core_held[port][slot]) begin
              fail($sformatf("port %0d: release of slot %0d that the core holds free", port, slot));
            end
            core_held[port][slot] = 1'b0;
          end

          // hand-over, or the hand-over sent again after a host reset
          if (resend[port]) begin
            core_toggle[port] = ~core_toggle[port];
            resend[port]      = 1'b0;
            resending[port]   = 1'b1;
            recent[port]      = RESEND_EDGES;
            recent_slot[port] = resend_slot[port];
            resends++;
          end else if (handover_due[port] && !resending[port]) begin
            core_toggle[port]                = ~core_toggle[port];
            core_held[port][core_slot[port]] = 1'b1;
            handover_due[port]               = 1'b0;
            recent[port]                     = RESEND_EDGES;
            recent_slot[port]                = core_slot[port];
            handed                           = 1'b1;
          end else if (recent[port] != 0) begin
            recent[port]--;
          end else begin
            resending[port] = 1'b0;
          end
        end

        // Next record: slot first, toggle at a later edge. No slot is taken
        // while a hand-over may still be sent again, so that a slot that
        // the host releases at once is not written while it is kept for the
        // resend. The sequencer holds off for six edges only.
        if (handover_due[port] || handed || recent[port] != 0) begin
        end else if (core_delay[port] > 0) begin
          core_delay[port]--;
        end else if (core_held[port] != 2'b11) begin
          int free_slot;
          free_slot = core_held[port][0] ? 1 : 0;
          record_count++;
          generation[port][free_slot] = record_count;
          for (int word = 0; word < 128; word++) begin
            memory[port][free_slot * 128 + word] = record_word(port, free_slot, word, record_count);
          end
          core_slot[port]    = free_slot[0];
          handover_due[port] = 1'b1;
          core_delay[port]   = $urandom_range(handover_rate, 4);
        end
      end
    end
  end

  // core outputs change at the falling core edge, away from host edges
  initial begin
    handover_toggle = '0;
    handover_slot   = '0;
  end

  always @(negedge core_clk) begin
    handover_toggle <= core_toggle;
    for (int port = 0; port < 2; port++) begin
      handover_slot[port] <= (resend[port] || resending[port]) ? resend_slot[port] : core_slot[port];
    end
  end

  // ------------------------------------------------------------------------
  // Host side reference
  // ------------------------------------------------------------------------

  logic [1:0]  model_stage1;
  logic [1:0]  model_stage2;
  logic [1:0]  model_seen;
  int          model_count [2];
  logic        model_list [2][2];
  logic        pipe_valid [3];
  logic [8:0]  pipe_addr [3];
  logic [31:0] pipe_data [3];
  logic        request_en;
  logic [8:0]  request_addr;
  logic [1:0]  request_release;

  // the host reset clears all but the release toggle and its slot
  task automatic model_host_reset();
    model_stage1 = '0;
    model_stage2 = '0;
    model_seen   = '0;
    for (int port = 0; port < 2; port++) begin
      model_count[port] = 0;
      owed[port]        = 2'b00;
    end
    for (int stage = 0; stage < 3; stage++) begin
      pipe_valid[stage] = 1'b0;
    end
  endtask

  // the core reset clears all but the hand-over synchronizer
  task automatic model_core_clear();
    for (int port = 0; port < 2; port++) begin
      model_count[port] = 0;
      owed[port]        = 2'b00;
      in_flight[port]   = 2'b00;
    end
    for (int stage = 0; stage < 3; stage++) begin
      pipe_valid[stage] = 1'b0;
    end
  endtask

  // values before the edge are read here; design flops change after it
  always @(posedge host_clk) begin
    if (!host_rst_sync_n) begin
      model_host_reset();
    end else begin
      logic [1:0] handover;

      // hand-over synchronizer and seen register
      handover     = model_stage2 ^ model_seen;
      model_seen   = model_stage2;
      model_stage2 = model_stage1;
      model_stage1 = handover_toggle;

      if (!host_core_rst_n) begin
        model_core_clear();
      end else begin
        // read pipeline: taken at E, macro read at E+1, outputs after E+2
        pipe_valid[2] = pipe_valid[1];
        pipe_addr[2]  = pipe_addr[1];
        pipe_data[2]  = pipe_data[1];
        pipe_valid[1] = pipe_valid[0];
        pipe_addr[1]  = pipe_addr[0];
        pipe_data[1]  = memory[pipe_addr[0][8]][pipe_addr[0][7:0]];
        pipe_valid[0] = request_en;
        pipe_addr[0]  = request_addr;

        // slot lists
        for (int port = 0; port < 2; port++) begin
          logic removed;
          removed = request_release[port] && model_count[port] > 0;
          if (request_release[port] && !removed) begin
            releases_ignored++;
          end
          if (removed) begin
            owed[port][model_list[port][0]] = 1'b1;
            releases_taken++;
            model_list[port][0] = model_list[port][1];
            model_count[port]--;
          end
          if (handover[port] && model_count[port] == 2) begin
            fail($sformatf("port %0d: hand-over with both slots full", port));
          end else if (handover[port]) begin
            model_list[port][model_count[port]] = handover_slot[port];
            model_count[port]++;
            handovers++;
          end
          if (handover[port] && removed) begin
            same_edge++;
          end
        end
      end
    end
  end

  // outputs after the edge against the model; X is caught by a reduction,
  // because the Icarus $isunknown of an expression is always 1
  always @(negedge host_clk) begin
    if ((^{rd_valid, rd_ready, rd_slot, rec_men, release_toggle, release_slot}) === 1'bx
        || (rd_valid && (^rd_data) === 1'bx)) begin
      fail("a control output is unknown");
    end
    if (!host_rst_sync_n) begin
      if (rd_valid || rd_ready != 2'b00 || rec_men != 2'b00) begin
        fail("outputs active while the host bridge is in reset");
      end
    end else begin
      if (rd_valid != pipe_valid[2]) begin
        fail($sformatf("rd_valid %0b, expected %0b", rd_valid, pipe_valid[2]));
      end else if (rd_valid) begin
        reads_checked++;
        if (rd_data != pipe_data[2]) begin
          fail($sformatf("read of %03h gave %08h, expected %08h", pipe_addr[2], rd_data, pipe_data[2]));
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (rd_ready[port] != (model_count[port] > 0)) begin
          fail($sformatf("port %0d: rd_ready %0b with %0d full slots", port, rd_ready[port], model_count[port]));
        end else if (rd_ready[port] && rd_slot[port] != model_list[port][0]) begin
          fail($sformatf("port %0d: rd_slot %0d, expected %0d", port, rd_slot[port], model_list[port][0]));
        end
      end
    end
  end

  // Each release toggle sends a release that the host made. The slot moves
  // only while its toggle is still and the core is done. The core reset
  // clears both at host edges, and the host reset leaves them alone.
  int         since_toggle [2];
  logic [1:0] last_release_toggle;
  logic [1:0] last_release_slot;
  realtime    host_edge_time = 0;

  always @(posedge host_clk) begin
    logic host_in_reset;
    logic core_in_reset;
    host_edge_time = $realtime;
    host_in_reset  = !host_rst_sync_n;
    core_in_reset  = !host_core_rst_n;
    #0.5;
    for (int port = 0; port < 2; port++) begin
      logic moved;
      moved = release_toggle[port] != last_release_toggle[port] || release_slot[port] != last_release_slot[port];
      if (core_in_reset) begin
        if (release_toggle[port] || release_slot[port]) begin
          fail($sformatf("port %0d: release toggle %0b and slot %0d in the core reset", port, release_toggle[port], release_slot[port]));
        end
        since_toggle[port] = 6;
      end else if (host_in_reset && moved) begin
        fail($sformatf("port %0d: release toggle or slot moved in the host reset", port));
      end else if (release_toggle[port] != last_release_toggle[port]) begin
        if (release_slot[port] != last_release_slot[port]) begin
          fail($sformatf("port %0d: release slot and toggle changed together", port));
        end
        if (!owed[port][release_slot[port]]) begin
          fail($sformatf("port %0d: release toggle for slot %0d that the host did not release", port, release_slot[port]));
        end
        owed[port][release_slot[port]]      = 1'b0;
        in_flight[port][release_slot[port]] = 1'b1;
        since_toggle[port] = 1;
      end else begin
        if (release_slot[port] != last_release_slot[port] && since_toggle[port] < 6) begin
          fail($sformatf("port %0d: release slot changed %0d cycles after its toggle", port, since_toggle[port]));
        end
        since_toggle[port]++;
      end
    end
    last_release_toggle = release_toggle;
    last_release_slot   = release_slot;
  end

  always @(release_toggle or release_slot) begin
    if ($realtime != host_edge_time) begin
      fail("release toggle or slot changed between host edges");
    end
  end

  // ------------------------------------------------------------------------
  // Host driver
  // ------------------------------------------------------------------------

  int release_rate = 30;
  int read_rate    = 2;

  // inputs change at the falling edge, half a cycle from the sampling edge
  task automatic drive_random();
    request_en      = ($urandom_range(read_rate, 0) == 0);
    request_release = '0;
    for (int port = 0; port < 2; port++) begin
      if (rd_ready[port] && $urandom_range(release_rate, 0) == 0) begin
        request_release[port] = 1'b1;
      end
      if ($urandom_range(400, 0) == 0) begin
        request_release[port] = 1'b1;
      end
    end
    if (request_en) begin
      int port;
      port = $urandom_range(1, 0);
      if (rd_ready[port]) begin
        request_addr = {port[0], rd_slot[port], 7'($urandom_range(127, 0))};
      end else begin
        request_addr = 9'($urandom_range(511, 0));
      end
    end else begin
      request_addr = 9'($urandom_range(511, 0));
    end
    rd_en      = request_en;
    rd_addr    = request_addr;
    rd_release = request_release;
  endtask

  task automatic drive_idle();
    request_en      = 1'b0;
    request_addr    = '0;
    request_release = '0;
    rd_en      = 1'b0;
    rd_addr    = '0;
    rd_release = '0;
  endtask

  task automatic run_cycles(int cycles);
    repeat (cycles) begin
      @(negedge host_clk);
      drive_random();
    end
  endtask

  // a release at consecutive edges while both slots are full
  task automatic double_release(int port);
    int waited;
    waited = 0;
    while (!(rd_ready[port] && model_count[port] == 2) && waited < 2000) begin
      @(negedge host_clk);
      request_en      = 1'b0;
      request_release = '0;
      rd_en      = 1'b0;
      rd_release = '0;
      waited++;
    end
    if (waited >= 2000) begin
      fail($sformatf("port %0d: both slots never became full (core holds %b, listed %0d, owed %b, delay %0d)", port, core_held[port], model_count[port], owed[port], core_delay[port]));
    end else begin
      back_to_back++;
      request_release = '0;
      request_release[port] = 1'b1;
      rd_release = request_release;
      @(negedge host_clk);
      rd_release = request_release;
      @(negedge host_clk);
      drive_idle();
    end
  endtask

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  // a request at each of the first three host edges after the reset port
  // rises: only the third is taken
  task automatic host_reset_directed(real low_ns);
    int valids;
    logic [8:0] first_addr;
    host_resets++;
    @(negedge host_clk);
    drive_idle();
    #1.0;
    host_rst_n = 1'b0;
    #(low_ns);
    @(negedge host_clk);
    host_rst_n = 1'b1;
    valids = 0;
    first_addr = '0;
    for (int cycle = 1; cycle <= 8; cycle++) begin
      if (cycle <= 3) begin
        request_en   = 1'b1;
        request_addr = 9'(cycle);
      end else begin
        request_en   = 1'b0;
        request_addr = '0;
      end
      rd_en   = request_en;
      rd_addr = request_addr;
      @(negedge host_clk);
      if (rd_valid) begin
        valids++;
        first_addr = pipe_addr[2];
      end
    end
    if (valids != 1 || first_addr != 9'd3) begin
      fail($sformatf("after a host reset %0d requests were taken, the first at %03h", valids, first_addr));
    end else begin
      early_refused++;
    end
  endtask

  task automatic core_reset(real low_ns);
    core_resets++;
    #($urandom_range(90, 1) * 0.1 + 0.011);
    if (handover_toggle != 2'b00) begin
      core_resets_toggled++;
    end
    core_rst_n = 1'b0;
    #(low_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic host_reset(real low_ns);
    host_resets++;
    #($urandom_range(90, 1) * 0.1 + 0.011);
    host_rst_n = 1'b0;
    #(low_ns);
    host_rst_n = 1'b1;
  endtask

  // a host reset that the core sees a given number of core edges after a
  // hand-over
  task automatic host_reset_after_handover(int edges);
    logic [1:0] toggle;
    host_resets++;
    toggle = handover_toggle;
    wait (handover_toggle != toggle);
    repeat (edges) @(posedge core_clk);
    #($urandom_range(80, 1) * 0.1 + 0.011);
    host_rst_n = 1'b0;
    #160.0;
    host_rst_n = 1'b1;
  endtask

  // requests while the core is in reset are not taken
  task automatic core_reset_requests();
    int valids;
    core_resets++;
    @(negedge host_clk);
    core_rst_n = 1'b0;
    valids = 0;
    repeat (3) @(negedge host_clk);
    for (int cycle = 0; cycle < 14; cycle++) begin
      rd_en   = 1'b1;
      rd_addr = 9'($urandom_range(511, 0));
      request_en   = 1'b1;
      request_addr = rd_addr;
      @(negedge host_clk);
      valids += rd_valid;
    end
    drive_idle();
    core_rst_n = 1'b1;
    if (valids != 0) begin
      fail("a request was taken while the core was in reset");
    end else begin
      early_refused++;
    end
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    model_host_reset();
    model_core_clear();
    for (int port = 0; port < 2; port++) begin
      since_toggle[port] = 6;
      for (int word = 0; word < 256; word++) begin
        memory[port][word] = '0;
      end
    end
    last_release_toggle = '0;
    last_release_slot   = '0;
    drive_idle();

    #200;
    core_rst_n = 1'b1;
    #37;
    host_rst_n = 1'b1;

    // ordinary traffic, then a host that releases seldom
    run_cycles(20000);
    release_rate = 200;
    run_cycles(10000);
    release_rate = 30;

    // releases at consecutive edges, releases with both slots full
    for (int round = 0; round < 20; round++) begin
      double_release(round % 2);
      run_cycles(200);
    end

    // a core that hands over as soon as a slot is free
    handover_rate = 4;
    release_rate  = 2;
    run_cycles(20000);
    handover_rate = 40;
    release_rate  = 30;

    // each reset alone in mid-traffic, at the minimum length and longer
    for (int round = 0; round < 40; round++) begin
      fork
        run_cycles(300);
        begin
          #($urandom_range(2000, 100) * 1.0);
          if (round % 2 == 0) begin
            host_reset(160.0 + $urandom_range(3, 0) * 83.0);
          end else begin
            core_reset(160.0 + $urandom_range(3, 0) * 83.0);
          end
        end
      join
      run_cycles(500);
    end

    // host resets close after a hand-over, on both sides of the resend window
    for (int round = 0; round < 26; round++) begin
      fork
        run_cycles(300);
        host_reset_after_handover(round % 13);
      join
      run_cycles(500);
    end

    // both resets together, from a random state
    for (int round = 0; round < 10; round++) begin
      fork
        run_cycles(300);
        begin
          #($urandom_range(2000, 100) * 1.0);
          fork
            host_reset(160.0);
            core_reset(160.0);
          join
        end
      join
      run_cycles(500);
    end

    // access in the first cycles after a reset
    for (int round = 0; round < 5; round++) begin
      host_reset_directed(160.0);
      run_cycles(300);
      core_reset_requests();
      run_cycles(300);
    end

    // every release the host made reaches the core
    drive_idle();
    repeat (200) @(negedge host_clk);
    for (int port = 0; port < 2; port++) begin
      if (owed[port] != 2'b00 || in_flight[port] != 2'b00) begin
        fail($sformatf("port %0d: releases never reached the core", port));
      end
    end

    $display("reads %0d, hand-overs %0d, releases %0d taken, %0d ignored, %0d delivered",
             reads_checked, handovers, releases_taken, releases_ignored, releases_delivered);
    $display("same-edge hand-over and release %0d, back-to-back releases %0d, resets host %0d core %0d, refused early requests %0d",
             same_edge, back_to_back, host_resets, core_resets, early_refused);
    $display("hand-overs sent again after a host reset %0d, core resets with a hand-over toggle high %0d",
             resends, core_resets_toggled);
    if (reads_checked < 1000 || handovers < 100 || same_edge == 0 || releases_ignored == 0 || back_to_back < 20 || early_refused < 10
        || resends < 5 || core_resets_toggled < 5) begin
      fail("a case was not reached");
    end
    if (errors == 0) begin
      $display("UNIT PASS host_bridge");
    end else begin
      $display("UNIT FAIL host_bridge: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("UNIT FAIL host_bridge: watchdog");
    $finish;
  end

endmodule
