// ==========================================================================
// symbol_timing.sv
// Symbol timing tracker and trace symbol selection
// ==========================================================================

module symbol_timing
  import analyzer_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic signed [7:0]  sample_symbol,
  input  logic signed [27:0] sample_moving,
  input  logic               burst_close,
  input  logic               phase_found,
  input  logic        [2:0]  phase_lag,
  input  logic               retime,
  input  logic        [3:0]  retime_lag,
  input  logic        [3:0]  retime_position,

  // O and freq_shift of n* in the cycle after the phase decision, and of the
  // oldest sample of the window history
  input  logic               centre_load,
  input  logic signed [10:0] offset_sum,
  input  logic        [3:0]  offset_shift,
  input  logic signed [10:0] oldest_offset_sum,
  input  logic        [3:0]  oldest_offset_shift,

  output logic               symbol_full,
  output logic               flushing,
  output logic               cap_sym_valid,
  output logic        [7:0]  cap_sym
);

  // symbols counted when the next one is the last that the store holds
  localparam logic [14:0] BEFORE_LAST = 15'(TRACE_SYMBOLS - 2);

  // ------------------------------------------------------------------------
  // Four-sample delay line
  // ------------------------------------------------------------------------

  // The tracker runs four samples behind the decision stage, because the
  // first symbol sample n* + 4 can come before the phase decision. Stage 3
  // holds the oldest sample. Each sample from stage 1 on carries the sum
  // m[n + 1] + m[n - 1] of its neighbours and the order of the two, taken
  // as the next sample comes in.
  logic        [3:0][7:0]  symbol_stage;
  logic        [1:0][27:0] moving_stage;
  logic        [3:1][28:0] pair_stage;
  logic        [3:1]       rising_stage;
  logic        [3:1]       level_stage;
  logic        [1:0]       read_position;

  logic signed [7:0]  delayed_symbol;
  logic signed [27:0] moving_before;
  logic signed [28:0] pair_next;

  assign moving_before = moving_stage[1];
  assign pair_next     = 29'(sample_moving) + 29'(moving_before);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_stage <= '0;
      moving_stage <= '0;
      pair_stage   <= '0;
      rising_stage <= '0;
      level_stage  <= '0;
    end else if (sample_valid) begin
      symbol_stage <= {symbol_stage[2:0], sample_symbol};
      moving_stage <= {moving_stage[0], sample_moving};
      pair_stage   <= {pair_stage[2:1], pair_next};
      rising_stage <= {rising_stage[2:1], sample_moving > moving_before};
      level_stage  <= {level_stage[2:1], sample_moving == moving_before};
    end
  end

  assign delayed_symbol = symbol_stage[read_position];

  // ------------------------------------------------------------------------
  // Flush at the close
  // ------------------------------------------------------------------------

  // A close leaves the burst's last four samples in the line. They are taken
  // one a cycle, so that symbols stay seven cycles apart. The line keeps
  // shifting with new samples meanwhile, so the read position follows them.
  logic       tracking;
  logic       flush_start;
  logic [1:0] flush_count;
  logic [1:0] flush_position;
  logic       flush_end;

  assign flush_start   = burst_close && (tracking || phase_found) && !flushing;
  assign flush_end     = flushing && flush_count == 2'd0;
  assign read_position = flushing ? flush_position : 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing       <= 1'b0;
      flush_count    <= '0;
      flush_position <= '0;
    end else if (flush_start) begin
      flushing       <= 1'b1;
      flush_count    <= 2'd3;
      flush_position <= 2'd3;
    end else if (flushing) begin
      flushing       <= !flush_end;
      flush_count    <= flush_count - 2'd1;
      flush_position <= sample_valid ? flush_position : flush_position - 2'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Tracker
  // ------------------------------------------------------------------------

  // remaining counts the delayed samples up to and including the next
  // symbol sample. The sample after each symbol sample judges the timing
  // error.
  logic              judging;
  logic        [3:0] remaining;
  logic signed [5:0] accumulator;
  logic       [14:0] symbol_count;
  logic              final_symbol;

  logic              tracked_sample;
  logic              symbol_now;
  logic signed [6:0] accumulator_sum;
  logic signed [1:0] timing_error;

  assign tracked_sample  = tracking && (flushing || sample_valid);
  assign symbol_now      = tracked_sample && !judging && remaining == 4'd1;
  assign accumulator_sum = 7'(accumulator) + 7'(timing_error);

  // The last symbol lies four samples ahead of the tracker, so its sample
  // is the one under decision when five remain. The full close is decided
  // there, on the same sample as a last flag.
  assign symbol_full = tracking
                    && !flushing
                    && sample_valid
                    && !judging
                    && remaining == 4'd5
                    && final_symbol;

  // Retime: the next symbol j goes to sample n*_k + 4 + 8 (j - 8 k) of the
  // new phase, counted here from the delayed sample. Where that sample has
  // passed, the symbol is taken at the next one and the step after it is
  // shortened by the delay, so the count and the new phase both hold.
  logic        [14:0] retime_taken;
  logic signed [14:0] retime_offset;
  logic signed [2:0]  retime_words;
  logic signed [6:0]  retime_moved;
  logic        [3:0]  retime_remaining;
  logic        [2:0]  retime_late;
  logic        [2:0]  late;

  assign retime_taken  = symbol_count + 15'(symbol_now);
  assign retime_offset = signed'(retime_taken - {8'd0, retime_position, 3'b000});

  always_comb begin
    if (retime_offset > 15'sd3) begin
      retime_words = 3'sd3;
    end else if (retime_offset < -15'sd3) begin
      retime_words = -3'sd3;
    end else begin
      retime_words = 3'(retime_offset);
    end
  end

  assign retime_moved = 7'sd8 - 7'(signed'({1'b0, retime_lag})) + 7'(retime_words) * 7'sd8;

  always_comb begin
    if (retime_moved > 7'sd15) begin
      retime_remaining = 4'd15;
      retime_late      = 3'd0;
    end else if (retime_moved > 7'sd0) begin
      retime_remaining = 4'(retime_moved);
      retime_late      = 3'd0;
    end else if (retime_moved > -7'sd6) begin
      retime_remaining = 4'd1;
      retime_late      = 3'(7'sd1 - retime_moved);
    end else begin
      retime_remaining = 4'd1;
      retime_late      = 3'd6;
    end
  end

  // The delayed sample in the cycle of phase_found lies before n* + 4 and
  // is not counted, so 8 - phase_lag more samples reach n* + 4.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking     <= 1'b0;
      remaining    <= '0;
      late         <= '0;
      judging      <= 1'b0;
      accumulator  <= '0;
      symbol_count <= '0;
      final_symbol <= 1'b0;
    end else begin
      tracking <= (phase_found || tracking) && !flush_end;
      if (phase_found) begin
        remaining    <= 4'd8 - {1'b0, phase_lag};
        late         <= '0;
        judging      <= 1'b0;
        accumulator  <= '0;
        symbol_count <= '0;
        final_symbol <= 1'b0;
      end else if (retime && tracking && !flushing) begin
        remaining   <= retime_remaining;
        late        <= retime_late;
        judging     <= 1'b0;
        accumulator <= '0;
        if (symbol_now) begin
          symbol_count <= symbol_count + 15'd1;
          final_symbol <= symbol_count == BEFORE_LAST;
        end
      end else if (tracked_sample) begin
        if (judging) begin
          judging <= 1'b0;
          late    <= '0;
          if (accumulator_sum >= 7'sd32) begin
            remaining   <= 4'd8 - {1'b0, late};
            accumulator <= '0;
          end else if (accumulator_sum <= -7'sd32) begin
            remaining   <= 4'd6 - {1'b0, late};
            accumulator <= '0;
          end else begin
            remaining   <= 4'd7 - {1'b0, late};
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
    end
  end

  // ------------------------------------------------------------------------
  // Timing error
  // ------------------------------------------------------------------------

  // e(k) is the sign of |m[t(k) + 1] - c| - |m[t(k) - 1] - c|. As
  // |a - c|^2 - |b - c|^2 = (a - b) (a + b - 2c), it is the sign of a - b
  // times the sign of a + b - 2c. Each of stages 1 to 3 has its error ready,
  // so that the symbol's cycle only selects one. A symbol read at stage 0 is
  // the burst's last, whose error is never used.
  logic signed [10:0]      centre_sum;
  logic        [3:0]       centre_shift;
  logic signed [10:0]      centre_sum_now;
  logic        [3:0]       centre_shift_now;
  logic signed [32:0]      centre_twice;
  logic        [3:1][1:0]  stage_error;
  logic        [1:0]       pair_position;

  // A symbol can fall in the cycle of the load only where n* is 7 samples
  // before the decision, and then n* is the oldest sample of the history.
  assign centre_sum_now   = centre_load ? oldest_offset_sum : centre_sum;
  assign centre_shift_now = centre_load ? oldest_offset_shift : centre_shift;

  // 2c = O 2^(sh - 2), sh = 8 + freq_shift
  assign centre_twice = 33'(centre_sum_now) <<< (5'd6 + {1'b0, centre_shift_now});

  always_comb begin
    for (int p = 1; p <= 3; p++) begin
      if (level_stage[p] || 33'(signed'(pair_stage[p])) == centre_twice) begin
        stage_error[p] = 2'b00;
      end else if (rising_stage[p] == (33'(signed'(pair_stage[p])) > centre_twice)) begin
        stage_error[p] = 2'b01;
      end else begin
        stage_error[p] = 2'b11;
      end
    end
  end

  assign pair_position = (read_position == 2'd0) ? 2'd1 : read_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_sum   <= '0;
      centre_shift <= '0;
      timing_error <= '0;
    end else begin
      if (centre_load) begin
        centre_sum   <= offset_sum;
        centre_shift <= offset_shift;
      end
      if (symbol_now) begin
        timing_error <= signed'(stage_error[pair_position]);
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
        cap_sym <= delayed_symbol;
      end
    end
  end

endmodule
