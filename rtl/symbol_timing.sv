// ==========================================================================
// symbol_timing.sv
// Symbol timing tracker and trace symbol selection
// ==========================================================================

module symbol_timing
  import analyzer_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              sample_valid,
  input  logic signed [7:0] sample_symbol,
  input  logic       [27:0] sample_magnitude,
  input  logic              burst_close,
  input  logic              phase_found,
  input  logic        [2:0] phase_lag,

  output logic              symbol_full,
  output logic              cap_sym_valid,
  output logic        [7:0] cap_sym
);

  // symbols counted when the next one is the last that the store holds
  localparam logic [14:0] BEFORE_LAST = 15'(TRACE_SYMBOLS - 2);

  // ------------------------------------------------------------------------
  // Previous magnitude
  // ------------------------------------------------------------------------

  logic [27:0] previous_magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_magnitude <= '0;
    end else if (sample_valid) begin
      previous_magnitude <= sample_magnitude;
    end
  end

  // ------------------------------------------------------------------------
  // Tracker
  // ------------------------------------------------------------------------

  // remaining counts the samples up to and including the next symbol
  // sample. The sample after each symbol sample judges the timing error.
  logic              active;
  logic        [3:0] remaining;
  logic              judging;
  logic       [27:0] early_magnitude;
  logic signed [5:0] accumulator;
  logic       [14:0] symbol_count;
  logic              final_symbol;

  logic              tracked_sample;
  logic              symbol_now;
  logic signed [6:0] accumulator_sum;
  logic signed [1:0] timing_error;

  assign tracked_sample = active && sample_valid;
  assign symbol_now     = tracked_sample && !judging && remaining == 4'd1;
  assign symbol_full    = symbol_now && final_symbol;

  always_comb begin
    if (sample_magnitude > early_magnitude) begin
      timing_error = 2'sd1;
    end else if (sample_magnitude < early_magnitude) begin
      timing_error = -2'sd1;
    end else begin
      timing_error = 2'sd0;
    end
  end

  assign accumulator_sum = 7'(accumulator) + 7'(timing_error);

  // Tracking starts after the phase window, so a decision and a tracked
  // sample never meet. A close ends tracking after its own sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      remaining       <= '0;
      judging         <= 1'b0;
      early_magnitude <= '0;
      accumulator     <= '0;
      symbol_count    <= '0;
      final_symbol    <= 1'b0;
    end else begin
      active <= (phase_found || active) && !burst_close;
      if (phase_found) begin
        remaining    <= 4'd8 - {1'b0, phase_lag};
        judging      <= 1'b0;
        accumulator  <= '0;
        symbol_count <= '0;
        final_symbol <= 1'b0;
      end else if (tracked_sample) begin
        if (judging) begin
          judging <= 1'b0;
          if (accumulator_sum >= 7'sd32) begin
            remaining   <= 4'd8;
            accumulator <= '0;
          end else if (accumulator_sum <= -7'sd32) begin
            remaining   <= 4'd6;
            accumulator <= '0;
          end else begin
            remaining   <= 4'd7;
            accumulator <= accumulator_sum[5:0];
          end
        end else if (symbol_now) begin
          judging      <= 1'b1;
          symbol_count <= symbol_count + 15'd1;
          final_symbol <= symbol_count == BEFORE_LAST;
        end else begin
          remaining <= remaining - 4'd1;
        end
      end
      if (symbol_now) begin
        early_magnitude <= previous_magnitude;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Trace symbol
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_sym_valid <= 1'b0;
      cap_sym       <= '0;
    end else begin
      cap_sym_valid <= symbol_now;
      if (symbol_now) begin
        cap_sym <= sample_symbol;
      end
    end
  end

endmodule
