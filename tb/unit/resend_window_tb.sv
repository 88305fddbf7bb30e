// ==========================================================================
// resend_window_tb.sv
// Host reset timed from status_done, record listed again
// ==========================================================================

`timescale 1ns/1ps

module resend_window_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real HOST_PERIOD = 10.0;
  localparam real RING_PERIOD = 40.0;
  localparam real CORE_PHASE  = 3.003;
  localparam real HOST_PHASE  = 1.707;
  localparam real RING_PHASE  = 6.301;
  localparam real DRIVE_DELAY = 1.0;

  // Interface datasheet, section 7: a record is listed again where
  // host_rst_n falls in the cycle of status_done[p] or in one of the next
  // LISTED_CYCLES core cycles, one fewer where the synchronizer resolves late.
  localparam int  LISTED_CYCLES = 5;
  localparam int  LEAD_LONGEST  = 16;
  localparam real OFFSETS [3]   = '{0.105, 4.255, 8.405};

  localparam real RESET_SHORTEST = 161.0;
  localparam int  SYNC_SAMPLES   = 14 * 64;
  localparam int  SETTLE_HOST    = 40;
  localparam int  TIMEOUT_CYCLES = 5000;
  localparam int  WATCHDOG_NS    = 50000000;

  localparam logic [6:0]  RING_NODE    = 7'h31;
  localparam logic [7:0]  RECORDS      = 8'h08;
  localparam logic [31:0] CTRL_ENABLED = 32'h97;
  localparam real         AMPLITUDE    = 1600.0;
  localparam real         PHASE_STEP   = 3.14159265358979 / 16.0;

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #(CORE_PHASE);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #(HOST_PHASE);
    forever begin
      host_clk = 1'b1;
      #(HOST_PERIOD / 2.0);
      host_clk = 1'b0;
      #(HOST_PERIOD / 2.0);
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------

  logic        core_rst_n      = 1'b1;
  logic        host_rst_n      = 1'b1;
  logic        ring_rst_n      = 1'b1;
  logic [11:0] p0_sample_i     = '0;
  logic [11:0] p0_sample_q     = '0;
  logic        p0_sample_valid = 1'b0;
  logic        p0_sample_last  = 1'b0;
  logic [11:0] p1_sample_i     = '0;
  logic [11:0] p1_sample_q     = '0;
  logic        p1_sample_valid = 1'b0;
  logic        p1_sample_last  = 1'b0;
  logic        host_rd_en      = 1'b0;
  logic [8:0]  host_rd_addr    = '0;
  logic [1:0]  host_rd_release = '0;
  logic [31:0] host_rd_data;
  logic        host_rd_valid;
  logic [1:0]  host_rd_ready;
  logic [1:0]  host_rd_slot;
  logic        ring_in_valid   = 1'b0;
  logic [7:0]  ring_in_data    = 8'd0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [1:0]  status_sync;
  logic [1:0]  status_busy;
  logic [1:0]  status_done;
  logic [1:0]  status_crc_ok;
  logic [9:0]  scan_out;

  coded_analyzer dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .host_clk        (host_clk),
    .host_rst_n      (host_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .p0_sample_i     (p0_sample_i),
    .p0_sample_q     (p0_sample_q),
    .p0_sample_valid (p0_sample_valid),
    .p0_sample_last  (p0_sample_last),
    .p1_sample_i     (p1_sample_i),
    .p1_sample_q     (p1_sample_q),
    .p1_sample_valid (p1_sample_valid),
    .p1_sample_last  (p1_sample_last),
    .host_rd_en      (host_rd_en),
    .host_rd_addr    (host_rd_addr),
    .host_rd_release (host_rd_release),
    .host_rd_data    (host_rd_data),
    .host_rd_valid   (host_rd_valid),
    .host_rd_ready   (host_rd_ready),
    .host_rd_slot    (host_rd_slot),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .status_sync     (status_sync),
    .status_busy     (status_busy),
    .status_done     (status_done),
    .status_crc_ok   (status_crc_ok),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (10'd0),
    .scan_out        (scan_out)
  );

  logic [1:0][1:0] slot_free;

  assign slot_free[0] = dut.u_sequencer.g_port[0].slot_free;
  assign slot_free[1] = dut.u_sequencer.g_port[1].slot_free;

  bit late;

  initial late = $test$plusargs("sync_late");

  // ------------------------------------------------------------------------
  // Errors
  // ------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("UNIT FAIL resend_window: watchdog");
    $finish;
  end

  // ------------------------------------------------------------------------
  // Record words as the core writes them
  // ------------------------------------------------------------------------

  // The image of a slot is what the core wrote into it since the bench last
  // cleared it, and the host must read back exactly those words.
  logic [31:0] image   [2][2][128];
  bit          written [2][2][128];
  int          dones   [2] = '{0, 0};

  always @(posedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (dut.rec_a_men[p] && dut.rec_a_wen[p]) begin
        image[p][dut.rec_a_addr[p][7]][dut.rec_a_addr[p][6:0]]   = dut.rec_a_din[p];
        written[p][dut.rec_a_addr[p][7]][dut.rec_a_addr[p][6:0]] = 1'b1;
      end
      if (status_done[p]) dones[p]++;
    end
  end

  task automatic clear_image(input int p, input int slot);
    for (int word = 0; word < 128; word++) written[p][slot][word] = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // Ring frames
  // ------------------------------------------------------------------------

  logic [7:0] ring_bytes [$];
  bit         ring_collect = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_collect && ring_out_valid) ring_bytes.push_back(ring_out_data);
  end

  task automatic ring_frame(input logic [7:0] frame [6]);
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b0;
    for (int index = 0; index < 6; index++) begin
      @(posedge ring_clk);
      #(DRIVE_DELAY);
      ring_in_valid = 1'b1;
      ring_in_data  = frame[index];
    end
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'd0;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    ring_frame('{{1'b1, RING_NODE}, address, data[7:0], data[15:8], data[23:16], data[31:24]});
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    ring_bytes.delete();
    ring_collect = 1'b1;
    ring_frame('{{1'b0, RING_NODE}, address, 8'd0, 8'd0, 8'd0, 8'd0});
    repeat (6) @(posedge ring_clk);
    ring_collect = 1'b0;
    if (ring_bytes.size() != 6) begin
      fail($sformatf("ring read of 0x%02h returned %0d bytes", address, ring_bytes.size()));
      data = 'x;
      return;
    end
    data = {ring_bytes[5], ring_bytes[4], ring_bytes[3], ring_bytes[2]};
  endtask

  // ------------------------------------------------------------------------
  // Samples
  // ------------------------------------------------------------------------

  task automatic drive_sample(input int p, input real phase, input bit valid, input bit last);
    logic [11:0] value_i;
    logic [11:0] value_q;
    value_i = valid ? 12'($rtoi(AMPLITUDE * $cos(phase))) : 12'd0;
    value_q = valid ? 12'($rtoi(AMPLITUDE * $sin(phase))) : 12'd0;
    if (p == 0) begin
      p0_sample_valid = valid;
      p0_sample_last  = last;
      p0_sample_i     = value_i;
      p0_sample_q     = value_q;
    end else begin
      p1_sample_valid = valid;
      p1_sample_last  = last;
      p1_sample_i     = value_i;
      p1_sample_q     = value_q;
    end
  endtask

  // a preamble cut three samples after the sync strobe, one short candidate
  task automatic burst(input int p);
    real phase;
    int  after;
    bit  symbol;
    int  waited;

    waited = 0;
    while (status_busy[p] || waited < 40) begin
      @(posedge core_clk);
      waited = status_busy[p] ? 0 : waited + 1;
    end
    phase = 0.0;
    after = -1;
    for (int index = 0; index < SYNC_SAMPLES; index++) begin
      @(posedge core_clk);
      if (status_sync[p] && after < 0) after = 0;
      #(DRIVE_DELAY);
      symbol = (index / 8) % 8 inside {2, 3, 4, 5};
      phase  = phase + (symbol ? PHASE_STEP : -PHASE_STEP);
      drive_sample(p, phase, 1'b1, after == 3);
      if (after == 3) break;
      if (after >= 0) after++;
    end
    @(posedge core_clk);
    #(DRIVE_DELAY);
    drive_sample(p, 0.0, 1'b0, 1'b0);
    if (after != 3) fail($sformatf("port %0d: no sync on a clean preamble", p));
  endtask

  task automatic wait_done(input int p, input int dones_before, output bit seen);
    int edges;
    edges = 0;
    while (dones[p] == dones_before && edges < TIMEOUT_CYCLES) begin
      @(posedge core_clk);
      edges++;
    end
    seen = dones[p] != dones_before;
    if (!seen) fail($sformatf("port %0d: no status_done for the record", p));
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
    if (!host_rd_valid) fail($sformatf("port %0d: no host_rd_valid for a read", p));
    data = host_rd_data;
  endtask

  task automatic release_pulse(input int p);
    @(negedge host_clk);
    host_rd_release[p] = 1'b1;
    @(negedge host_clk);
    host_rd_release[p] = 1'b0;
  endtask

  task automatic wait_listed(input int p, input int slot, output bit seen);
    int edges;
    edges = 0;
    while (!(host_rd_ready[p] && host_rd_slot[p] == 1'(slot)) && edges < 200) begin
      @(posedge host_clk);
      edges++;
    end
    seen = host_rd_ready[p] && host_rd_slot[p] == 1'(slot);
    if (!seen) fail($sformatf("port %0d: the host never listed slot %0d", p, slot));
  endtask

  // ------------------------------------------------------------------------
  // One case
  // ------------------------------------------------------------------------

  int cases      = 0;
  int relisted   = 0;
  int not_listed = 0;
  int outcome [2][2][LEAD_LONGEST + 1][3];

  task automatic window_case(input int p, input int slot, input int lead, input int offset_index);
    bit          seen;
    bit          expected;
    bit          listed;
    int          listings;
    int          number;
    int          dones_before;
    int          edges;
    int          mismatches;
    int          words;
    bit          ready_before;
    int          next_slot;
    logic [31:0] kept       [128];
    bit          kept_words [128];
    real         done_time;
    real         fall_time;
    logic [31:0] data;

    expected = lead <= LISTED_CYCLES - int'(late);
    if (slot_free[p] != 2'b11 || host_rd_ready[p]) begin
      fail($sformatf("port %0d: slots %b free, host_rd_ready %0b before the case", p,
                     slot_free[p], host_rd_ready[p]));
    end

    // record held by the host in slot 0, so that the next one takes slot 1
    if (slot == 1) begin
      dones_before = dones[p];
      burst(p);
      wait_done(p, dones_before, seen);
      wait_listed(p, 0, seen);
    end

    clear_image(p, slot);
    dones_before = dones[p];
    number       = dones[p] + 1;
    burst(p);
    @(posedge status_done[p]);
    done_time = $realtime;

    // host reset in cycle lead after the cycle of status_done
    repeat (lead) @(posedge core_clk);
    #(OFFSETS[offset_index]);
    fall_time  = $realtime;
    host_rst_n = 1'b0;
    #(RESET_SHORTEST + real'($urandom_range(0, 390)) / 10.0);
    host_rst_n = 1'b1;
    cases++;

    listings     = 0;
    listed       = 1'b0;
    ready_before = 1'b0;
    for (int index = 0; index < SETTLE_HOST; index++) begin
      @(posedge host_clk);
      if (host_rd_ready[p] && !ready_before) begin
        listings++;
        if (host_rd_slot[p] == 1'(slot)) listed = 1'b1;
        else fail($sformatf("port %0d: slot %0d listed after the host reset, expected slot %0d", p,
                            host_rd_slot[p], slot));
      end
      ready_before = host_rd_ready[p];
    end
    if (listings > 1) fail($sformatf("port %0d: %0d listings after the host reset", p, listings));
    outcome[p][slot][lead][offset_index] = listed;
    if (listed) relisted++;
    else not_listed++;
    $display("- port %0d slot %0d: host_rst_n falls %0.3f ns after status_done rose (cycle %0d + %0.3f ns), %s",
             p, slot, fall_time - done_time, lead, OFFSETS[offset_index],
             listed ? "listed again" : "not listed");
    if (listed != expected) begin
      fail($sformatf("port %0d slot %0d, cycle %0d + %0.3f ns after status_done: %s, expected %s", p, slot, lead,
                     OFFSETS[offset_index], listed ? "listed again" : "not listed",
                     expected ? "listed again" : "not listed"));
    end
    if (dones[p] != dones_before + 1) begin
      fail($sformatf("port %0d: %0d status_done pulses for one record", p, dones[p] - dones_before));
    end

    // The next record must take the other slot where the record was listed
    // again, and slot 0 where it was not, so that a core that freed the
    // slot of a listed record overwrites it before the host reads it.
    for (int word = 0; word < 128; word++) begin
      kept[word]       = image[p][slot][word];
      kept_words[word] = written[p][slot][word];
    end
    next_slot = listed ? 1 - slot : 0;
    clear_image(p, next_slot);
    dones_before = dones[p];
    burst(p);
    wait_done(p, dones_before, seen);

    if (listed) begin
      wait_listed(p, slot, seen);
      mismatches = 0;
      words      = 0;
      for (int word = 0; word < 128; word++) begin
        if (kept_words[word]) begin
          host_read(p, slot, word, data);
          words++;
          if (data !== kept[word]) mismatches++;
        end
      end
      host_read(p, slot, 2, data);
      if (words < 16 || mismatches != 0 || data[15:0] != 16'(number)) begin
        fail($sformatf("port %0d slot %0d: %0d of %0d words differ, record count %0d, expected %0d", p, slot,
                       mismatches, words, data[15:0], number));
      end
      release_pulse(p);
    end
    wait_listed(p, next_slot, seen);
    host_read(p, next_slot, 2, data);
    if (data[15:0] != 16'(number + 1) || !written[p][next_slot][2]) begin
      fail($sformatf("port %0d: the next record reads record count %0d in slot %0d, expected %0d", p, data[15:0],
                     next_slot, number + 1));
    end
    release_pulse(p);

    // both slots free in the core and none listed
    edges = 0;
    while ((slot_free[p] != 2'b11 || host_rd_ready[p]) && edges < 200) begin
      @(posedge core_clk);
      edges++;
    end
    if (slot_free[p] != 2'b11 || host_rd_ready[p]) begin
      fail($sformatf("port %0d: slots %b free, host_rd_ready %0b after the case", p,
                     slot_free[p], host_rd_ready[p]));
    end

    // RECORDS counts each status_done once
    repeat (8) @(posedge ring_clk);
    ring_read(8'(16 * p) + RECORDS, data);
    if (data !== 32'(dones[p])) begin
      fail($sformatf("port %0d: RECORDS reads %0d after %0d status_done pulses", p, data, dones[p]));
    end
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    #100.0;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #200.0;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    ring_write(8'h00, CTRL_ENABLED);
    ring_write(8'h10, CTRL_ENABLED);
    repeat (20) @(posedge ring_clk);

    for (int p = 0; p < 2; p++) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int lead = 0; lead <= LEAD_LONGEST; lead++) begin
          for (int index = 0; index < 3; index++) window_case(p, slot, lead, index);
        end
      end
    end

    for (int p = 0; p < 2; p++) begin
      for (int slot = 0; slot < 2; slot++) begin
        string line;
        line = $sformatf("port %0d slot %0d, cycles 0 to %0d after status_done:", p, slot, LEAD_LONGEST);
        for (int lead = 0; lead <= LEAD_LONGEST; lead++) begin
          line = {line, " ", outcome[p][slot][lead][0] ? "L" : "-", outcome[p][slot][lead][1] ? "L" : "-",
                  outcome[p][slot][lead][2] ? "L" : "-"};
        end
        $display("%s", line);
      end
    end
    $display("%s synchronizer: %0d cases, %0d listed again, %0d not listed", late ? "late" : "on-time", cases,
             relisted, not_listed);
    if (cases != 2 * 2 * (LEAD_LONGEST + 1) * 3 || relisted == 0 || not_listed == 0) fail("a case was not reached");
    if (errors == 0) $display("UNIT PASS resend_window");
    else $display("UNIT FAIL resend_window: %0d errors", errors);
    $finish;
  end

endmodule
