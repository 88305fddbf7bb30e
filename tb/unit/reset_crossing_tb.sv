// ==========================================================================
// reset_crossing_tb.sv
// Foreign resets at sub-cycle times against each receiving clock
// ==========================================================================

`timescale 1ns/1ps

module reset_crossing_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real HOST_PERIOD = 10.0;
  localparam real RING_PERIOD = 40.0;
  localparam real CORE_PHASE  = 3.003;
  localparam real HOST_PHASE  = 1.707;
  localparam real RING_PHASE  = 6.301;
  localparam real DRIVE_DELAY = 1.0;

  // Each phase sweeps the reset's assertion over a period of the clock that
  // receives it, in 0.1 ns steps after a core edge or 0.2 ns steps after a
  // host edge, then adds assertions at random offsets.
  localparam int  CORE_STEPS    = 84;
  localparam int  HOST_POINTS   = 50;
  localparam int  RANDOM_POINTS = 16;

  // interface datasheet, section 7: at least 160 ns
  localparam real RESET_SHORTEST = 161.0;
  localparam real RESET_LONGEST  = 200.0;

  localparam int  WAIT_SLOT      = 2;
  localparam int  SYNC_SAMPLES   = 14 * 64;
  localparam int  DONE_TIMEOUT   = 5000;
  localparam int  REPORTS        = 3;
  localparam real FOREIGN_WINDOW = 300.0;
  localparam int  WATCHDOG_NS    = 10000000;

  localparam logic [6:0] RING_NODE      = 7'h31;
  localparam logic [7:0] RECORDS_PORT0  = 8'h08;
  localparam logic [31:0] CTRL_ENABLED  = 32'h97;
  localparam real        AMPLITUDE      = 1600.0;
  localparam real        PHASE_STEP     = 3.14159265358979 / 16.0;

  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_HOST = 1;
  localparam int DOMAIN_RING = 2;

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
  logic [7:0]  ring_in_data    = RECORDS_PORT0;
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

  logic [1:0]      waiting;
  logic [1:0]      slot_taken;
  logic [1:0]      decoder_start;
  logic [1:0][1:0] slot_free;

  assign waiting[0]       = (dut.u_sequencer.g_port[0].u_context.state == WAIT_SLOT);
  assign waiting[1]       = (dut.u_sequencer.g_port[1].u_context.state == WAIT_SLOT);
  assign slot_taken[0]    = dut.u_sequencer.g_port[0].u_context.slot_taken;
  assign slot_taken[1]    = dut.u_sequencer.g_port[1].u_context.slot_taken;
  assign decoder_start    = dut.dec_start;
  assign slot_free[0]     = dut.u_sequencer.g_port[0].slot_free;
  assign slot_free[1]     = dut.u_sequencer.g_port[1].slot_free;

  logic [1:0] handover_toggle;
  logic [1:0] handover_slot;
  logic [1:0] taken_slot;

  assign handover_toggle = dut.handover_toggle;
  assign handover_slot   = dut.handover_slot;
  assign taken_slot[0]   = dut.u_sequencer.g_port[0].u_context.slot;
  assign taken_slot[1]   = dut.u_sequencer.g_port[1].u_context.slot;

  logic [1:0] list_handover;

  assign list_handover[0] = dut.u_host.port_slots[0].u_list.handover;
  assign list_handover[1] = dut.u_host.port_slots[1].u_list.handover;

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
    $display("UNIT FAIL reset_crossing: watchdog");
    $finish;
  end

  // ------------------------------------------------------------------------
  // Edge monitor
  // ------------------------------------------------------------------------

  // A signal that feeds registers of one domain may change only in the time
  // step of that domain's rising edge, or where the domain's own reset port
  // falls, since its own reset clears it at once.
  real edge_time    [3] = '{-1.0, -1.0, -1.0};
  real reset_fall   [3] = '{-1.0, -1.0, -1.0};
  real foreign_fall [3] = '{-1.0e9, -1.0e9, -1.0e9};
  bit  watching         = 1'b0;

  always @(posedge core_clk) edge_time[DOMAIN_CORE] = $realtime;
  always @(posedge host_clk) edge_time[DOMAIN_HOST] = $realtime;
  always @(posedge ring_clk) edge_time[DOMAIN_RING] = $realtime;

  always @(negedge core_rst_n) note_fall(DOMAIN_CORE);
  always @(negedge host_rst_n) note_fall(DOMAIN_HOST);
  always @(negedge ring_rst_n) note_fall(DOMAIN_RING);

  task automatic note_fall(input int domain);
    reset_fall[domain] = $realtime;
    for (int other = 0; other < 3; other++) begin
      if (other != domain) foreign_fall[other] = $realtime;
    end
  endtask

  localparam int SITES = 11;

  string site_name [SITES] = '{
    "u_sequencer.g_port[0].slot_free", "u_sequencer.g_port[1].slot_free", "u_config.acknowledge",
    "host_rd_ready", "host_rd_slot", "host_rd_valid", "u_host.rec_men",
    "u_ring.request", "u_ring.u_registers.records", "u_ring.u_registers.overruns", "u_ring.u_registers.read_data"};
  int    site_domain [SITES] = '{DOMAIN_CORE, DOMAIN_CORE, DOMAIN_CORE,
                                 DOMAIN_HOST, DOMAIN_HOST, DOMAIN_HOST, DOMAIN_HOST,
                                 DOMAIN_RING, DOMAIN_RING, DOMAIN_RING, DOMAIN_RING};
  int    site_changes  [SITES];
  int    site_near     [SITES];
  int    site_between  [SITES];
  string phase_name = "start-up";

  initial begin
    foreach (site_changes[site]) begin
      site_changes[site] = 0;
      site_near[site]    = 0;
      site_between[site] = 0;
    end
  end

  task automatic changed(input int site);
    int domain;
    if (!watching) return;
    domain = site_domain[site];
    site_changes[site]++;
    if ($realtime - foreign_fall[domain] < FOREIGN_WINDOW) site_near[site]++;
    if ($realtime == edge_time[domain] || $realtime == reset_fall[domain]) return;
    site_between[site]++;
    errors++;
    if (site_between[site] <= REPORTS) begin
      $display("ERROR at %0.3f ns: %s changed %0.3f ns after the last %s edge (%s)", $realtime, site_name[site],
               $realtime - edge_time[domain], domain == DOMAIN_CORE ? "core" : domain == DOMAIN_HOST ? "host" : "ring",
               phase_name);
    end
  endtask

  always @(dut.u_sequencer.g_port[0].slot_free) changed(0);
  always @(dut.u_sequencer.g_port[1].slot_free) changed(1);
  always @(dut.u_config.acknowledge)            changed(2);
  always @(host_rd_ready)                       changed(3);
  always @(host_rd_slot)                        changed(4);
  always @(host_rd_valid)                       changed(5);
  always @(dut.u_host.rec_men)                  changed(6);
  always @(dut.u_ring.request)                  changed(7);
  always @(dut.u_ring.u_registers.records)      changed(8);
  always @(dut.u_ring.u_registers.overruns)     changed(9);
  always @(dut.u_ring.u_registers.read_data)    changed(10);

  // ------------------------------------------------------------------------
  // Per-port counts of the waiting packet's outcome
  // ------------------------------------------------------------------------

  int decoder_starts [2] = '{0, 0};
  int slot_takes     [2] = '{0, 0};
  int dones          [2] = '{0, 0};
  int handed_count   [2] = '{0, 0};
  bit slot_taken_before [2] = '{1'b0, 1'b0};

  // slots whose record the host has yet to read back and release
  logic [1:0] host_owned [2] = '{2'b00, 2'b00};

  always @(posedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (decoder_start[p]) decoder_starts[p]++;
      if (slot_taken[p] && !slot_taken_before[p]) begin
        slot_takes[p]++;
        if (host_owned[p][taken_slot[p]]) begin
          fail($sformatf("port %0d: the next packet took slot %0d before the host released its record",
                         p, taken_slot[p]));
        end
      end
      slot_taken_before[p] = slot_taken[p];
      if (status_done[p]) begin
        dones[p]++;
        handed_count[p]++;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Ring frames
  // ------------------------------------------------------------------------

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [7:0] frame [6];
    frame = '{{1'b1, RING_NODE}, address, data[7:0], data[15:8], data[23:16], data[31:24]};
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
    ring_in_data  = RECORDS_PORT0;
  endtask

  task automatic enable_ports();
    ring_write(8'h00, CTRL_ENABLED);
    ring_write(8'h10, CTRL_ENABLED);
    repeat (20) @(posedge ring_clk);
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

  // A preamble at 250 kHz deviation, cut three samples after the sync strobe,
  // so that the burst closes with one candidate, whose decode ends short.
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

  // twelve preamble repeats into a busy port, which drops them as an overrun
  task automatic drop_burst(input int p);
    real phase;
    bit  symbol;

    phase = 0.0;
    for (int index = 0; index < 12 * 64; index++) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      symbol = (index / 8) % 8 inside {2, 3, 4, 5};
      phase  = phase + (symbol ? PHASE_STEP : -PHASE_STEP);
      drive_sample(p, phase, 1'b1, index == 12 * 64 - 1);
    end
    @(posedge core_clk);
    #(DRIVE_DELAY);
    drive_sample(p, 0.0, 1'b0, 1'b0);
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

  bit reading = 1'b0;

  // a read every host cycle, so that port B and the read data are busy
  always @(negedge host_clk) begin
    if (reading) begin
      host_rd_en   = 1'b1;
      host_rd_addr = {host_rd_addr[8] ^ 1'b1, 1'b1, 7'd2};
    end
  end

  // ------------------------------------------------------------------------
  // Reset helpers
  // ------------------------------------------------------------------------

  function automatic real reset_length();
    return RESET_SHORTEST + real'($urandom_range(0, 390)) / 10.0;
  endfunction

  // a random offset within a period, ending in 5 ps so that it meets no edge
  function automatic real random_offset(input real period);
    int picoseconds;
    picoseconds = $urandom_range(10, int'(period * 100.0) - 10) * 10 + 5;
    return real'(picoseconds) / 1000.0;
  endfunction

  task automatic pulse_reset(input int domain, input real length);
    if (domain == DOMAIN_CORE) core_rst_n = 1'b0;
    else if (domain == DOMAIN_HOST) host_rst_n = 1'b0;
    else ring_rst_n = 1'b0;
    #(length);
    if (domain == DOMAIN_CORE) core_rst_n = 1'b1;
    else if (domain == DOMAIN_HOST) host_rst_n = 1'b1;
    else ring_rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------------
  // Host resets with both slots of each port full and a packet waiting
  // ------------------------------------------------------------------------

  int host_points   = 0;
  int waits_checked = 0;

  task automatic fill_port(input int p, input int bursts);
    for (int index = 0; index < bursts; index++) burst(p);
    while (!waiting[p]) @(posedge core_clk);
  endtask

  // the waiting packet takes one slot, starts its decoder once, and hands over
  task automatic waiting_outcome(input int p);
    int edges;

    edges = 0;
    while (dones[p] == 0 && edges < DONE_TIMEOUT) begin
      @(posedge core_clk);
      edges++;
    end
    if (dones[p] == 0) begin
      fail($sformatf("port %0d: the waiting packet never handed over its record after the host reset", p));
      return;
    end
    repeat (3) @(posedge core_clk);
    if (status_busy[p]) fail($sformatf("port %0d: status_busy still high after the record", p));
    if (slot_takes[p] != 1 || decoder_starts[p] != 1 || dones[p] != 1) begin
      fail($sformatf("port %0d: after the host reset %0d slot takes, %0d decoder starts, %0d records, expected one each",
                     p, slot_takes[p], decoder_starts[p], dones[p]));
    end

    edges = 0;
    while (!host_rd_ready[p] && edges < 200) begin
      @(posedge host_clk);
      edges++;
    end
    if (!host_rd_ready[p] || host_rd_slot[p] != 1'b0) begin
      fail($sformatf("port %0d: host_rd_ready %0b, host_rd_slot %0d after the host reset, expected slot 0",
                     p, host_rd_ready[p], host_rd_slot[p]));
    end
    waits_checked++;
  endtask

  task automatic check_record_count(input int p);
    logic [31:0] data;
    host_read(p, 0, 2, data);
    if (data[15:0] != 16'(handed_count[p])) begin
      fail($sformatf("port %0d: slot 0 holds record %0d, expected record %0d", p, data[15:0], handed_count[p]));
    end
  endtask

  task automatic host_point(input real offset);
    real length;

    if (waiting != 2'b11 || host_rd_ready != 2'b11) begin
      fail($sformatf("a port is not waiting with both slots full before the host reset (waiting %b, ready %b)",
                     waiting, host_rd_ready));
    end
    decoder_starts = '{0, 0};
    slot_takes     = '{0, 0};
    dones          = '{0, 0};
    length = reset_length();

    @(posedge core_clk);
    #(offset);
    host_points++;
    fork
      pulse_reset(DOMAIN_HOST, length);
      waiting_outcome(0);
      waiting_outcome(1);
    join
    check_record_count(0);
    check_record_count(1);
    fork
      fill_port(0, 2);
      fill_port(1, 2);
    join
  endtask

  // ------------------------------------------------------------------------
  // Core resets while the host reads and a request crosses to the ring
  // ------------------------------------------------------------------------

  int core_points   = 0;
  int request_high  = 0;
  int slot_one      = 0;

  // Both slots full, a third packet waiting and a preamble dropped as an
  // overrun; the release of slot 0 lets the waiting packet in, so that the
  // host lists slot 1 and then slot 0.
  task automatic list_slot_one(input int p);
    burst(p);
    burst(p);
    burst(p);
    while (!waiting[p]) @(posedge core_clk);
    drop_burst(p);
    while (handed_count[p] < 2) @(posedge core_clk);
    repeat (20) @(posedge host_clk);
    release_pulse(p);
    while (handed_count[p] < 3) @(posedge core_clk);
    repeat (20) @(posedge host_clk);
  endtask

  task automatic core_point(input real offset);
    real length;

    fork
      list_slot_one(0);
      list_slot_one(1);
    join
    if (host_rd_ready == 2'b11 && host_rd_slot == 2'b11) slot_one++;

    reading = 1'b1;
    repeat (4) @(posedge host_clk);
    @(posedge dut.u_ring.request);
    @(posedge host_clk);
    #(offset);
    if (dut.u_ring.request) request_high++;
    core_points++;
    length = reset_length();
    pulse_reset(DOMAIN_CORE, length);
    repeat (3) @(posedge host_clk);
    if (host_rd_ready != 2'b00) fail("host_rd_ready still high after the core reset");
    @(negedge host_clk);
    reading    = 1'b0;
    host_rd_en = 1'b0;
    handed_count = '{0, 0};

    // the configuration copies come back from the ring within 12 ring cycles
    repeat (30) @(posedge ring_clk);
  endtask

  // ------------------------------------------------------------------------
  // Ring resets while an acknowledge is seen in the core
  // ------------------------------------------------------------------------

  int ring_points      = 0;
  int acknowledge_high = 0;

  task automatic ring_point(input real offset);
    @(posedge dut.u_config.acknowledge);
    #(offset);
    if (dut.u_config.acknowledge) acknowledge_high++;
    ring_points++;
    pulse_reset(DOMAIN_RING, reset_length());
    repeat (20) @(posedge ring_clk);
  endtask

  // ------------------------------------------------------------------------
  // Host resets just after a hand-over
  // ------------------------------------------------------------------------

  // A host reset that lands between core edges n and n + 1 after the
  // hand-over toggle is seen by the sequencer at edge n + 3, or at n + 4
  // when the peer synchronizer resolves late. A hand-over made within ten
  // core edges before that edge is sent again, so lead 7 may give either
  // outcome.
  localparam int RESEND_WINDOW    = 10;
  localparam int PEER_SYNC_EDGES  = 2;
  localparam int LEAD_LONGEST     = 14;
  localparam int SETTLE_HOST      = 40;
  localparam int RELEASE_TIMEOUT  = 200;

  // Lead 0 and the three leads around the boundary are also taken at
  // three further offsets within the core period.
  localparam real SUBCYCLE_OFFSETS [3] = '{0.105, 4.255, 8.405};
  localparam int  RESEND_CASES         = 2 * (LEAD_LONGEST + 1 + 4 * 3);

  localparam int OUTCOME_SENT    = 0;
  localparam int OUTCOME_DROPPED = 1;
  localparam int OUTCOME_EITHER  = 2;

  int resend_cases   = 0;
  int resend_sent    = 0;
  int resend_dropped = 0;
  int boundary_sent  = 0;
  int boundary_cases = 0;
  int resend_errors  = 0;
  int resend_lost    = 0;
  int resend_twice   = 0;

  // Hand-overs taken by each host list, since the list can hold a second
  // copy of a record out of the host's sight.
  int list_takes [2] = '{0, 0};

  always @(posedge host_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (list_handover[p]) list_takes[p]++;
    end
  end

  function automatic int expected_outcome(input int lead);
    int seen_earliest;
    seen_earliest = lead + 1 + PEER_SYNC_EDGES;
    if (seen_earliest + 1 <= RESEND_WINDOW) return OUTCOME_SENT;
    if (seen_earliest > RESEND_WINDOW) return OUTCOME_DROPPED;
    return OUTCOME_EITHER;
  endfunction

  task automatic wait_handover(input int p, input logic previous_toggle, output bit seen);
    int edges;
    edges = 0;
    while (handover_toggle[p] == previous_toggle && edges < 2 * DONE_TIMEOUT) begin
      @(handover_toggle or posedge core_clk);
      edges++;
    end
    seen = (handover_toggle[p] != previous_toggle);
    if (!seen) fail($sformatf("port %0d: no hand-over toggle", p));
  endtask

  task automatic wait_head(input int p, input logic slot, output bit seen);
    int edges;
    edges = 0;
    while (!(host_rd_ready[p] && host_rd_slot[p] == slot) && edges < RELEASE_TIMEOUT) begin
      @(posedge host_clk);
      edges++;
    end
    seen = host_rd_ready[p] && host_rd_slot[p] == slot;
    if (!seen) fail($sformatf("port %0d: the host list never showed slot %0d", p, slot));
  endtask

  task automatic check_record_word(input int p, input logic slot, input int number, input string what);
    logic [31:0] data;
    host_read(p, slot, 2, data);
    if (data[15:0] != 16'(number)) begin
      fail($sformatf("port %0d: slot %0d holds record %0d, expected record %0d (%s)", p, slot, data[15:0], number,
                     what));
    end
  endtask

  task automatic resend_case(input int p, input int lead, input real offset);
    int    outcome;
    int    number;
    int    listings;
    int    edges;
    real   length;
    logic  previous_toggle;
    logic  ready_before;
    bit    listed_before;
    bit    seen;
    bit    sent;
    int    errors_before;

    errors_before = errors;
    outcome = expected_outcome(lead);
    if (slot_free[p] != 2'b11 || host_rd_ready[p]) begin
      fail($sformatf("port %0d: slots %b free, host_rd_ready %0b before the case, expected both free and none listed",
                     p, slot_free[p], host_rd_ready[p]));
    end
    number   = handed_count[p] + 1;
    dones[p] = 0;

    // record into slot 0, then the host reset
    previous_toggle = handover_toggle[p];
    burst(p);
    wait_handover(p, previous_toggle, seen);
    if (!seen) return;
    if ($realtime != edge_time[DOMAIN_CORE]) fail($sformatf("port %0d: hand-over toggle between core edges", p));
    if (handover_slot[p] != 1'b0) fail($sformatf("port %0d: record handed over in slot 1, expected slot 0", p));
    host_owned[p][0] = 1'b1;
    repeat (lead) @(posedge core_clk);
    #(offset);
    resend_cases++;
    listed_before = host_rd_ready[p] && host_rd_slot[p] == 1'b0;
    if (outcome == OUTCOME_DROPPED && !listed_before) begin
      fail($sformatf("port %0d: lead %0d, the host had not listed the record before its reset", p, lead));
    end
    length = reset_length();
    pulse_reset(DOMAIN_HOST, length);
    if (host_rd_ready[p]) fail($sformatf("port %0d: host_rd_ready high at the end of the host reset", p));
    list_takes[p] = 0;

    // listings while the host side leaves reset
    listings     = 0;
    ready_before = 1'b0;
    for (int index = 0; index < SETTLE_HOST; index++) begin
      @(posedge host_clk);
      if (host_rd_ready[p] && !ready_before) begin
        listings++;
        if (host_rd_slot[p] != 1'b0) begin
          fail($sformatf("port %0d: slot %0d listed after the host reset, expected slot 0", p, host_rd_slot[p]));
        end
      end
      ready_before = host_rd_ready[p];
    end
    sent = (listings != 0);
    if (listings > 1) fail($sformatf("port %0d: the record was listed %0d times after the host reset", p, listings));
    if (outcome == OUTCOME_SENT && !sent) begin
      resend_lost++;
      fail($sformatf("port %0d: lead %0d edges + %0.3f ns, the record handed over before the host reset never reached the host",
                     p, lead, offset));
    end
    if (outcome == OUTCOME_DROPPED && sent) begin
      resend_twice++;
      fail($sformatf("port %0d: lead %0d edges + %0.3f ns, a record that the host had listed before its reset was sent again",
                     p, lead, offset));
    end
    if (outcome == OUTCOME_EITHER) begin
      boundary_cases++;
      if (sent) boundary_sent++;
    end
    if (sent) resend_sent++;
    else resend_dropped++;
    if (dones[p] != 1) fail($sformatf("port %0d: status_done pulsed %0d times for one record", p, dones[p]));

    // A record sent again keeps its slot, so the next packet takes slot 1.
    // A dropped one leaves both slots free, so the next packet takes slot 0.
    if (sent) begin
      if (slot_free[p] != 2'b10) begin
        fail($sformatf("port %0d: slots %b free after the record was sent again, expected 10", p, slot_free[p]));
      end
      check_record_word(p, 1'b0, number, "sent again");
    end else begin
      host_owned[p][0] = 1'b0;
      if (slot_free[p] != 2'b11) begin
        fail($sformatf("port %0d: slots %b free after the record was dropped, expected 11", p, slot_free[p]));
      end
    end

    // next packet
    previous_toggle = handover_toggle[p];
    burst(p);
    wait_handover(p, previous_toggle, seen);
    if (!seen) return;
    if (list_takes[p] != int'(sent)) begin
      fail($sformatf("port %0d: the host list took %0d hand-overs after its reset, expected %0d", p, list_takes[p],
                     sent));
    end
    if (handover_slot[p] != sent) begin
      fail($sformatf("port %0d: next record handed over in slot %0d, expected slot %0d", p, handover_slot[p], sent));
    end
    repeat (20) @(posedge host_clk);
    if (sent) begin
      wait_head(p, 1'b0, seen);
      check_record_word(p, 1'b0, number, "after the next packet");
      release_pulse(p);
      host_owned[p][0] = 1'b0;
      wait_head(p, 1'b1, seen);
      check_record_word(p, 1'b1, number + 1, "next packet");
    end else begin
      wait_head(p, 1'b0, seen);
      check_record_word(p, 1'b0, number + 1, "next packet");
    end
    release_pulse(p);

    // both slots free and nothing listed again
    edges = 0;
    while ((slot_free[p] != 2'b11 || host_rd_ready[p]) && edges < RELEASE_TIMEOUT) begin
      @(posedge core_clk);
      edges++;
    end
    repeat (4 * RESEND_WINDOW) @(posedge core_clk);
    if (slot_free[p] != 2'b11 || host_rd_ready[p]) begin
      fail($sformatf("port %0d: slots %b free, host_rd_ready %0b after both releases", p, slot_free[p],
                     host_rd_ready[p]));
    end
    if (dones[p] != 2) fail($sformatf("port %0d: status_done pulsed %0d times for two records", p, dones[p]));
    if (list_takes[p] != int'(sent) + 1) begin
      fail($sformatf("port %0d: the host list took %0d hand-overs after its reset, expected %0d", p, list_takes[p],
                     int'(sent) + 1));
    end
    repeat (10) @(posedge ring_clk);
    if (handed_count[p] != number + 1 || dut.u_ring.u_registers.records[p] != 16'(number + 1)) begin
      fail($sformatf("port %0d: RECORDS reads %0d after %0d status_done pulses, expected %0d", p,
                     dut.u_ring.u_registers.records[p], handed_count[p], number + 1));
    end

    if (errors != errors_before) begin
      resend_errors += errors - errors_before;
      $display("resend case port %0d, lead %0d edges + %0.3f ns: %0d errors", p, lead, offset, errors - errors_before);
    end
  endtask

  // These cases run in a process of their own, since Verilator splits a long
  // process into functions that lose the synchronization of its forks.
  bit resends_started  = 1'b0;
  bit resends_finished = 1'b0;

  initial begin
    wait (resends_started);
    resend_cases_of(0);
    resend_cases_of(1);
    resends_finished = 1'b1;
  end

  task automatic resend_cases_of(input int p);
    for (int lead = 0; lead <= LEAD_LONGEST; lead++) resend_case(p, lead, 1.005);
    for (int index = 0; index < 3; index++) begin
      resend_case(p, 0, SUBCYCLE_OFFSETS[index]);
      for (int lead = RESEND_WINDOW - PEER_SYNC_EDGES - 2; lead <= RESEND_WINDOW - PEER_SYNC_EDGES; lead++) begin
        resend_case(p, lead, SUBCYCLE_OFFSETS[index]);
      end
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
    enable_ports();
    watching = 1'b1;

    phase_name = "resends";
    resends_started = 1'b1;
    wait (resends_finished);

    phase_name = "host resets";
    fork
      fill_port(0, 3);
      fill_port(1, 3);
    join
    for (int step = 1; step <= CORE_STEPS; step++) host_point(0.1 * step);
    for (int index = 0; index < RANDOM_POINTS; index++) host_point(random_offset(CORE_PERIOD));

    // The first core reset only clears the waiting packets, so that each
    // later one finds slot 1 listed.
    phase_name = "core resets";
    @(posedge core_clk);
    #(2.5);
    pulse_reset(DOMAIN_CORE, RESET_LONGEST);
    handed_count = '{0, 0};
    repeat (30) @(posedge ring_clk);
    for (int step = 1; step <= HOST_POINTS; step++) core_point(0.1 * (2 * step - 1));
    for (int index = 0; index < RANDOM_POINTS; index++) core_point(random_offset(HOST_PERIOD));

    phase_name = "ring resets";
    for (int step = 1; step <= CORE_STEPS; step++) ring_point(0.1 * step);
    for (int index = 0; index < RANDOM_POINTS; index++) ring_point(random_offset(CORE_PERIOD));
    repeat (10) @(posedge ring_clk);

    $display("host resets after a hand-over %0d: %0d sent again, %0d dropped, %0d of %0d at the boundary sent again; %0d lost, %0d listed before and sent again, %0d errors",
             resend_cases, resend_sent, resend_dropped, boundary_sent, boundary_cases, resend_lost, resend_twice,
             resend_errors);
    $display("host resets %0d, waiting packets checked %0d; core resets %0d, %0d with slot 1 listed, %0d with a ring request high; ring resets %0d, %0d with an acknowledge high",
             host_points, waits_checked, core_points, slot_one, request_high, ring_points, acknowledge_high);
    foreach (site_name[site]) begin
      $display("%-32s %6d changes, %5d within %0.0f ns of another domain's reset, %4d between edges",
               site_name[site], site_changes[site], site_near[site], FOREIGN_WINDOW, site_between[site]);
      if (site_near[site] == 0) fail($sformatf("%s never changed after a reset of another domain", site_name[site]));
    end
    if (waits_checked != 2 * host_points || slot_one != core_points || request_high != core_points
        || acknowledge_high != ring_points || resend_cases != RESEND_CASES || resend_sent == 0 || resend_dropped == 0) begin
      fail("a case was not reached");
    end
    if (errors == 0) $display("UNIT PASS reset_crossing");
    else $display("UNIT FAIL reset_crossing: %0d errors", errors);
    $finish;
  end

endmodule
