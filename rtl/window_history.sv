// ==========================================================================
// window_history.sv
// Recent symbol frequencies, match counts and burst power sums
// ==========================================================================

module window_history (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               sample_valid,
  input  logic signed [7:0]  sample_symbol,
  input  logic        [3:0]  sample_shift,
  input  logic        [9:0]  sample_match,
  input  logic        [23:0] sample_power,
  input  logic               burst_accept,
  input  logic               burst_active,

  // read, lag samples back from the newest
  input  logic        [2:0]  read_lag,
  output logic signed [10:0] offset_sum,
  output logic        [3:0]  offset_shift,
  output logic signed [10:0] oldest_offset_sum,
  output logic        [3:0]  oldest_offset_shift,
  output logic        [9:0]  lagged_match,
  output logic        [25:0] lagged_power_sum,
  output logic        [31:0] power_sum
);

  // ------------------------------------------------------------------------
  // Burst power sum
  // ------------------------------------------------------------------------

  // sum of p over n0 + 1 up to the newest sample of the burst
  logic [31:0] power_sum_next;

  always_comb begin
    if (burst_accept) begin
      power_sum_next = '0;
    end else if (sample_valid && burst_active) begin
      power_sum_next = power_sum + {8'd0, sample_power};
    end else begin
      power_sum_next = power_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_sum <= '0;
    end else begin
      power_sum <= power_sum_next;
    end
  end

  // ------------------------------------------------------------------------
  // Offset sums
  // ------------------------------------------------------------------------

  // O[n] = s[n] + s[n - 8] + ... + s[n - 56] of the newest sample
  logic               history_clk;
  logic [55:0][7:0]   symbols;
  logic signed [10:0] offset_next;

  always_comb begin
    offset_next = 11'(sample_symbol);
    for (int k = 1; k < 8; k++) begin
      offset_next = offset_next + 11'(signed'(symbols[8 * k - 1]));
    end
  end

  // ------------------------------------------------------------------------
  // History registers
  // ------------------------------------------------------------------------

  // Only lags 0 to 7 of the offset, match and power lines are read, while
  // the window n0 to n0 + 7 is still within them, so 26 bits of the power
  // sum (at most 7 x 2^23) are kept. The freq_shift of each sample goes
  // with its offset sum, for the centre of the timing error.
  logic [7:0][10:0]   offset_sums;
  logic [7:0][3:0]    offset_shifts;
  logic [7:0][9:0]    match_counts;
  logic [7:0][25:0]   power_sums;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols       <= '0;
      offset_sums   <= '0;
      offset_shifts <= '0;
      match_counts  <= '0;
      power_sums    <= '0;
    end else begin
      symbols       <= {symbols[54:0], sample_symbol};
      offset_sums   <= {offset_sums[6:0], offset_next};
      offset_shifts <= {offset_shifts[6:0], sample_shift};
      match_counts  <= {match_counts[6:0], sample_match};
      power_sums    <= {power_sums[6:0], power_sum_next[25:0]};
    end
  end

  // ------------------------------------------------------------------------
  // Reads
  // ------------------------------------------------------------------------

  assign offset_sum          = offset_sums[read_lag];
  assign lagged_match        = match_counts[read_lag];
  assign lagged_power_sum    = power_sums[read_lag];
  assign offset_shift        = offset_shifts[read_lag];
  assign oldest_offset_sum   = offset_sums[7];
  assign oldest_offset_shift = offset_shifts[7];

endmodule
