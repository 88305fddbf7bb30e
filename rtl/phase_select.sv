// ==========================================================================
// phase_select.sv
// Symbol phase, peak search and candidate window
// ==========================================================================

module phase_select (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sample_valid,
  input  logic [9:0] match,
  input  logic [9:0] lagged_match,
  input  logic       burst_accept,
  input  logic       burst_close,

  // decision for this sample
  output logic       phase_found,
  output logic [2:0] phase_lag,

  // phase taken again at a new peak of M
  output logic       retime,
  output logic [3:0] retime_lag,
  output logic [3:0] retime_position,

  // position k to take from the window history, lag samples back
  output logic       capture_valid,
  output logic [3:0] capture_position,
  output logic [2:0] capture_lag,
  output logic [3:0] window_base,

  // power sum at n* + 256 or at an earlier close
  output logic       power_capture,

  // candidates and power known
  output logic       results_done,
  output logic       results_complete
);

  // ------------------------------------------------------------------------
  // Window n0 to n0 + 7
  // ------------------------------------------------------------------------

  // Positions count from n0. The peak, first and last are updated with the
  // sample under decision, then the phase sample is their midpoint.
  logic       window_active;
  logic [2:0] position;
  logic [9:0] peak;
  logic [2:0] first;
  logic [2:0] last;

  logic       window_sample;
  logic [2:0] position_next;
  logic [9:0] peak_next;
  logic [2:0] first_next;
  logic [2:0] last_next;
  logic [2:0] midpoint;

  assign window_sample = sample_valid && window_active;
  assign position_next = position + 3'd1;

  always_comb begin
    peak_next  = peak;
    first_next = first;
    last_next  = last;
    if (burst_accept) begin
      peak_next  = match;
      first_next = 3'd0;
      last_next  = 3'd0;
    end else if (window_sample && match > peak) begin
      peak_next  = match;
      first_next = position_next;
      last_next  = position_next;
    end else if (window_sample && match == peak) begin
      last_next  = position_next;
    end
  end

  assign midpoint = 3'(({1'b0, first_next} + {1'b0, last_next}) >> 1);

  // the window ends after position 7 or at an earlier close
  logic [2:0] position_now;

  assign position_now = burst_accept ? 3'd0 : (window_sample ? position_next : position);

  assign phase_found = (burst_accept || window_active)
                    && (burst_close || (sample_valid && position_now == 3'd7));
  assign phase_lag   = position_now - midpoint;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      position      <= '0;
      peak          <= '0;
      first         <= '0;
      last          <= '0;
    end else begin
      window_active <= (burst_accept || window_active) && !phase_found;
      position      <= position_now;
      peak          <= peak_next;
      first         <= first_next;
      last          <= last_next;
    end
  end

  // ------------------------------------------------------------------------
  // Positions
  // ------------------------------------------------------------------------

  // distance n - n* of the last sample taken in
  logic       tracking;
  logic [9:0] distance;
  logic [9:0] distance_next;
  logic       tracked_sample;
  logic [3:0] search_position;

  assign distance_next  = distance + 10'd1;
  assign tracked_sample = tracking && sample_valid;
  assign search_position       = distance_next[9:6];

  // ------------------------------------------------------------------------
  // Peak search
  // ------------------------------------------------------------------------

  // M at n* is read from the window history in the cycle after the phase
  // decision, long before position 1 comes.
  logic       searching;
  logic       search_complete;
  logic [9:0] best;
  logic [3:0] best_position;
  logic       position_found;
  logic       new_peak;
  logic [3:0] peak_position;
  logic [3:0] base_next;
  logic       search_end;

  assign position_found = tracked_sample && searching && distance_next[5:0] == 6'd0;
  assign new_peak       = match >= best;
  assign peak_position  = new_peak ? search_position : best_position;

  always_comb begin
    if (peak_position >= 4'd13) begin
      base_next = 4'd12;
    end else if (peak_position == 4'd0) begin
      base_next = 4'd0;
    end else begin
      base_next = peak_position - 4'd1;
    end
  end

  assign search_end = position_found && search_position == base_next + 4'd3;

  // ------------------------------------------------------------------------
  // Phase at each new peak
  // ------------------------------------------------------------------------

  // Each position k during the search gets a window of samples n* + 64 k - 8
  // to n* + 64 k + 7, whose phase is chosen as the first window's is. Where
  // position k is a new peak, the symbol timing moves to that phase, since a
  // sync early in the preamble leaves the first phase off by a few samples
  // at large frequency offsets.
  logic       retime_active;
  logic       retime_pending;
  logic [3:0] retime_index;
  logic [9:0] retime_peak;
  logic [3:0] retime_first;
  logic [3:0] retime_last;

  logic       retime_start;
  logic       retime_sample;
  logic [3:0] retime_index_next;
  logic [3:0] retime_index_now;
  logic [9:0] retime_peak_next;
  logic [3:0] retime_first_next;
  logic [3:0] retime_last_next;
  logic [3:0] retime_midpoint;
  logic       retime_decided;

  assign retime_start      = tracked_sample && searching && distance_next[5:0] == 6'd56;
  assign retime_sample     = sample_valid && retime_active;
  assign retime_index_next = retime_index + 4'd1;

  always_comb begin
    retime_peak_next  = retime_peak;
    retime_first_next = retime_first;
    retime_last_next  = retime_last;
    if (retime_start) begin
      retime_peak_next  = match;
      retime_first_next = 4'd0;
      retime_last_next  = 4'd0;
    end else if (retime_sample && match > retime_peak) begin
      retime_peak_next  = match;
      retime_first_next = retime_index_next;
      retime_last_next  = retime_index_next;
    end else if (retime_sample && match == retime_peak) begin
      retime_last_next  = retime_index_next;
    end
  end

  assign retime_midpoint  = 4'(({1'b0, retime_first_next} + {1'b0, retime_last_next}) >> 1);
  assign retime_index_now = retime_start ? 4'd0 : (retime_sample ? retime_index_next : retime_index);
  assign retime_decided   = retime_sample && retime_index_now == 4'd15;

  assign retime     = retime_decided && retime_pending && !burst_close;
  assign retime_lag = 4'd15 - retime_midpoint;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retime_active   <= 1'b0;
      retime_pending  <= 1'b0;
      retime_position <= '0;
      retime_index   <= '0;
      retime_peak    <= '0;
      retime_first   <= '0;
      retime_last    <= '0;
    end else begin
      retime_active <= (retime_start || retime_active) && !retime_decided && !burst_close;
      retime_index  <= retime_index_now;
      retime_peak   <= retime_peak_next;
      retime_first  <= retime_first_next;
      retime_last   <= retime_last_next;
      if (retime_start) begin
        retime_pending  <= 1'b0;
        retime_position <= search_position + 4'd1;
      end else if (position_found && new_peak) begin
        retime_pending <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Power window
  // ------------------------------------------------------------------------

  logic power_open;
  logic power_complete;
  logic power_done;

  assign power_done = tracked_sample && power_open && distance_next == 10'd256;

  // ------------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------------

  assign results_done = (search_end && (power_complete || power_done))
                     || (power_done && search_complete);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking         <= 1'b0;
      distance         <= '0;
      searching        <= 1'b0;
      search_complete  <= 1'b0;
      best             <= '0;
      best_position    <= '0;
      window_base      <= '0;
      power_open       <= 1'b0;
      power_complete   <= 1'b0;
      power_capture    <= 1'b0;
      results_complete <= 1'b0;
      capture_valid    <= 1'b0;
      capture_position <= '0;
      capture_lag      <= '0;
    end else begin
      if (phase_found) begin
        tracking <= !burst_close;
        distance <= {7'd0, phase_lag};
      end else if (tracked_sample) begin
        tracking <= !burst_close && !results_done;
        distance <= distance_next;
      end else if (burst_close) begin
        tracking <= 1'b0;
      end

      if (phase_found) begin
        searching     <= 1'b1;
        best_position <= '0;
        window_base   <= '0;
      end else if (position_found) begin
        searching     <= !search_end;
        best_position <= peak_position;
        window_base   <= base_next;
      end
      if (position_found && new_peak) begin
        best <= match;
      end else if (capture_valid && capture_position == 4'd0) begin
        best <= lagged_match;
      end

      if (burst_accept) begin
        search_complete <= 1'b0;
      end else if (search_end) begin
        search_complete <= 1'b1;
      end

      if (burst_accept) begin
        power_open <= !burst_close;
      end else if (power_done || burst_close) begin
        power_open <= 1'b0;
      end
      if (burst_accept) begin
        power_complete <= 1'b0;
      end else if (power_done) begin
        power_complete <= 1'b1;
      end
      power_capture <= power_done || (burst_close && (burst_accept || power_open));

      if (burst_accept) begin
        results_complete <= 1'b0;
      end else if (results_done) begin
        results_complete <= 1'b1;
      end

      // position 0 is n* itself, the others the newest sample
      capture_valid <= phase_found || position_found;
      if (phase_found) begin
        capture_position <= 4'd0;
        capture_lag      <= phase_lag;
      end else if (position_found) begin
        capture_position <= search_position;
        capture_lag      <= 3'd0;
      end
    end
  end

endmodule
