// ==========================================================================
// phase_select.sv
// Symbol phase choice and position after the phase sample
// ==========================================================================

module phase_select (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sample_valid,
  input  logic [9:0] match,
  input  logic       burst_accept,
  input  logic       burst_close,

  // decision for this sample
  output logic       phase_found,
  output logic [2:0] phase_lag,

  // candidate q to take from the window history, lag samples back
  output logic       capture_valid,
  output logic [1:0] capture_q,
  output logic [2:0] capture_lag,

  // end of the power window at n* + 256
  output logic       power_done,
  output logic       power_complete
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
  // Candidates
  // ------------------------------------------------------------------------

  // distance n - n* of the last sample taken in, counted up to 256
  logic       tracking;
  logic [8:0] distance;
  logic [8:0] distance_next;
  logic       tracked_sample;
  logic       candidate_found;

  assign distance_next  = distance + 9'd1;
  assign tracked_sample = tracking && sample_valid;

  assign candidate_found = tracked_sample
                        && distance_next[5:0] == 6'd0
                        && distance_next[8:6] != 3'd0
                        && distance_next[8:6] != 3'd4;
  assign power_done      = tracked_sample && distance_next == 9'd256;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking       <= 1'b0;
      distance       <= '0;
      power_complete <= 1'b0;
      capture_valid  <= 1'b0;
      capture_q      <= '0;
      capture_lag    <= '0;
    end else begin
      if (phase_found) begin
        tracking <= !burst_close;
        distance <= {6'd0, phase_lag};
      end else if (tracked_sample) begin
        tracking <= !burst_close && !power_done;
        distance <= distance_next;
      end else if (burst_close) begin
        tracking <= 1'b0;
      end

      if (burst_accept) begin
        power_complete <= 1'b0;
      end else if (power_done) begin
        power_complete <= 1'b1;
      end

      // candidate 0 is n* itself, the others the newest sample
      capture_valid <= phase_found || candidate_found;
      if (phase_found) begin
        capture_q   <= 2'd0;
        capture_lag <= phase_lag;
      end else if (candidate_found) begin
        capture_q   <= distance_next[7:6];
        capture_lag <= 3'd0;
      end
    end
  end

endmodule
