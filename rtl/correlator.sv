// ==========================================================================
// correlator.sv
// Preamble correlator, phase choice, candidates and burst capture
// ==========================================================================

module correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic [9:0]         sync_threshold,
  input  logic [15:0]        idle_cycles,

  // front end stream
  input  logic               fe_valid,
  input  logic               fe_last,
  input  logic signed [27:0] fe_m,
  input  logic signed [7:0]  fe_sym,
  input  logic [3:0]         fe_shift,
  input  logic [23:0]        fe_power,

  input  logic               port_idle,
  input  logic               trace_full,

  output logic               sync_accepted,
  output logic               overrun,

  // trace store
  output logic               cap_open,
  output logic               cap_sym_valid,
  output logic [7:0]         cap_sym,
  output logic               cap_close,
  output logic [1:0]         cap_close_code,

  // sequencer
  output logic               cand_valid,
  output logic [2:0]         cand_count,
  output logic [3:0]         cand_base,
  output logic [3:0][1:0]    cand_rank_q,
  output logic [3:0][9:0]    cand_metric,
  output logic [3:0][10:0]   cand_offset,
  output logic [23:0]        burst_power,
  output logic [31:0]        sync_index
);

  // ------------------------------------------------------------------------
  // Input stage
  // ------------------------------------------------------------------------

  logic               input_valid;
  logic               input_last;
  logic               input_sign;
  logic signed [27:0] input_moving;
  logic signed [7:0]  input_symbol;
  logic        [3:0]  input_shift;
  logic        [23:0] input_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid     <= 1'b0;
      input_last      <= 1'b0;
      input_sign      <= 1'b0;
      input_moving    <= '0;
      input_symbol    <= '0;
      input_shift     <= '0;
      input_power     <= '0;
    end else begin
      input_valid     <= fe_valid;
      input_last      <= fe_last;
      input_sign      <= !fe_m[27];
      input_moving    <= fe_m;
      input_symbol    <= fe_sym;
      input_shift     <= fe_shift;
      input_power     <= fe_power;
    end
  end

  // ------------------------------------------------------------------------
  // History and match count
  // ------------------------------------------------------------------------

  // The history takes in the input stage sample at the edge that decides
  // on the sample before it, so a close clears the history exactly between
  // the burst's last sample and the next.
  logic       history_clear;
  logic [3:0] count_rise;
  logic [3:0] count_fall;
  logic       sign_leaving;
  logic [9:0] match;
  logic       match_reached;

  preamble_history u_history (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sample_valid (input_valid),
    .sample_sign  (input_sign),
    .clear        (history_clear),
    .count_rise   (count_rise),
    .count_fall   (count_fall),
    .sign_leaving (sign_leaving)
  );

  match_sum u_match (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (input_valid),
    .sample_sign    (input_sign),
    .clear          (history_clear),
    .count_rise     (count_rise),
    .count_fall     (count_fall),
    .sign_leaving   (sign_leaving),
    .sync_threshold (sync_threshold),
    .match          (match),
    .match_reached  (match_reached)
  );

  // ------------------------------------------------------------------------
  // Decision stage
  // ------------------------------------------------------------------------

  // the sample whose match count is in match
  logic               sample_valid;
  logic               sample_last;
  logic signed [27:0] sample_moving;
  logic signed [7:0]  sample_symbol;
  logic        [3:0]  sample_shift;
  logic        [23:0] sample_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid     <= 1'b0;
      sample_last      <= 1'b0;
      sample_moving    <= '0;
      sample_symbol    <= '0;
      sample_shift     <= '0;
      sample_power     <= '0;
    end else begin
      sample_valid     <= input_valid;
      sample_last      <= input_last;
      sample_moving    <= input_moving;
      sample_symbol    <= input_symbol;
      sample_shift     <= input_shift;
      sample_power     <= input_power;
    end
  end

  // ------------------------------------------------------------------------
  // Burst control
  // ------------------------------------------------------------------------

  logic        burst_accept;
  logic        burst_active;
  logic        burst_close;
  logic        symbol_full;
  logic        symbol_flush;
  logic        results_done;
  logic        results_complete;
  logic        report;
  logic [31:0] sync_sample;

  capture_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (enable),
    .idle_cycles      (idle_cycles),
    .port_idle        (port_idle),
    .trace_full       (trace_full),
    .sample_valid     (sample_valid),
    .sample_last      (sample_last),
    .match_reached    (match_reached),
    .symbol_full      (symbol_full),
    .symbol_flush     (symbol_flush),
    .results_done     (results_done),
    .results_complete (results_complete),
    .burst_accept     (burst_accept),
    .burst_active     (burst_active),
    .burst_close      (burst_close),
    .history_clear    (history_clear),
    .sync_accepted    (sync_accepted),
    .overrun          (overrun),
    .cap_open         (cap_open),
    .cap_close        (cap_close),
    .cap_close_code   (cap_close_code),
    .report           (report),
    .sync_sample      (sync_sample)
  );

  // ------------------------------------------------------------------------
  // Phase, symbol timing and candidates
  // ------------------------------------------------------------------------

  logic               phase_found;
  logic        [2:0]  phase_lag;
  logic               retime;
  logic        [3:0]  retime_lag;
  logic        [3:0]  retime_position;
  logic               capture_valid;
  logic        [3:0]  capture_position;
  logic        [2:0]  capture_lag;
  logic        [3:0]  window_base;
  logic               power_capture;
  logic signed [10:0] offset_sum;
  logic        [3:0]  offset_shift;
  logic signed [10:0] oldest_offset_sum;
  logic        [3:0]  oldest_offset_shift;
  logic        [9:0]  lagged_match;
  logic        [25:0] lagged_power_sum;
  logic        [31:0] power_sum;

  phase_select u_phase (
    .clk             (clk),
    .rst_n           (rst_n),
    .sample_valid    (sample_valid),
    .match            (match),
    .lagged_match     (lagged_match),
    .burst_accept     (burst_accept),
    .burst_close      (burst_close),
    .phase_found      (phase_found),
    .phase_lag        (phase_lag),
    .retime           (retime),
    .retime_lag       (retime_lag),
    .retime_position  (retime_position),
    .capture_valid    (capture_valid),
    .capture_position (capture_position),
    .capture_lag      (capture_lag),
    .window_base      (window_base),
    .power_capture    (power_capture),
    .results_done     (results_done),
    .results_complete (results_complete)
  );

  symbol_timing u_timing (
    .clk                 (clk),
    .rst_n               (rst_n),
    .sample_valid        (sample_valid),
    .sample_symbol       (sample_symbol),
    .sample_moving       (sample_moving),
    .burst_close         (burst_close),
    .phase_found         (phase_found),
    .phase_lag           (phase_lag),
    .retime              (retime),
    .retime_lag          (retime_lag),
    .retime_position     (retime_position),
    .centre_load         (capture_valid && capture_position == 4'd0),
    .offset_sum          (offset_sum),
    .offset_shift        (offset_shift),
    .oldest_offset_sum   (oldest_offset_sum),
    .oldest_offset_shift (oldest_offset_shift),
    .symbol_full         (symbol_full),
    .flushing            (symbol_flush),
    .cap_sym_valid       (cap_sym_valid),
    .cap_sym             (cap_sym)
  );

  window_history u_window (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .sample_valid        (sample_valid),
    .sample_symbol       (sample_symbol),
    .sample_shift        (sample_shift),
    .sample_match        (match),
    .sample_power        (sample_power),
    .burst_accept        (burst_accept),
    .burst_active        (burst_active),
    .read_lag            (capture_lag),
    .offset_sum          (offset_sum),
    .offset_shift        (offset_shift),
    .oldest_offset_sum   (oldest_offset_sum),
    .oldest_offset_shift (oldest_offset_shift),
    .lagged_match        (lagged_match),
    .lagged_power_sum    (lagged_power_sum),
    .power_sum           (power_sum)
  );

  candidate_rank u_rank (
    .clk              (clk),
    .rst_n            (rst_n),
    .capture_valid    (capture_valid),
    .capture_position (capture_position),
    .window_base      (window_base),
    .lagged_match     (lagged_match),
    .offset_sum       (offset_sum),
    .lagged_power_sum (lagged_power_sum),
    .power_sum        (power_sum),
    .power_capture    (power_capture),
    .report           (report),
    .sync_sample      (sync_sample),
    .cand_valid       (cand_valid),
    .cand_count       (cand_count),
    .cand_base        (cand_base),
    .cand_rank_q      (cand_rank_q),
    .cand_metric      (cand_metric),
    .cand_offset      (cand_offset),
    .burst_power      (burst_power),
    .sync_index       (sync_index)
  );

endmodule
