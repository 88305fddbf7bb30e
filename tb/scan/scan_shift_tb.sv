// ==========================================================================
// scan_shift_tb.sv
// Shift of random patterns through every scan chain
// ==========================================================================

module scan_shift_tb;

  localparam int CHAINS = 10;

  logic              core_clk = 1'b0;
  logic              host_clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] chain_clock;
  logic [CHAINS-1:0] finished = '0;
  int                mismatches [CHAINS];
  int                compared   [CHAINS];
  int                first_miss [CHAINS];
  int                length     [CHAINS];
  bit                inverted   [CHAINS];

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  // Each clock has its own period, so a chain that crossed into another
  // domain would drop or repeat bits instead of shifting by its length.
  always #25 core_clk = ~core_clk;
  always #30 host_clk = ~host_clk;
  always #35 ring_clk = ~ring_clk;

  assign chain_clock = {ring_clk, host_clk, {8{core_clk}}};

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------

  coded_analyzer u_dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
    .host_clk        (host_clk),
    .host_rst_n      (1'b1),
    .ring_clk        (ring_clk),
    .ring_rst_n      (1'b1),
    .p0_sample_i     (12'd0),
    .p0_sample_q     (12'd0),
    .p0_sample_valid (1'b0),
    .p0_sample_last  (1'b0),
    .p1_sample_i     (12'd0),
    .p1_sample_q     (12'd0),
    .p1_sample_valid (1'b0),
    .p1_sample_last  (1'b0),
    .host_rd_en      (1'b0),
    .host_rd_addr    (9'd0),
    .host_rd_release (2'd0),
    .host_rd_data    (),
    .host_rd_valid   (),
    .host_rd_ready   (),
    .host_rd_slot    (),
    .ring_in_valid   (1'b0),
    .ring_in_data    (8'd0),
    .ring_out_valid  (),
    .ring_out_data   (),
    .status_sync     (),
    .status_busy     (),
    .status_done     (),
    .status_crc_ok   (),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ------------------------------------------------------------------------
  // Chain lengths from the netlist trace
  // ------------------------------------------------------------------------

  bit arguments_missing = 1'b0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      int value;

      length[k]   = 0;
      inverted[k] = 1'b0;
      if ($value$plusargs($sformatf("length%0d=%%d", k), value)) begin
        length[k] = value;
      end else begin
        arguments_missing = 1'b1;
      end
      if ($value$plusargs($sformatf("inverted%0d=%%d", k), value)) begin
        inverted[k] = value[0];
      end else begin
        arguments_missing = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Shift and compare
  // ------------------------------------------------------------------------

  // Bit m enters scan_in[k] while the clock is low and leaves scan_out[k]
  // length[k] rising edges later. The first length[k] bits out are the
  // power-up state and are not compared.
  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    initial begin
      logic [31:0] state;
      bit          history [$];
      int          total;

      state         = 32'h9E37_79B9 ^ (32'h0101_0101 * (k + 1));
      mismatches[k] = 0;
      compared[k]   = 0;
      first_miss[k] = -1;
      #1;
      total = 3 * length[k] + 8;

      for (int m = 0; m < total; m++) begin
        bit expected;
        bit observed;

        observed = scan_out[k];
        if (history.size() >= length[k]) begin
          expected = history.pop_front() ^ inverted[k];
          compared[k]++;
          if (observed != expected) begin
            mismatches[k]++;
            if (first_miss[k] < 0) begin
              first_miss[k] = m;
            end
          end
        end

        // xorshift32
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        scan_in[k] = state[0];
        history.push_back(state[0]);

        @(posedge chain_clock[k]);
        @(negedge chain_clock[k]);
      end
      finished[k] = 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Report
  // ------------------------------------------------------------------------

  initial begin
    int         failures;
    string      clock_name;

    wait (&finished);
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      bit pass;
      clock_name = k < 8 ? "core_clk" : k == 8 ? "host_clk" : "ring_clk";
      pass = !arguments_missing && length[k] > 0 && mismatches[k] == 0 && compared[k] >= 2 * length[k];
      if (pass) begin
        $display("chain %-2d  length %5d  %-8s  PASS  %0d bits compared", k, length[k], clock_name, compared[k]);
      end else begin
        $display("chain %-2d  length %5d  %-8s  FAIL  %0d of %0d bits differ, first at bit %0d",
                 k, length[k], clock_name, mismatches[k], compared[k], first_miss[k]);
        failures++;
      end
    end

    if (arguments_missing) begin
      $display("chain lengths missing from the command line");
    end
    if (failures == 0 && !arguments_missing) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
