// ==========================================================================
// four_state_tb.sv
// Four-state check of the control outputs after reset
// ==========================================================================

`timescale 1ns/1ps

module four_state_tb;

  // Checks start at the first edge after the release, so that they also
  // cover the idle cycles in which unknown sample data moves down the pipes.
  localparam int CHECK_CYCLES = 2300;
  localparam int HOST_EDGES   = CHECK_CYCLES * 851 / 1000;
  localparam int RING_EDGES   = CHECK_CYCLES * 851 / 4000;

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  // The phases keep the edges of the three clocks on distinct picosecond
  // steps, so no check samples an output in the time step of another edge.
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #4.255 core_clk = ~core_clk;

  initial begin
    #1.303;
    forever #5.0 host_clk = ~host_clk;
  end

  initial begin
    #2.707;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // ------------------------------------------------------------------------
  // Inputs
  // ------------------------------------------------------------------------

  // resets start unknown, so that asserting them is a falling edge
  logic        core_rst_n;
  logic        host_rst_n;
  logic        ring_rst_n;

  // data inputs stay unknown, their qualifiers low
  logic [11:0] p0_sample_i     = 'x;
  logic [11:0] p0_sample_q     = 'x;
  logic        p0_sample_valid = 1'b0;
  logic        p0_sample_last  = 1'bx;
  logic [11:0] p1_sample_i     = 'x;
  logic [11:0] p1_sample_q     = 'x;
  logic        p1_sample_valid = 1'b0;
  logic        p1_sample_last  = 1'bx;
  logic        host_rd_en      = 1'b0;
  logic [8:0]  host_rd_addr    = 'x;
  logic [1:0]  host_rd_release = 2'b00;
  logic        ring_in_valid   = 1'b0;
  logic [7:0]  ring_in_data    = 'x;
  logic        test_mode       = 1'b0;
  logic        scan_en         = 1'b0;
  logic [9:0]  scan_in         = 'x;

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------

  logic [31:0] host_rd_data;
  logic        host_rd_valid;
  logic [1:0]  host_rd_ready;
  logic [1:0]  host_rd_slot;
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
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ------------------------------------------------------------------------
  // Unknown outputs
  // ------------------------------------------------------------------------

  logic   checking      = 1'b0;
  integer core_cycle    = 0;
  integer host_cycle    = 0;
  integer ring_cycle    = 0;
  integer unknown_count = 0;
  string  first_unknown = "";

  // Icarus gives no reliable $isunknown, so an X or Z bit is found through
  // the reduction XOR, which is X when any bit is.
  task automatic check(input string name, input logic parity, input string clock_name, input integer cycle);
    if (parity === 1'bx) begin
      if (unknown_count == 0) begin
        $sformat(first_unknown, "%s unknown at %s cycle %0d after reset, %0t",
                 name, clock_name, cycle, $time);
      end
      unknown_count = unknown_count + 1;
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      core_cycle = core_cycle + 1;
      check("status_sync",   ^status_sync,   "core_clk", core_cycle);
      check("status_busy",   ^status_busy,   "core_clk", core_cycle);
      check("status_done",   ^status_done,   "core_clk", core_cycle);
      check("status_crc_ok", ^status_crc_ok, "core_clk", core_cycle);
      check("scan_out",      ^scan_out,      "core_clk", core_cycle);
    end
  end

  always @(posedge host_clk) begin
    if (checking) begin
      host_cycle = host_cycle + 1;
      check("host_rd_valid", ^host_rd_valid, "host_clk", host_cycle);
      check("host_rd_ready", ^host_rd_ready, "host_clk", host_cycle);
      check("host_rd_slot",  ^host_rd_slot,  "host_clk", host_cycle);
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      ring_cycle = ring_cycle + 1;
      check("ring_out_valid", ^ring_out_valid, "ring_clk", ring_cycle);
    end
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 3, " ns", 0);

    #1.0;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    #200.0;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking   = 1'b1;

    repeat (CHECK_CYCLES) @(negedge core_clk);
    checking = 1'b0;

    $display("checked edges: core %0d, host %0d, ring %0d", core_cycle, host_cycle, ring_cycle);

    // a stopped clock would leave its outputs unchecked, and one edge of each
    // clock can fall either side of the window's ends
    if (core_cycle < CHECK_CYCLES - 1 || host_cycle < HOST_EDGES - 1 || ring_cycle < RING_EDGES - 1) begin
      $display("FOUR STATE FAIL: too few edges in the check window");
      $fatal(1);
    end

    if (unknown_count != 0) begin
      $display("FOUR STATE FAIL: %s (%0d unknown samples in all)", first_unknown, unknown_count);
      $fatal(1);
    end

    $display("FOUR STATE PASS");
    $finish;
  end

endmodule
