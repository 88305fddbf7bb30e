// ==========================================================================
// trace_harness.sv
// Output trace of the analyzer over a case's stimulus
// ==========================================================================

`timescale 1ns/1ps

module trace_harness;

  // ------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic host_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  always #4.255 core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #5.0 host_clk = ~host_clk;
  end
  initial begin
    #2.7;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------

  logic [11:0] p0_sample_i = '0;
  logic [11:0] p0_sample_q = '0;
  logic        p0_sample_valid = 1'b0;
  logic        p0_sample_last = 1'b0;
  logic [11:0] p1_sample_i = '0;
  logic [11:0] p1_sample_q = '0;
  logic        p1_sample_valid = 1'b0;
  logic        p1_sample_last = 1'b0;
  logic        host_rd_en = 1'b0;
  logic [8:0]  host_rd_addr = '0;
  logic [1:0]  host_rd_release = '0;
  logic [31:0] host_rd_data;
  logic        host_rd_valid;
  logic [1:0]  host_rd_ready;
  logic [1:0]  host_rd_slot;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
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

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------

  string  stim_name;
  string  out_name;
  integer stim;
  integer out;
  integer cycle = -10;
  logic   released = 1'b0;
  integer end_cycle = 0;

  // pending event of the stimulus file
  string  kind;
  integer when;
  integer port;
  integer value_i;
  integer value_q;
  integer value_last;
  integer address;
  integer data;
  integer to_edge;
  logic   have_event = 1'b0;
  logic   file_done = 1'b0;

  // ring frames waiting to be sent, one byte a ring cycle
  logic [7:0] ring_queue [$];
  integer     ring_gap = 0;

  // core-cycle resets of host and ring, and host holds
  integer host_reset_from = -1;
  integer host_reset_to = -1;
  integer ring_reset_from = -1;
  integer ring_reset_to = -1;
  integer core_reset_from = -1;
  integer core_reset_to = -1;
  integer hold_from [2][$];
  integer hold_to [2][$];

  task automatic read_event();
    integer count;
    string  line;
    have_event = 1'b0;
    while (!have_event && !file_done) begin
      count = $fgets(line, stim);
      if (count == 0) begin
        file_done = 1'b1;
      end else if (line.len() > 1 && line.getc(0) != "#") begin
        count = $sscanf(line, "%s", kind);
        if (kind == "s") begin
          count = $sscanf(line, "%s %d %d %d %d %d", kind, when, port, value_i, value_q, value_last);
        end else if (kind == "w") begin
          count = $sscanf(line, "%s %d %h %h", kind, when, address, data);
        end else if (kind == "r") begin
          count = $sscanf(line, "%s %d %h", kind, when, address);
        end else if (kind == "reset") begin
          string domain;
          count = $sscanf(line, "%s %s %d %d", kind, domain, when, to_edge);
          kind = {"reset_", domain};
        end else if (kind == "hold") begin
          count = $sscanf(line, "%s %d %d %d", kind, port, when, to_edge);
        end else if (kind == "twin") begin
          count = $sscanf(line, "%s %d %d", kind, when, to_edge);
        end else if (kind == "end") begin
          count = $sscanf(line, "%s %d", kind, when);
        end
        have_event = 1'b1;
      end
    end
  endtask

  task automatic queue_frame(input logic write, input integer register, input integer value);
    ring_queue.push_back({write, 7'h31});
    ring_queue.push_back(register[7:0]);
    ring_queue.push_back(value[7:0]);
    ring_queue.push_back(value[15:8]);
    ring_queue.push_back(value[23:16]);
    ring_queue.push_back(value[31:24]);
  endtask

  initial begin
    if (!$value$plusargs("stim=%s", stim_name)) $fatal(1, "no +stim");
    if (!$value$plusargs("out=%s", out_name)) $fatal(1, "no +out");
    stim = $fopen(stim_name, "r");
    out = $fopen(out_name, "w");
    if (stim == 0 || out == 0) $fatal(1, "cannot open files");

    // falling resets, so that gated registers see an asynchronous reset
    #1;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #200;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    read_event();
  end

  // drive one core cycle of events after each edge
  always @(posedge core_clk) begin
    if (released) cycle <= cycle + 1;
    #1;
    p0_sample_valid = 1'b0;
    p1_sample_valid = 1'b0;
    p0_sample_last = 1'b0;
    p1_sample_last = 1'b0;
    if (cycle >= 0) begin
      core_rst_n = !(core_reset_from >= 0 && cycle >= core_reset_from && cycle < core_reset_to);
      host_rst_n = !(host_reset_from >= 0 && cycle >= host_reset_from && cycle < host_reset_to);
      ring_rst_n = !(ring_reset_from >= 0 && cycle >= ring_reset_from && cycle < ring_reset_to);
    end
    while (have_event && when <= cycle + 1) begin
      if (kind == "s") begin
        if (port == 0) begin
          p0_sample_i = value_i[11:0];
          p0_sample_q = value_q[11:0];
          p0_sample_valid = 1'b1;
          p0_sample_last = value_last[0];
        end else begin
          p1_sample_i = value_i[11:0];
          p1_sample_q = value_q[11:0];
          p1_sample_valid = 1'b1;
          p1_sample_last = value_last[0];
        end
      end else if (kind == "w") begin
        queue_frame(1'b1, address, data);
      end else if (kind == "r") begin
        queue_frame(1'b0, address, 0);
      end else if (kind == "reset_core") begin
        core_reset_from = when;
        core_reset_to = to_edge;
      end else if (kind == "reset_host") begin
        host_reset_from = when;
        host_reset_to = to_edge;
      end else if (kind == "reset_ring") begin
        ring_reset_from = when;
        ring_reset_to = to_edge;
      end else if (kind == "hold") begin
        hold_from[port].push_back(when);
        hold_to[port].push_back(to_edge);
      end else if (kind == "end") begin
        end_cycle = when;
      end
      read_event();
    end
    if (file_done && !have_event && end_cycle > 0 && cycle >= end_cycle) begin
      $fclose(out);
      $finish;
    end
  end

  // ------------------------------------------------------------------------
  // Ring and host
  // ------------------------------------------------------------------------

  always @(posedge ring_clk) begin
    #1;
    ring_in_valid = 1'b0;
    if (ring_gap > 0) begin
      ring_gap = ring_gap - 1;
    end else if (ring_queue.size() > 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_queue.pop_front();
      if (ring_queue.size() % 6 == 0) ring_gap = 1;
    end
  end

  // the host reads each record of 128 words in turn, then releases it, and
  // takes no record of a port from the first to the last edge of a hold; a
  // host or core reset drops the read in flight
  integer host_port = 0;
  integer host_word = -1;
  integer host_wait = 0;

  function automatic logic held(input integer held_port);
    foreach (hold_from[held_port][index]) begin
      if (cycle >= hold_from[held_port][index] && cycle < hold_to[held_port][index]) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge host_clk) begin
    #1;
    host_rd_en = 1'b0;
    host_rd_release = '0;
    if (!host_rst_n || !core_rst_n) begin
      host_word = -1;
      host_wait = 0;
    end else if (host_wait > 0) begin
      host_wait = host_wait - 1;
    end else if (host_word < 0) begin
      host_port = 1 - host_port;
      if (host_rd_ready[host_port] && !held(host_port)) host_word = 0;
    end else if (host_word < 128) begin
      host_rd_en = 1'b1;
      host_rd_addr = {host_port[0], host_rd_slot[host_port], host_word[6:0]};
      host_word = host_word + 1;
    end else begin
      host_rd_release[host_port] = 1'b1;
      host_word = -1;
      host_wait = 4;
    end
  end

  // ------------------------------------------------------------------------
  // Trace of every output on every edge of its clock
  // ------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (cycle >= 0) $fwrite(out, "c %0d %b %b %b %b\n", cycle, status_sync, status_busy, status_done, status_crc_ok);
  end

  always @(posedge host_clk) begin
    if (cycle >= 0 && (host_rd_valid || host_rd_en)) $fwrite(out, "h %0d %b %h %b %b\n", cycle, host_rd_valid, host_rd_data, host_rd_ready, host_rd_slot);
  end

  always @(posedge ring_clk) begin
    if (cycle >= 0 && ring_out_valid) $fwrite(out, "r %0d %h\n", cycle, ring_out_data);
  end

endmodule
