// ==========================================================================
// capture_tb.sv
// Unit bench of the front end and the correlator
// ==========================================================================

`timescale 1ns/1ps

module capture_tb;

  import analyzer_pkg::*;

  // ========================================================================
  // Sizes and scenario settings
  // ========================================================================

  localparam int  CYCLES         = 760000;
  localparam int  SAMPLES        = 760000;
  localparam int  RECORDS        = 4096;
  localparam real TWO_PI         = 6.283185307179586;
  localparam real DEVIATION_STEP = TWO_PI * 250.0e3 / 8.0e6;

  // last flag at n0 + k for bursts at one sample a cycle
  localparam int LAST_OFFSETS = 15;

  function automatic int last_offset(int j);
    case (j)
      0:       return 9;
      1:       return 10;
      2:       return 60;
      3:       return 63;
      4:       return 64;
      5:       return 65;
      6:       return 70;
      7:       return 127;
      8:       return 128;
      9:       return 129;
      10:      return 191;
      11:      return 192;
      12:      return 193;
      13:      return 256;
      default: return 257;
    endcase
  endfunction

  // ========================================================================
  // Clock, reset and units under test
  // ========================================================================

  logic clk = 1'b0;

  always #4.255 clk = ~clk;

  logic                  arst_n;
  logic                  rst_n;
  logic [11:0]           sample_i;
  logic [11:0]           sample_q;
  logic                  sample_valid;
  logic                  sample_last;
  logic [3:0]            freq_shift;
  logic                  enable;
  logic [9:0]            sync_threshold;
  logic [15:0]           idle_cycles;
  logic                  port_idle;
  logic                  trace_full;

  logic                  fe_valid;
  logic                  fe_last;
  logic signed [27:0]    fe_m;
  logic signed [7:0]     fe_sym;
  logic [3:0]            fe_shift;
  logic [23:0]           fe_power;

  logic                  sync_accepted;
  logic                  overrun;
  logic                  cap_open;
  logic                  cap_sym_valid;
  logic [7:0]            cap_sym;
  logic                  cap_close;
  logic [1:0]            cap_close_code;
  logic                  cand_valid;
  logic [2:0]            cand_count;
  logic [3:0]            cand_base;
  logic [3:0][1:0]       cand_rank_q;
  logic [3:0][9:0]       cand_metric;
  logic [3:0][10:0]      cand_offset;
  logic [23:0]           burst_power;
  logic [31:0]           sync_index;

  reset_sync u_reset (
    .clk       (clk),
    .arst_n    (arst_n),
    .test_mode (1'b0),
    .rst_n     (rst_n)
  );

  front_end u_front_end (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid),
    .sample_last  (sample_last),
    .freq_shift   (freq_shift),
    .fe_valid     (fe_valid),
    .fe_last      (fe_last),
    .fe_m         (fe_m),
    .fe_sym       (fe_sym),
    .fe_shift     (fe_shift),
    .fe_power     (fe_power)
  );

  correlator u_correlator (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .enable         (enable),
    .sync_threshold (sync_threshold),
    .idle_cycles    (idle_cycles),
    .fe_valid       (fe_valid),
    .fe_last        (fe_last),
    .fe_m           (fe_m),
    .fe_sym         (fe_sym),
    .fe_shift       (fe_shift),
    .fe_power       (fe_power),
    .port_idle      (port_idle),
    .trace_full     (trace_full),
    .sync_accepted  (sync_accepted),
    .overrun        (overrun),
    .cap_open       (cap_open),
    .cap_sym_valid  (cap_sym_valid),
    .cap_sym        (cap_sym),
    .cap_close      (cap_close),
    .cap_close_code (cap_close_code),
    .cand_valid     (cand_valid),
    .cand_count     (cand_count),
    .cand_base      (cand_base),
    .cand_rank_q    (cand_rank_q),
    .cand_metric    (cand_metric),
    .cand_offset    (cand_offset),
    .burst_power    (burst_power),
    .sync_index     (sync_index)
  );

  // trace store: full from the edge that takes the 24,576th symbol
  int unsigned stored_symbols;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_symbols <= 0;
      trace_full     <= 1'b0;
    end else if (cap_open) begin
      stored_symbols <= 0;
      trace_full     <= 1'b0;
    end else if (cap_sym_valid) begin
      stored_symbols <= stored_symbols + 1;
      if (stored_symbols == TRACE_SYMBOLS - 1) begin
        trace_full <= 1'b1;
      end
    end
  end

  // ========================================================================
  // Stimulus, one entry per core edge
  // ========================================================================

  // stim_reset[X] holds arst_n low at edge X
  bit          stim_reset     [CYCLES];
  bit          stim_valid     [CYCLES];
  bit          stim_last      [CYCLES];
  bit [11:0]   stim_i         [CYCLES];
  bit [11:0]   stim_q         [CYCLES];
  bit          stim_enable    [CYCLES];
  bit          stim_port_idle [CYCLES];
  bit [9:0]    stim_threshold [CYCLES];
  bit [15:0]   stim_idle      [CYCLES];
  bit [3:0]    stim_shift     [CYCLES];
  int          edges;

  // settings applied to the next edges
  bit          cur_enable;
  bit          cur_port_idle;
  bit [9:0]    cur_threshold;
  bit [15:0]   cur_idle;
  bit [3:0]    cur_shift;

  // The port is busy from the edge after an accepted sync until a while
  // after the burst's cap_close, or while the host holds both slots.
  bit          host_hold;
  bit          sequencer_busy;
  int          sequencer_release;
  int          close_edge;

  // ========================================================================
  // Reference model
  // ========================================================================

  // per sample taken, by a running id (the sample index n is id - epoch_base)
  int          taken_edge   [SAMPLES];
  int          taken_i      [SAMPLES];
  int          taken_q      [SAMPLES];
  bit          taken_last   [SAMPLES];
  longint      taken_d      [SAMPLES];
  longint      taken_m      [SAMPLES];
  int          taken_s      [SAMPLES];
  int          taken_shift  [SAMPLES];
  int          taken_p      [SAMPLES];
  int          taken_match  [SAMPLES];
  int          sample_at  [CYCLES];
  int          next_id;
  int          epoch_base;

  // expected outputs, by the edge that registers them
  int          expect_fe     [CYCLES];
  int          expect_match  [CYCLES];
  bit          expect_sync   [CYCLES];
  bit          expect_overrun   [CYCLES];
  bit          expect_symbol_valid   [CYCLES];
  int          expect_symbol    [CYCLES];
  int          expect_close  [CYCLES];
  int          expect_record   [CYCLES];
  int          expect_symbol_sample [CYCLES];

  // expected candidate records
  int          record_count  [RECORDS];
  int          record_base   [RECORDS];
  int          record_rank   [RECORDS][4];
  int          record_metric [RECORDS][4];
  int          record_offset [RECORDS][4];
  int          record_power  [RECORDS];
  longint      record_index  [RECORDS];
  int          records;

  // per symbol sample: the symbols taken up to it and, where the tracker
  // judges it, its timing error, for a first symbol also the error from the
  // previous burst's centre
  int          symbol_total    [SAMPLES];
  bit          error_judged    [SAMPLES];
  int          symbol_error    [SAMPLES];
  int          error_previous  [SAMPLES];

  // history of signs and counts
  bit          history_sign  [640];
  int          history_count [64];

  // burst state
  typedef enum int {ARMED, CAPTURING, DROPPING} model_state_t;

  model_state_t model_state;
  int          idle_count;
  int          n0;
  int          burst_last_sample;
  bit          window_active;
  int          window_position;
  int          window_peak;
  int          window_first;
  int          window_last;
  int          phase_sample;
  int          next_symbol_sample;
  int          symbol_sample;
  bit          judging;
  int          accumulator;
  longint      timing_centre;
  longint      previous_centre;
  int          uncentred_sum;
  bit          uncentred_apart;
  int          symbol_count;
  int          tracker_sample;
  int          pending_samples [$];
  int          step_cut;
  longint      power_total;
  int          position_metric [16];
  int          position_offset [16];
  int          positions_taken;
  int          peak_position;
  int          peak_metric;
  bit          peak_tied;
  int          window_base;
  bit          search_done;
  int          search_end_sample;
  int          retime_position;
  int          retime_phase;
  int          retime_dropped;
  int          retime_planned;
  int          retime_target;
  int          retime_cut;
  int          retime_moved_sample;
  bit          reported;
  int          report_reason;

  // coverage
  int          cov_sync;
  int          cov_overrun;
  int          cov_close [3];
  int          cov_count [5];
  int          cov_window_close;
  int          cov_late;
  int          cov_early;
  int          cov_symbols;
  int          cov_resets;
  int          cov_sat;
  int          cov_peek;
  int          cov_equal;
  int          cov_busy_edge;
  int          cov_flush;
  int          cov_first_caught_up;
  int          cov_window_symbol;
  int          cov_peak [16];
  int          cov_reason [4];
  int          cov_clamp;
  int          cov_tie;
  int          cov_close_in_search;
  int          cov_close_at_end;
  int          cov_close_after_search;
  int          cov_retime;
  int          cov_retime_moved;
  int          cov_retime_dropped;
  int          cov_retime_early;
  int          cov_retime_late;
  int          cov_retime_cut;
  int          cov_skip_cut;
  int          cov_skip_last;
  int          cov_retime_before_last;
  int          cov_retime_before_idle;
  int          cov_centred;
  int          cov_centred_steps;
  int          cov_centre_shift;
  int          cov_errors_checked;
  int          cov_load_errors;
  int          cov_load_previous;
  int          cov_first_peak;
  int          generator_misses;
  int          first_peak_sample = -1;
  int          first_peaks_planned;
  int          first_peaks_met;
  bit          show_positions;

  // why a burst's candidates are reported when they are
  localparam int REPORT_POWER        = 0;
  localparam int REPORT_SEARCH       = 1;
  localparam int REPORT_CLOSE_SEARCH = 2;
  localparam int REPORT_CLOSE_POWER  = 3;

  function automatic bit pattern_bit(int position);
    return (position / 8) >= 2 && (position / 8) <= 5;
  endfunction

  function automatic int formula_match(int n);
    int total;
    total = 0;
    for (int i = 0; i < 64; i++) begin
      int c;
      c = history_count[(n + 1 + i) % 64];
      total += pattern_bit(i) ? c : 10 - c;
    end
    return total;
  endfunction

  function automatic bit dead_edge(int x);
    bit dead;
    dead = stim_reset[x];
    if (x + 1 < CYCLES) dead |= stim_reset[x + 1];
    if (x >= 1) dead |= stim_reset[x - 1];
    if (x >= 2) dead |= stim_reset[x - 2];
    return dead;
  endfunction

  function automatic int sample_or_none(int x);
    if (x < 0) return -1;
    return sample_at[x];
  endfunction

  function automatic int symbol_of(int id);
    if (id < epoch_base) return 0;
    return taken_s[id];
  endfunction

  function automatic void history_clear();
    for (int i = 0; i < 640; i++) history_sign[i] = 1'b0;
    for (int i = 0; i < 64; i++) history_count[i] = 0;
  endfunction

  function automatic void model_reset();
    history_clear();
    model_state    = ARMED;
    idle_count     = 0;
    window_active  = 1'b0;
    phase_sample   = -1;
    pending_samples.delete();
    reported       = 1'b1;
    timing_centre  = 0;
    epoch_base     = next_id;
  endfunction

  // front end values of a new sample
  function automatic int new_sample(int x);
    int     id;
    longint m;
    id             = next_id++;
    taken_edge[id] = x;
    taken_i[id]    = $signed(stim_i[x]);
    taken_q[id]    = $signed(stim_q[x]);
    taken_last[id] = stim_last[x];
    if (id > epoch_base) begin
      taken_d[id] = longint'(taken_i[id - 1]) * taken_q[id] - longint'(taken_q[id - 1]) * taken_i[id];
    end else begin
      taken_d[id] = 0;
    end
    m = 0;
    for (int k = 0; k < 8; k++) begin
      if (id - k >= epoch_base) m += taken_d[id - k];
    end
    taken_m[id] = m;
    taken_p[id] = taken_i[id] * taken_i[id] + taken_q[id] * taken_q[id];
    return id;
  endfunction

  function automatic int symbol_value(longint m, int shift);
    longint v;
    v = m >>> (8 + shift);
    if (v > 127) return 127;
    if (v < -128) return -128;
    return int'(v);
  endfunction

  function automatic longint magnitude(longint m);
    return m < 0 ? -m : m;
  endfunction

  function automatic int step_of(int total);
    return total >= 32 ? 1 : (total <= -32 ? -1 : 0);
  endfunction

  // sign of |m after - c| - |m before - c|, from twice the centre
  function automatic int timing_error(longint moving_after, longint moving_before, longint centre_twice);
    longint later;
    longint earlier;
    later   = magnitude(2 * moving_after - centre_twice);
    earlier = magnitude(2 * moving_before - centre_twice);
    return later > earlier ? 1 : (later < earlier ? -1 : 0);
  endfunction

  // ------------------------------------------------------------------------
  // Bursts
  // ------------------------------------------------------------------------

  // Candidate q is position b + q, and it exists when that position was
  // taken before the search ended.
  function automatic void report_burst(int x, int reason);
    int r;
    int count;
    int rank_of [4];
    r     = records++;
    count = positions_taken - window_base;
    if (count > 4) count = 4;
    record_count[r] = count;
    record_base[r]  = window_base;
    for (int q = 0; q < 4; q++) begin
      record_metric[r][q] = q < count ? position_metric[window_base + q] : 0;
      record_offset[r][q] = q < count ? position_offset[window_base + q] : 0;
    end

    // metric highest first, equal metrics by q, missing q last in order
    for (int q = 0; q < count; q++) begin
      rank_of[q] = 0;
      for (int p = 0; p < count; p++) begin
        if (record_metric[r][p] > record_metric[r][q] || (record_metric[r][p] == record_metric[r][q] && p < q)) rank_of[q]++;
      end
      record_rank[r][rank_of[q]] = q;
    end
    for (int q = count; q < 4; q++) record_rank[r][q] = q;

    record_power[r]      = int'(power_total / 256);
    record_index[r]      = longint'(n0 - epoch_base);
    expect_record[x + 2] = r;
    reported             = 1'b1;
    report_reason        = reason;
    cov_count[count]++;
    cov_peak[peak_position]++;
    cov_reason[reason]++;
    if (peak_position >= 13) cov_clamp++;
    if (peak_tied) cov_tie++;
    if (reason == REPORT_CLOSE_SEARCH && window_base >= 3) cov_close_in_search++;
    if (show_positions) begin
      string metrics;
      metrics = "";
      for (int k = 0; k < positions_taken; k++) metrics = {metrics, $sformatf(" %0d", position_metric[k])};
      $display("burst n0 %0d edge %0d: kpk %0d b %0d candidates %0d reason %0d, M by position%s",
               n0 - epoch_base, x + 2, peak_position, window_base, count, reason, metrics);
    end
  endfunction

  // Position k is sample n* + 64 k. The latest position with the largest M
  // so far is the peak, and the window starts one position before it.
  function automatic void take_position(int id);
    int k;
    int total;
    k     = positions_taken++;
    total = 0;
    for (int j = 0; j < 8; j++) total += symbol_of(id - 8 * j);
    position_metric[k] = taken_match[id];
    position_offset[k] = total;
    if (k == 0 || taken_match[id] >= peak_metric) begin
      peak_tied       = k > 0 && taken_match[id] == peak_metric;
      peak_metric     = taken_match[id];
      peak_position   = k;
      retime_position = k;
    end
    window_base = peak_position - 1;
    if (window_base < 0) window_base = 0;
    if (window_base > 12) window_base = 12;
    if (k == window_base + 3) begin
      search_done       = 1'b1;
      search_end_sample = id;
    end
  endfunction

  function automatic void decide_phase(int x);
    phase_sample        = n0 + (window_first + window_last) / 2;
    window_active       = 1'b0;
    take_position(phase_sample);
    previous_centre     = timing_centre;
    // twice the centre c of the timing error: O at n* times 2^(sh - 2)
    timing_centre       = longint'(position_offset[0]) <<< (6 + taken_shift[phase_sample]);
    if (phase_sample == n0) cov_first_peak++;
    if (n0 == first_peak_sample && phase_sample == n0) first_peaks_met++;
    if (taken_shift[phase_sample] != taken_shift[n0 + window_position]) cov_centre_shift++;
    power_total         = 0;
    for (int j = phase_sample + 1; j <= n0 + window_position; j++) power_total += taken_p[j];
    next_symbol_sample = phase_sample + 4;
    judging            = 1'b0;
    accumulator        = 0;
    uncentred_sum      = 0;
    uncentred_apart    = 1'b0;
    symbol_count       = 0;
    tracker_sample     = phase_sample;
    step_cut           = 0;
    pending_samples.delete();
    if (next_symbol_sample <= n0 + window_position) cov_first_caught_up++;
  endfunction

  function automatic void start_burst(int id);
    n0            = id;
    window_active = 1'b1;
    phase_sample  = -1;
    reported      = 1'b0;
    positions_taken     = 0;
    peak_position       = 0;
    peak_metric         = 0;
    peak_tied           = 1'b0;
    window_base         = 0;
    search_done         = 1'b0;
    search_end_sample   = -1;
    retime_position     = 0;
    retime_moved_sample = -1;
  endfunction

  // symbol timing on one sample of the burst; returns 1 when it is the
  // sample of the 24,576th symbol
  function automatic bit track_symbol(int id);
    if (judging && id == symbol_sample + 1) begin
      int error;
      int uncentred;
      error     = timing_error(taken_m[id], taken_m[symbol_sample - 1], timing_centre);
      uncentred = timing_error(taken_m[id], taken_m[symbol_sample - 1], 0);
      judging   = 1'b0;
      accumulator += error;
      error_judged[symbol_sample] = 1'b1;
      symbol_error[symbol_sample] = error;
      if (symbol_sample == phase_sample + 4) begin
        error_previous[symbol_sample] = timing_error(taken_m[id], taken_m[symbol_sample - 1], previous_centre);
      end
      if (error == 0) cov_equal++;
      if (error != uncentred) cov_centred++;

      // the same tracker with the centre at 0, up to its first other step
      if (!uncentred_apart) begin
        uncentred_sum += uncentred;
        if (step_of(uncentred_sum) != step_of(accumulator)) begin
          uncentred_apart = 1'b1;
          cov_centred_steps++;
        end else if (step_of(accumulator) != 0) begin
          uncentred_sum = 0;
        end
      end
      if (accumulator >= 32) begin
        next_symbol_sample = symbol_sample + 9 - step_cut;
        accumulator        = 0;
        cov_late++;
      end else if (accumulator <= -32) begin
        next_symbol_sample = symbol_sample + 7 - step_cut;
        accumulator        = 0;
        cov_early++;
      end else begin
        next_symbol_sample = symbol_sample + 8 - step_cut;
      end
      step_cut = 0;
    end else if (id == next_symbol_sample) begin
      pending_samples.push_back(id);
      symbol_sample  = id;
      judging        = 1'b1;
      symbol_count++;
      symbol_total[id] = symbol_count;
      return symbol_count == TRACE_SYMBOLS;
    end
    return 1'b0;
  endfunction

  // The first symbol sample n* + 4 can precede the phase decision, so the
  // tracker catches up on the samples that it has not yet taken.
  function automatic bit track_up_to(int id);
    bit full;
    full = 1'b0;
    while (tracker_sample < id) begin
      tracker_sample++;
      full |= track_symbol(tracker_sample);
    end
    return full;
  endfunction

  // A new peak at position k is decided at sample x = n* + 64 k + 7, with
  // the phase n*_k of the window n* + 64 k - 8 to x. Symbols up to x - 4
  // stay, and the next symbol j is planned at u = n*_k + 4 + 8 (j - 8 k),
  // taken within x - 3 to x + 11. Nothing in the tracker changes here.
  function automatic void plan_retime(int id);
    int position_sample;
    int best;
    int first;
    int last;
    int words;
    position_sample = phase_sample + 64 * retime_position;
    best            = -1;
    for (int n = position_sample - 8; n <= position_sample + 7; n++) begin
      if (taken_match[n] > best) begin
        best  = taken_match[n];
        first = n;
        last  = n;
      end else if (taken_match[n] == best) begin
        last = n;
      end
    end
    retime_phase   = (first + last) / 2;
    retime_dropped = 0;
    foreach (pending_samples[i]) begin
      if (pending_samples[i] > id - 4) retime_dropped++;
    end

    // symbol j, with j - 8 k limited to -3 to 3
    words = symbol_count - retime_dropped - 8 * retime_position;
    if (words > 3) words = 3;
    if (words < -3) words = -3;
    retime_planned = retime_phase + 4 + 8 * words;
    retime_target  = retime_planned;
    retime_cut     = 0;
    if (retime_planned < id - 3) begin
      retime_cut    = id - 3 - retime_planned > 6 ? 6 : id - 3 - retime_planned;
      retime_target = id - 3;
    end else if (retime_planned > id + 11) begin
      retime_target = id + 11;
    end
  endfunction

  // Tells whether the planned retime takes other symbol samples up to x
  // than the current phase, so that doing or skipping it shows in the trace
  // even where the burst ends at x. The accumulator starts again at 0, so
  // the step after symbol j has no slip.
  function automatic bit retime_moves_symbol(int id);
    int kept [$];
    int moved [$];
    foreach (pending_samples[i]) begin
      if (pending_samples[i] > id - 4) kept.push_back(pending_samples[i]);
    end
    if (retime_target <= id) moved.push_back(retime_target);
    if (retime_target + 1 <= id && retime_target + 8 - retime_cut <= id) moved.push_back(retime_target + 8 - retime_cut);
    if (kept.size() != moved.size()) return 1'b1;
    foreach (kept[i]) begin
      if (kept[i] != moved[i]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A later symbol not yet sent is dropped, and the tracker runs again from
  // the sample of symbol j, with the accumulator cleared. The tracker, four
  // samples behind, takes the retime in place of the judge of a symbol at
  // x - 5 and of the judge due after a symbol at x - 4, so neither error is
  // taken.
  function automatic void retime_symbols(int id);
    int position_sample;
    position_sample = phase_sample + 64 * retime_position;
    repeat (retime_dropped) begin
      error_judged[pending_samples[$]] = 1'b0;
      void'(pending_samples.pop_back());
      symbol_count--;
      cov_retime_dropped++;
    end
    error_judged[id - 5] = 1'b0;
    error_judged[id - 4] = 1'b0;
    if (id - 3 - retime_planned > 6) cov_retime_cut++;
    if (retime_planned < id - 3) cov_retime_early++;
    if (retime_planned > id + 11) cov_retime_late++;
    step_cut           = retime_cut;
    judging            = 1'b0;
    accumulator        = 0;
    uncentred_sum      = 0;
    next_symbol_sample = retime_target;
    if (tracker_sample > retime_target - 1) tracker_sample = retime_target - 1;
    void'(track_up_to(id));
    if (show_positions) begin
      string metrics;
      metrics = "";
      for (int n = position_sample - 8; n <= position_sample + 7; n++) metrics = {metrics, $sformatf(" %0d", taken_match[n])};
      $display("retime n0 %0d position %0d at sample %0d (edge %0d): phase %0d, j - 8 k %0d at %0d, M from n*+64k-8%s",
               n0 - epoch_base, retime_position, id - epoch_base, taken_edge[id], retime_phase - position_sample,
               (retime_planned - retime_phase - 4) / 8, retime_target - position_sample, metrics);
    end
    retime_position = 0;
    cov_retime++;
    if (retime_phase != position_sample) cov_retime_moved++;
  endfunction

  function automatic void expect_pending_symbol(int x);
    int sample;
    sample                  = pending_samples.pop_front();
    expect_symbol_valid[x]  = 1'b1;
    expect_symbol[x]        = taken_s[sample];
    expect_symbol_sample[x] = sample;
    cov_symbols++;
  endfunction

  // returns 1 when this sample stores the 24,576th symbol
  function automatic bit capture_sample(int x, int id);
    int distance;
    bit full;
    burst_last_sample = id;
    if (window_active) begin
      window_position = id - n0;
      if (window_position == 0) begin
        window_peak  = taken_match[id];
        window_first = 0;
        window_last  = 0;
      end else if (taken_match[id] > window_peak) begin
        window_peak  = taken_match[id];
        window_first = window_position;
        window_last  = window_position;
      end else if (taken_match[id] == window_peak) begin
        window_last = window_position;
      end
      if (window_position == 7) decide_phase(x);
    end else if (phase_sample >= 0) begin
      distance = id - phase_sample;
      if (distance <= 256) power_total += taken_p[id];
      if (!search_done && distance == 64 * positions_taken) take_position(id);

      // reported once both the search and the power sum are complete
      if (!reported && search_done && distance >= 256) begin
        report_burst(x, distance == 256 ? REPORT_POWER : REPORT_SEARCH);
      end
    end
    if (phase_sample < 0) return 1'b0;

    // a symbol comes with the decision on the fourth sample after its own
    full = track_up_to(id);
    if (pending_samples.size() > 0 && id == pending_samples[0] + 4) expect_pending_symbol(x);

    // A last flag on x closes the burst with the window and skips the retime.
    // The idle rule closes later, so a burst that ends at x is retimed.
    if (retime_position > 0 && id == phase_sample + 64 * retime_position + 7) begin
      plan_retime(id);
      if (retime_moves_symbol(id)) retime_moved_sample = id;
      if (taken_last[id]) begin
        if (retime_moved_sample == id) cov_skip_last++;
        retime_position = 0;
      end else begin
        retime_symbols(id);
      end
    end
    return full;
  endfunction

  // The tracker takes the burst's last four samples in the four cycles
  // after the close, and cap_close follows in the next cycle. A full close
  // waits one cycle more, for the store to take the last symbol.
  function automatic void close_burst(int x, int code);
    if (model_state == CAPTURING) begin
      if (window_active) begin
        decide_phase(x);
        void'(track_up_to(burst_last_sample));
        cov_window_close++;
        if (pending_samples.size() > 0) cov_window_symbol++;
      end
      if (!reported) report_burst(x, search_done ? REPORT_CLOSE_POWER : REPORT_CLOSE_SEARCH);
      if (window_base >= 3 && burst_last_sample == search_end_sample) cov_close_at_end++;
      if (window_base >= 3 && search_done && burst_last_sample > search_end_sample) cov_close_after_search++;
      if (code == CLOSE_LAST && retime_position > 0 && burst_last_sample == phase_sample + 64 * retime_position + 6) begin
        cov_skip_cut++;
      end
      if (code == CLOSE_LAST && retime_moved_sample >= 0 && burst_last_sample == retime_moved_sample + 1) begin
        cov_retime_before_last++;
      end
      if (code == CLOSE_IDLE && retime_moved_sample >= 0 && burst_last_sample == retime_moved_sample) begin
        cov_retime_before_idle++;
      end
      while (pending_samples.size() > 0) begin
        expect_pending_symbol(x + 4 - (burst_last_sample - pending_samples[0]));
        cov_flush++;
      end
      close_edge               = x + (code == CLOSE_FULL ? 6 : 5);
      expect_close[close_edge] = code;
      cov_close[code]++;
    end
    model_state = ARMED;
    idle_count  = 0;
  endfunction

  // decision for the sample captured seven edges back; returns the clear
  function automatic bit decide(int x, int id);
    bit full;
    if (model_state == ARMED) begin
      if (id >= 0 && stim_enable[x] && taken_match[id] >= int'(stim_threshold[x])) begin
        idle_count = 0;
        // the port is busy from an accepted sync on, one edge before the
        // sequencer's port_idle shows it
        if (stim_port_idle[x] && x >= 1 && expect_sync[x - 1]) cov_busy_edge++;
        if (stim_port_idle[x] && !(x >= 1 && expect_sync[x - 1])) begin
          expect_sync[x] = 1'b1;
          model_state    = CAPTURING;
          start_burst(id);
          void'(capture_sample(x, id));
          cov_sync++;
        end else begin
          expect_overrun[x] = 1'b1;
          model_state       = DROPPING;
          cov_overrun++;
        end
        if (taken_last[id]) begin
          close_burst(x, CLOSE_LAST);
          return 1'b1;
        end
      end
      return 1'b0;
    end
    if (id >= 0) begin
      idle_count = 0;
      full       = model_state == CAPTURING ? capture_sample(x, id) : 1'b0;
      if (taken_last[id]) begin
        close_burst(x, CLOSE_LAST);
        return 1'b1;
      end
      if (full) begin
        close_burst(x, CLOSE_FULL);
        return 1'b1;
      end
      return 1'b0;
    end
    idle_count++;
    if (stim_idle[x] != 0 && idle_count == int'(stim_idle[x])) begin
      close_burst(x, CLOSE_IDLE);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // one core edge: capture at the pins, decide, then insert into the history
  task automatic model_edge(int x);
    int  id;
    bit  clear;
    if (dead_edge(x)) begin
      expect_fe[x]      = -1;
      expect_match[x]   = -1;
      expect_sync[x]    = 1'b0;
      expect_overrun[x] = 1'b0;

      // a reset also drops the strobes still in flight
      for (int later = x; later <= x + 7; later++) begin
        expect_symbol_valid[later] = 1'b0;
        expect_close[later]        = -1;
        expect_record[later]       = -1;
      end
      model_reset();
      return;
    end
    if (stim_valid[x]) begin
      id               = new_sample(x);
      sample_at[x]     = id;
      expect_fe[x + 4] = id;
    end
    id = sample_or_none(x - 4);
    if (id >= epoch_base) begin
      taken_s[id]     = symbol_value(taken_m[id], int'(stim_shift[x]));
      taken_shift[id] = int'(stim_shift[x]);
      if (taken_s[id] == 127 || taken_s[id] == -128) cov_sat++;
    end
    id    = sample_or_none(x - 7);
    clear = decide(x, id >= epoch_base ? id : -1);
    if (!stim_enable[x]) clear = 1'b1;
    if (clear) history_clear();
    id = sample_or_none(x - 6);
    if (id >= epoch_base) begin
      int n;
      n = id - epoch_base;
      history_count[n % 64] += int'(taken_m[id] >= 0) - int'(history_sign[n % 640]);
      history_sign[n % 640] = taken_m[id] >= 0;
      taken_match[id] = formula_match(n);
      expect_match[x] = id;
    end
  endtask

  // ========================================================================
  // Stimulus generator
  // ========================================================================

  int unsigned rng_state = 32'h1234_5678;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic real random_noise(real amplitude);
    return amplitude * (real'(random32() % 20001) / 10000.0 - 1.0);
  endfunction

  function automatic bit [11:0] clamp12(real v);
    int r;
    r = $rtoi(v < 0.0 ? v - 0.5 : v + 0.5);
    if (r > 2047) r = 2047;
    if (r < -2048) r = -2048;
    return 12'(r);
  endfunction

  // writes edge `edges`, then runs the model on the edge before it, so that
  // the model sees a reset one edge ahead
  task automatic emit(bit reset, bit valid, bit [11:0] i, bit [11:0] q, bit last);
    int x;
    x                      = edges;
    stim_reset[x]          = reset;
    stim_valid[x]          = valid;
    stim_i[x]              = i;
    stim_q[x]              = q;
    stim_last[x]           = last;
    stim_enable[x]         = cur_enable;
    stim_port_idle[x]      = cur_port_idle;
    stim_threshold[x]      = cur_threshold;
    stim_idle[x]           = cur_idle;
    stim_shift[x]          = cur_shift;
    sample_at[x]           = -1;
    expect_fe[x + 4]       = -1;
    expect_match[x]        = -1;
    expect_sync[x]         = 1'b0;
    expect_overrun[x]      = 1'b0;
    edges++;
    if (x >= 1) begin
      close_edge = -1;
      model_edge(x - 1);
      if (expect_sync[x - 1]) begin
        sequencer_busy    = 1'b1;
        sequencer_release = -1;
      end
      if (close_edge >= 0) sequencer_release = close_edge + 2 + random_range(0, 60);
      if (sequencer_busy && sequencer_release >= 0 && edges >= sequencer_release) sequencer_busy = 1'b0;
      if (dead_edge(x - 1)) sequencer_busy = 1'b0;
    end
    cur_port_idle = !sequencer_busy && !host_hold;
  endtask

  task automatic gap(int cycles);
    for (int c = 0; c < cycles; c++) emit(1'b0, 1'b0, 12'd0, 12'd0, 1'b0);
  endtask

  task automatic hold_reset(int cycles);
    cov_resets++;
    for (int c = 0; c < cycles; c++) emit(1'b1, 1'b1, 12'hFFF, 12'h800, 1'b1);
  endtask

  // valid pattern: spacing 0 gives one sample a cycle, negative a random gap
  // of 0 to -spacing, positive exactly spacing empty edges
  task automatic spaced_sample(int spacing, bit [11:0] i, bit [11:0] q, bit last);
    int empty;
    empty = spacing >= 0 ? spacing : random_range(0, -spacing);
    gap(empty);
    emit(1'b0, 1'b1, i, q, last);
  endtask

  task automatic noise(int count, int spacing, real amplitude);
    for (int c = 0; c < count; c++) begin
      bit [11:0] i;
      bit [11:0] q;
      i = clamp12(random_noise(amplitude));
      q = clamp12(random_noise(amplitude));
      spaced_sample(spacing, i, q, 1'b0);
    end
  endtask

  // The model has run up to the edge before the last one written, so a
  // sample on that edge has no id yet.
  function automatic int coming_id();
    return next_id + int'(edges >= 1 && stim_valid[edges - 1] && !stim_reset[edges - 1]);
  endfunction

  // Tells whether the next sample would be an accepted sync. It is used only
  // where samples are spaced so that every earlier decision is already made.
  function automatic bit next_is_sync(bit [11:0] i, bit [11:0] q);
    longint d;
    longint m;
    int     n;
    int     total;
    int     count_new;
    if (model_state != ARMED || !cur_enable || !cur_port_idle) return 1'b0;
    n = next_id - epoch_base;
    d = next_id > epoch_base
      ? longint'(taken_i[next_id - 1]) * $signed(q) - longint'(taken_q[next_id - 1]) * $signed(i)
      : 0;
    m = d;
    for (int k = 1; k < 8; k++) begin
      if (next_id - k >= epoch_base) m += taken_d[next_id - k];
    end
    count_new = history_count[n % 64] + int'(m >= 0) - int'(history_sign[n % 640]);
    total     = 0;
    for (int j = 0; j < 64; j++) begin
      int c;
      c = (n + 1 + j) % 64 == n % 64 ? count_new : history_count[(n + 1 + j) % 64];
      total += pattern_bit(j) ? c : 10 - c;
    end
    return total >= int'(cur_threshold);
  endfunction

  // ------------------------------------------------------------------------
  // Packets
  // ------------------------------------------------------------------------

  typedef enum int {LAST_AT_END, LAST_NONE, LAST_AFTER_SYNC, LAST_AFTER_PHASE, STOP_AFTER_PHASE} last_rule_t;
  typedef enum int {PAYLOAD_RANDOM, PAYLOAD_PATTERN, PAYLOAD_CARRIER} payload_t;

  localparam string PREAMBLE = "PPPPPPPPPP";

  typedef enum int {
    STEP_PACKET, STEP_NOISE, STEP_GAP, STEP_RESET, STEP_STRESS, STEP_LAST_SAMPLE,
    STEP_ENABLE, STEP_HOLD, STEP_THRESHOLD, STEP_IDLE, STEP_SHIFT, STEP_FIRST_PEAK
  } step_kind_t;

  typedef struct {
    step_kind_t kind;
    int         value;
    string      preamble;
    int         payload_symbols;
    payload_t   payload;
    real        amplitude;
    real        offset_hz;
    real        clock_error;
    real        noise_amplitude;
    int         spacing;
    last_rule_t rule;
    int         last_after;
    int         idle_at;
    int         shift_after;
    int         shift_to;
  } step_t;

  step_t plan [$];

  // symbol of a preamble repeat by its letter: P pattern, I inverted
  // pattern, Z zeros, F pattern with its third symbol cleared, S a single
  // zero symbol that delays the repeats after it by one symbol, D pattern
  // without its last symbol, which advances them by one
  function automatic int repeat_length(byte letter);
    case (letter)
      "S":     return 1;
      "D":     return 7;
      default: return 8;
    endcase
  endfunction

  function automatic bit repeat_symbol(byte letter, int position);
    bit pattern_symbol;
    pattern_symbol = position >= 2 && position <= 5;
    case (letter)
      "I":     return !pattern_symbol;
      "Z":     return 1'b0;
      "S":     return 1'b0;
      "F":     return position == 2 ? 1'b0 : pattern_symbol;
      default: return pattern_symbol;
    endcase
  endfunction

  function automatic string run_of(string letter, int count);
    string run;
    run = "";
    for (int c = 0; c < count; c++) run = {run, letter};
    return run;
  endfunction

  // A preamble of repeats by letter and a payload of symbols, 8 samples a
  // symbol scaled by the symbol clock error. The last flag comes by rule, or
  // the samples stop without one, and the port becomes idle again at sample
  // idle_at when idle_at >= 0. When shift_after >= 0, freq_shift becomes
  // shift_to at the edge of sample n0 + shift_after.
  task automatic packet(step_t step);
    int  preamble_symbols;
    int  symbols;
    int  samples;
    int  first_id;
    bit  shifted;
    bit  done;
    real phase;
    bit  value [];
    preamble_symbols = 0;
    foreach (step.preamble[c]) preamble_symbols += repeat_length(step.preamble[c]);
    symbols = preamble_symbols + step.payload_symbols;
    value   = new[symbols];
    begin
      int k;
      k = 0;
      foreach (step.preamble[c]) begin
        for (int position = 0; position < repeat_length(step.preamble[c]); position++) begin
          value[k++] = repeat_symbol(step.preamble[c], position);
        end
      end
      for (; k < symbols; k++) begin
        if (step.payload == PAYLOAD_PATTERN) value[k] = repeat_symbol("P", (k - preamble_symbols) % 8);
        else value[k] = random32() % 2;
      end
    end
    samples  = $rtoi(real'(symbols) * 8.0 * (1.0 + step.clock_error));
    phase    = real'(random32() % 1000) / 1000.0 * TWO_PI;
    first_id = -1;
    shifted  = 1'b0;
    done     = 1'b0;
    for (int j = 0; j < samples && !done; j++) begin
      int        k;
      bit        last;
      bit        stop;
      bit [11:0] i;
      bit [11:0] q;
      k = $rtoi(real'(j) / (8.0 * (1.0 + step.clock_error)));
      if (k >= symbols) k = symbols - 1;
      if (k >= preamble_symbols && step.payload == PAYLOAD_CARRIER) begin
        // an unmodulated carrier without noise gives m = 0 exactly
        i = clamp12(step.amplitude * $cos(phase));
        q = clamp12(step.amplitude * $sin(phase));
      end else begin
        phase += (value[k] ? DEVIATION_STEP : -DEVIATION_STEP) + TWO_PI * step.offset_hz / 8.0e6;
        i = clamp12(step.amplitude * $cos(phase) + random_noise(step.noise_amplitude));
        q = clamp12(step.amplitude * $sin(phase) + random_noise(step.noise_amplitude));
      end
      if (j == step.idle_at) host_hold = 1'b0;
      gap(step.spacing >= 0 ? step.spacing : random_range(0, -step.spacing));
      if ((step.rule inside {LAST_AFTER_SYNC, LAST_AFTER_PHASE, STOP_AFTER_PHASE} || step.shift_after >= 0)
          && first_id < 0 && model_state == CAPTURING) begin
        first_id = n0;
      end
      if (step.shift_after >= 0 && first_id >= 0 && coming_id() == first_id + step.shift_after) begin
        cur_shift = 4'(step.shift_to);
        shifted   = 1'b1;
      end

      // The phase sample is known once the model has decided sample n0 + 7,
      // well before the closes, 64 samples or more after n*, that use it.
      last = 1'b0;
      stop = 1'b0;
      if (step.rule == LAST_AT_END) begin
        last = j == samples - 1;
      end else if (step.rule != LAST_NONE) begin
        if (step.rule == LAST_AFTER_SYNC && first_id < 0 && step.last_after == 0 && next_is_sync(i, q)) begin
          last = 1'b1;
          cov_peek++;
        end else if (step.rule == LAST_AFTER_SYNC && first_id >= 0 && coming_id() == first_id + step.last_after) begin
          last = 1'b1;
          cov_peek++;
        end else if (step.rule inside {LAST_AFTER_PHASE, STOP_AFTER_PHASE} && first_id >= 0 && phase_sample >= 0
                     && coming_id() == phase_sample + step.last_after) begin
          last = step.rule == LAST_AFTER_PHASE;
          stop = 1'b1;
          cov_peek++;
        end else if (j == samples - 1) begin
          last = 1'b1;
          generator_misses++;
        end
      end
      emit(1'b0, 1'b1, i, q, last);
      done = last || stop;
    end
    if (step.shift_after >= 0 && !shifted) generator_misses++;
  endtask

  // The threshold of a dense packet of the pattern preamble becomes the M of
  // its first sample that exceeds every M before it and the seven after it.
  // The sync then falls on that sample, so that n* is n0 and the first
  // symbol comes in the cycle of the centre load. The samples are made here
  // as the packet task makes them, and M is formed from the history that the
  // model holds, so the samples before the packet must all be decided. Where
  // M has no such sample, the generator state moves on and the packet is
  // made again, because carrier offsets give level runs of M.
  function automatic void plan_first_peak(step_t step);
    int          preamble_symbols;
    int          symbols;
    int          samples;
    int unsigned start_state;
    bit          value [];
    longint      sample_i [];
    longint      sample_q [];
    longint      moving_d [];
    int          match [];

    preamble_symbols  = 8 * step.preamble.len();
    symbols           = preamble_symbols + step.payload_symbols;
    samples           = 8 * symbols;
    value             = new[symbols];
    sample_i          = new[samples];
    sample_q          = new[samples];
    moving_d          = new[samples + 7];
    match             = new[samples];
    first_peak_sample = -1;
    first_peaks_planned++;
    for (int attempt = 0; attempt < 100 && first_peak_sample < 0; attempt++) begin
      real phase;
      int  highest;
      bit  sign [640];
      int  count [64];

      start_state = rng_state;
      for (int k = 0; k < symbols; k++) begin
        value[k] = k < preamble_symbols ? repeat_symbol("P", k % 8) : random32() % 2;
      end
      phase = real'(random32() % 1000) / 1000.0 * TWO_PI;
      for (int j = 0; j < samples; j++) begin
        phase      += (value[j / 8] ? DEVIATION_STEP : -DEVIATION_STEP) + TWO_PI * step.offset_hz / 8.0e6;
        sample_i[j] = $signed(clamp12(step.amplitude * $cos(phase) + random_noise(step.noise_amplitude)));
        sample_q[j] = $signed(clamp12(step.amplitude * $sin(phase) + random_noise(step.noise_amplitude)));
      end
      rng_state = start_state;

      // d of the seven samples before the packet, then of the packet
      for (int k = 0; k < 7; k++) begin
        moving_d[k] = next_id - 7 + k >= epoch_base ? taken_d[next_id - 7 + k] : 0;
      end
      for (int j = 0; j < samples; j++) begin
        longint i_before;
        longint q_before;
        i_before = j > 0 ? sample_i[j - 1] : (next_id > epoch_base ? longint'(taken_i[next_id - 1]) : 0);
        q_before = j > 0 ? sample_q[j - 1] : (next_id > epoch_base ? longint'(taken_q[next_id - 1]) : 0);
        moving_d[j + 7] = next_id + j > epoch_base ? i_before * sample_q[j] - q_before * sample_i[j] : 0;
      end

      // M of each sample, as the model forms it
      sign  = history_sign;
      count = history_count;
      for (int j = 0; j < samples; j++) begin
        longint m;
        int     n;
        m = 0;
        for (int k = 0; k < 8; k++) m += moving_d[j + 7 - k];
        n = next_id + j - epoch_base;
        count[n % 64] += int'(m >= 0) - int'(sign[n % 640]);
        sign[n % 640]  = m >= 0;
        match[j]       = 0;
        for (int t = 0; t < 64; t++) match[j] += pattern_bit(t) ? count[(n + 1 + t) % 64] : 10 - count[(n + 1 + t) % 64];
      end

      highest = 0;
      for (int j = 0; j + 7 < samples && first_peak_sample < 0; j++) begin
        bit peak;
        peak = match[j] >= 400 && match[j] > highest;
        for (int k = 1; k <= 7; k++) peak &= match[j + k] < match[j];
        if (peak) begin
          first_peak_sample = next_id + j;
          cur_threshold     = 10'(match[j]);
          if (show_positions) $display("first peak at packet sample %0d, M %0d, attempt %0d", j, match[j], attempt);
        end
        if (match[j] > highest) highest = match[j];
      end
      if (first_peak_sample < 0) void'(random32());
    end
  endfunction

  // random noise at a threshold just above the cleared match count, so that
  // syncs, overruns, closes and clears come often and close together
  task automatic stress(int cycles);
    int stop;
    stop = edges + cycles;
    while (edges < stop) begin
      int        choice;
      bit        valid;
      bit [11:0] i;
      bit [11:0] q;
      bit        last;
      choice = random_range(0, 99);
      if (choice < 2) host_hold = !host_hold;
      if (choice == 2) cur_idle = 16'(random_range(0, 24));
      if (choice == 3) gap(random_range(0, 30));
      valid = choice < 70 ? 1'b1 : random_range(0, 1) == 1;
      i     = clamp12(random_noise(2000.0));
      q     = clamp12(random_noise(2000.0));
      last  = choice < 70 ? random_range(0, 40) == 0 : random_range(0, 10) == 0;
      emit(1'b0, valid, i, q, last);
    end
  endtask

  // ------------------------------------------------------------------------
  // Plan
  // ------------------------------------------------------------------------

  // The scenarios are written as a plan and run by one loop, because the
  // simulator inlines every task at each of its calls. Called from each
  // scenario, the model would take minutes to build.
  function automatic void add_step(step_kind_t kind, int value);
    step_t step;
    step.kind  = kind;
    step.value = value;
    plan.push_back(step);
  endfunction

  function automatic void add_gap(int cycles);
    add_step(STEP_GAP, cycles);
  endfunction

  function automatic void add_noise(int count, int spacing, real amplitude);
    step_t step;
    step.kind      = STEP_NOISE;
    step.value     = count;
    step.spacing   = spacing;
    step.amplitude = amplitude;
    plan.push_back(step);
  endfunction

  function automatic void add_packet(int payload_symbols, payload_t payload, real amplitude, real offset_hz,
                                     real clock_error, real noise_amplitude, int spacing,
                                     last_rule_t rule, int last_after, int idle_at,
                                     string preamble = PREAMBLE, int shift_after = -1, int shift_to = 0);
    step_t step;
    step.kind            = STEP_PACKET;
    step.preamble        = preamble;
    step.payload_symbols = payload_symbols;
    step.payload         = payload;
    step.amplitude       = amplitude;
    step.offset_hz       = offset_hz;
    step.clock_error     = clock_error;
    step.noise_amplitude = noise_amplitude;
    step.spacing         = spacing;
    step.rule            = rule;
    step.last_after      = last_after;
    step.idle_at         = idle_at;
    step.shift_after     = shift_after;
    step.shift_to        = shift_to;
    plan.push_back(step);
  endfunction

  function automatic void add_first_peak(int payload_symbols, real offset_hz, real noise_amplitude);
    add_gap(100);
    add_packet(payload_symbols, PAYLOAD_RANDOM, 1500.0, offset_hz, 0.0, noise_amplitude, 0, LAST_AT_END, 0, -1);
    plan[$].kind = STEP_FIRST_PEAK;
  endfunction

  // A first peak packet runs as a packet once its threshold is set, because
  // each call of the packet task adds a copy of the model to the build.
  task automatic run_plan();
    foreach (plan[s]) begin
      if (plan[s].kind == STEP_FIRST_PEAK) begin
        plan_first_peak(plan[s]);
        plan[s].kind = STEP_PACKET;
      end
      case (plan[s].kind)
        STEP_PACKET:      packet(plan[s]);
        STEP_NOISE:       noise(plan[s].value, plan[s].spacing, plan[s].amplitude);
        STEP_GAP:         gap(plan[s].value);
        STEP_RESET:       hold_reset(plan[s].value);
        STEP_STRESS:      stress(plan[s].value);
        STEP_LAST_SAMPLE: emit(1'b0, 1'b1, 12'd0, 12'd0, 1'b1);
        STEP_ENABLE:      cur_enable = plan[s].value != 0;
        STEP_HOLD:        host_hold = plan[s].value != 0;
        STEP_THRESHOLD:   cur_threshold = 10'(plan[s].value);
        STEP_IDLE:        cur_idle = 16'(plan[s].value);
        STEP_SHIFT:       cur_shift = 4'(plan[s].value);
        default:          ;
      endcase
    end
  endtask

  function automatic void plan_scenarios();

    // reset with samples at every edge, then a disabled port at a threshold
    // that its cleared history would reach
    add_step(STEP_THRESHOLD, 300);
    add_step(STEP_RESET, 4);
    add_noise(300, 0, 2000.0);
    add_gap(20);
    add_step(STEP_THRESHOLD, 560);
    add_step(STEP_ENABLE, 1);
    add_gap(20);

    // clean packets: dense, random valid, sparse
    add_packet(500, PAYLOAD_RANDOM, 1500.0, 20.0e3, 0.0, 20.0, 0, LAST_AT_END, 0, -1);
    add_gap(40);
    add_step(STEP_SHIFT, 4);
    add_gap(20);
    add_packet(400, PAYLOAD_RANDOM, 1200.0, -35.0e3, 0.005, 60.0, -2, LAST_AT_END, 0, -1);
    add_gap(40);
    add_step(STEP_SHIFT, 9);
    add_step(STEP_THRESHOLD, 600);
    add_gap(20);
    add_packet(150, PAYLOAD_RANDOM, 1800.0, 50.0e3, -0.005, 40.0, -20, LAST_AT_END, 0, -1);
    add_gap(40);
    add_step(STEP_SHIFT, 7);
    add_step(STEP_THRESHOLD, 560);
    add_gap(20);

    // full scale, pattern payload inside a captured burst
    add_packet(300, PAYLOAD_PATTERN, 2300.0, 0.0, 0.002, 200.0, 0, LAST_AT_END, 0, -1);
    add_gap(40);

    // an unmodulated carrier after the preamble: equal magnitudes
    add_packet(300, PAYLOAD_CARRIER, 1500.0, 0.0, 0.0, 30.0, 0, LAST_AT_END, 0, -1);
    add_gap(40);

    // overrun with a pattern payload, the port idle again mid-packet
    add_step(STEP_HOLD, 1);
    add_packet(200, PAYLOAD_PATTERN, 1500.0, 10.0e3, 0.0, 30.0, 0, LAST_AT_END, 0, 1400);
    add_gap(30);
    add_packet(120, PAYLOAD_RANDOM, 1500.0, 10.0e3, 0.0, 30.0, -3, LAST_AT_END, 0, -1);
    add_gap(30);

    // idle close: idle_cycles - 1 empty edges keep the burst, idle_cycles close it
    add_step(STEP_IDLE, 5);
    add_gap(20);
    add_packet(40, PAYLOAD_RANDOM, 1500.0, 0.0, 0.0, 30.0, 4, LAST_NONE, 0, -1);
    add_gap(5);
    add_noise(30, 0, 50.0);
    add_gap(20);
    add_packet(40, PAYLOAD_RANDOM, 1500.0, 0.0, 0.0, 30.0, -4, LAST_NONE, 0, -1);
    add_gap(30);
    add_step(STEP_IDLE, 0);
    add_gap(20);
    add_packet(60, PAYLOAD_RANDOM, 1500.0, 0.0, 0.0, 30.0, 0, LAST_NONE, 0, -1);
    add_gap(200);
    add_noise(20, 0, 50.0);
    add_step(STEP_LAST_SAMPLE, 0);
    add_step(STEP_IDLE, 4096);
    add_gap(30);

    // last flag at n0 + k, within the phase window with spaced samples
    for (int k = 0; k < 9; k++) begin
      add_packet(12, PAYLOAD_RANDOM, 1500.0, 15.0e3, 0.0, 30.0, 8, LAST_AFTER_SYNC, k, -1);
      add_gap(30);
    end

    // last flag at n0 + k around the candidates and the power window
    for (int j = 0; j < LAST_OFFSETS; j++) begin
      add_packet(60, PAYLOAD_RANDOM, 1500.0, 15.0e3, 0.0, 30.0, 0, LAST_AFTER_SYNC, last_offset(j), -1);
      add_gap(30);
    end

    // Early syncs after a cleared history. The peak of M stays at the end of
    // the preamble, so it moves away from n* as the threshold falls.
    for (int t = 0; t < 8; t++) begin
      add_step(STEP_THRESHOLD, 340 + 30 * t);
      add_gap(20);
      add_packet(60, PAYLOAD_RANDOM, 1500.0, 10.0e3 * (t % 3), 0.0, 30.0, t % 2 == 0 ? 0 : -3, LAST_AT_END, 0, -1);
      add_gap(30);
    end

    // early syncs after receiver noise ahead of the preamble
    for (int t = 0; t < 6; t++) begin
      add_step(STEP_THRESHOLD, 470 + 10 * t);
      add_gap(20);
      add_noise(300 + 100 * t, 0, 60.0);
      add_packet(40, PAYLOAD_RANDOM, 1500.0, 20.0e3, 0.0, 30.0, 0, LAST_AT_END, 0, -1);
      add_gap(30);
    end

    // Noiseless runs of 11 to 23 pattern repeats, as from a payload of all
    // ones. M is level once the history holds only the pattern, so ties move
    // the peak to the last repeat of the run, and b stops at 12.
    add_step(STEP_THRESHOLD, 560);
    for (int n = 11; n <= 23; n++) begin
      add_packet(40, PAYLOAD_RANDOM, 1500.0, 0.0, 0.0, 0.0, n % 3 == 0 ? -2 : 0, LAST_AT_END, 0, -1,
                 run_of("P", n));
      add_gap(30);
    end

    // long pattern payloads with noise and a clock error, which end the rise sooner
    for (int e = 0; e < 4; e++) begin
      add_packet(150, PAYLOAD_PATTERN, 1500.0, 5.0e3 * e, 0.0008 * (e - 1), 20.0, e == 3 ? -2 : 0, LAST_AT_END, 0, -1);
      add_gap(30);
    end

    // Closes one sample before, at and after positions around the end of the
    // search, on a level run of the pattern and on early syncs. On the level
    // run every position is a new peak, and closes at n* + 64 k + 6 to
    // n* + 64 k + 8 cut the window of its phase, end with it, or follow it.
    for (int k = 0; k < 5; k++) begin
      for (int d = -1; d <= 1; d++) begin
        add_packet(150, PAYLOAD_PATTERN, 1500.0, 0.0, 0.0, 0.0, 0, LAST_AFTER_PHASE, 64 * (k < 3 ? 3 + 5 * k : 12 + k) + d, -1);
        add_gap(30);
      end
    end
    for (int d = 6; d <= 8; d++) begin
      add_packet(150, PAYLOAD_PATTERN, 1500.0, 0.0, 0.0, 0.0, 0, LAST_AFTER_PHASE, 64 * 5 + d, -1);
      add_gap(30);
    end
    add_step(STEP_THRESHOLD, 430);
    for (int k = 5; k <= 10; k++) begin
      for (int d = -1; d <= 1; d++) begin
        add_packet(80, PAYLOAD_RANDOM, 1500.0, 5.0e3, 0.0, 20.0, d == 0 ? -2 : 0, LAST_AFTER_PHASE, 64 * k + d, -1);
        add_gap(30);
      end
    end

    // slips of one symbol while the peak still rises
    add_step(STEP_THRESHOLD, 350);
    add_gap(20);
    for (int v = 0; v < 12; v++) begin
      string shape;
      case (v % 6)
        0: shape = "PPPSPPPPPPPPP";
        1: shape = "PPPDPPPPPPPPP";
        2: shape = "PPPPPDPPPPPPP";
        3: shape = "PPDPPPSPPPPPP";
        4: shape = "PPSPPPPDPPPPP";
        default: shape = "PPPPSSPPPPPPP";
      endcase
      add_packet(40, PAYLOAD_RANDOM, 1500.0, 8.0e3 * (v / 6), 0.0, 0.0, 0, LAST_AT_END, 0, -1, shape);
      add_gap(30);
    end

    // The first shape again, after zero samples on a disabled port that clear
    // the history and the moving sum, so that every copy syncs alike. Its
    // retime at position 5 moves the symbol at x - 2 to x + 1. A last flag on
    // x - 1 cuts the window and one on x ends it, so neither retimes, while a
    // last flag on x + 1 or samples that stop at x for the idle rule do.
    add_step(STEP_IDLE, 8);
    for (int c = 0; c < 4; c++) begin
      add_step(STEP_ENABLE, 0);
      add_noise(16, 0, 0.0);
      add_gap(20);
      add_step(STEP_ENABLE, 1);
      add_gap(20);
      add_packet(40, PAYLOAD_RANDOM, 1500.0, 8.0e3, 0.0, 0.0, 0, c < 3 ? LAST_AFTER_PHASE : STOP_AFTER_PHASE,
                 64 * 5 + (c < 3 ? 6 + c : 7), -1, "PPPSPPPPPPPPP");
      add_gap(30);
    end
    add_step(STEP_IDLE, 4096);

    // A reset past n* + 256 while the search goes on drops the report. The
    // burst stays open into the reset, because its samples stop without a
    // last flag.
    add_step(STEP_THRESHOLD, 560);
    add_gap(20);
    add_packet(0, PAYLOAD_RANDOM, 1500.0, 0.0, 0.0, 0.0, 0, LAST_NONE, 0, -1, run_of("P", 18));
    add_step(STEP_RESET, 3);
    add_gap(20);

    // Histories whose signs the bench sets repeat by repeat. After a cleared
    // history an inverted repeat lowers M by 32, a pattern repeat raises it
    // by 32 and a zero repeat leaves it, which gives ties, dips and a later
    // peak that the search no longer takes.
    add_step(STEP_THRESHOLD, 470);
    add_packet(60, PAYLOAD_RANDOM, 1500.0, 0.0, 0.0, 20.0, 0, LAST_AT_END, 0, -1, "PPPPPIPZZZZZZ");
    add_gap(30);
    add_packet(60, PAYLOAD_RANDOM, 1500.0, 0.0, 0.0, 20.0, 0, LAST_AT_END, 0, -1, "PPPPPIIPPPPP");
    add_gap(30);
    add_packet(60, PAYLOAD_RANDOM, 1500.0, 0.0, 0.0, 20.0, 0, LAST_AFTER_PHASE, 64 * 3, -1, "PPPPPIIPPPPP");
    add_gap(30);
    add_packet(60, PAYLOAD_RANDOM, 1500.0, 0.0, 0.0, 20.0, 0, LAST_AFTER_PHASE, 64 * 3 + 30, -1, "PPPPPIIPPPPP");
    add_gap(30);
    add_packet(60, PAYLOAD_RANDOM, 1500.0, 0.0, 0.0, 20.0, 0, LAST_AT_END, 0, -1, "PPPPPIPPIII");
    add_gap(30);
    add_packet(60, PAYLOAD_RANDOM, 1500.0, 0.0, 0.0, 20.0, -2, LAST_AT_END, 0, -1, "PPPPPFPZIPPZ");
    add_gap(30);
    add_step(STEP_THRESHOLD, 400);
    add_packet(60, PAYLOAD_RANDOM, 1500.0, 0.0, 0.0, 20.0, 0, LAST_AT_END, 0, -1, "PPPZZZZZZZZZZZZZZZZ");
    add_gap(30);
    add_packet(60, PAYLOAD_RANDOM, 1500.0, 0.0, 0.0, 20.0, 0, LAST_AFTER_PHASE, 64 * 7, -1, "PPPZZZZZZZZZZZZZZZZ");
    add_gap(30);
    add_step(STEP_THRESHOLD, 560);
    add_gap(20);

    // a reset in the middle of a burst, with samples at every edge
    add_packet(100, PAYLOAD_RANDOM, 1500.0, 0.0, 0.0, 30.0, 0, LAST_AFTER_SYNC, 300, -1);
    add_step(STEP_RESET, 3);
    add_step(STEP_ENABLE, 0);
    add_noise(30, 0, 1500.0);
    add_gap(20);
    add_step(STEP_ENABLE, 1);
    add_gap(20);
    add_packet(80, PAYLOAD_RANDOM, 1500.0, 0.0, 0.0, 30.0, 0, LAST_AT_END, 0, -1);
    add_gap(30);

    // random stress, then at the cleared match count itself, so that the
    // first sample after a close can be a sync
    // The threshold changes only after the decisions in flight, because
    // the edge at which the correlator takes a new threshold is not part of
    // its interface.
    add_step(STEP_THRESHOLD, 330);
    add_step(STEP_IDLE, 12);
    add_step(STEP_STRESS, 120000);
    add_gap(10);
    add_step(STEP_THRESHOLD, 320);
    add_step(STEP_STRESS, 20000);
    add_step(STEP_LAST_SAMPLE, 0);
    add_gap(10);
    add_step(STEP_HOLD, 0);
    add_step(STEP_THRESHOLD, 560);
    add_step(STEP_IDLE, 4096);
    add_gap(50);

    // a full store, followed at once by the next packet
    add_packet(24700, PAYLOAD_RANDOM, 1500.0, 5.0e3, 0.0, 30.0, 0, LAST_NONE, 0, -1);
    add_packet(100, PAYLOAD_RANDOM, 1500.0, 5.0e3, 0.0, 30.0, 0, LAST_AT_END, 0, -1);
    add_gap(60);

    // Large carrier offsets with a symbol clock error. The centre of the
    // timing error lies far from 0 here, which moves the slips.
    add_step(STEP_SHIFT, 8);
    add_gap(20);
    for (int v = 0; v < 8; v++) begin
      add_packet(400, PAYLOAD_RANDOM, 1500.0, (v % 2 == 0 ? 1.0 : -1.0) * (130.0e3 + 10.0e3 * (v % 3)),
                 v < 4 ? 0.003 + 0.001 * (v % 3) : -0.003 - 0.001 * (v % 3), 30.0, v == 5 ? -2 : 0,
                 LAST_AT_END, 0, -1);
      add_gap(30);
    end

    // freq_shift changes from 9 to 11 or 7 within the phase window, so that
    // n* and the end of the window take different shifts, and the centre
    // must take the shift of n*. At one sample a cycle, a change at the edge
    // of sample n0 + k reaches the samples from n0 + k - 4 on.
    for (int c = 0; c < 8; c++) begin
      add_step(STEP_SHIFT, 9);
      add_gap(20);
      add_packet(300, PAYLOAD_RANDOM, 1500.0, (c + c / 4) % 2 == 0 ? 140.0e3 : -140.0e3, c % 3 == 0 ? -0.004 : 0.004,
                 30.0, 0, LAST_AT_END, 0, -1, PREAMBLE, 9 + c % 4, c < 4 ? 11 : 7);
      add_gap(30);
    end

    // Syncs on the peak of M at n0, so that the first symbol takes the centre
    // from the history. Each follows a burst of the opposite carrier offset
    // and another freq_shift, whose centre lies far from its own. A negative
    // offset leaves M level at the end of the preamble, so the syncs on the
    // peak take the positive one.
    for (int c = 0; c < 16; c++) begin
      add_gap(30);
      add_step(STEP_THRESHOLD, 560);
      add_step(STEP_SHIFT, 9 - c % 2);
      add_packet(40, PAYLOAD_RANDOM, 1500.0, -150.0e3 - 10.0e3 * (c % 3), 0.0, 30.0, 0, LAST_AT_END, 0, -1);
      add_gap(30);
      add_step(STEP_SHIFT, 8 + c % 2);
      add_first_peak(40, 150.0e3 + 10.0e3 * (c % 3), 120.0 + 40.0 * (c % 3));
    end
    add_gap(30);
    add_step(STEP_THRESHOLD, 560);

    // drain the model
    add_gap(20);
  endfunction

  task automatic generate_stimulus();
    edges   = 0;
    next_id = 0;
    records = 0;
    model_reset();
    cur_enable     = 1'b0;
    cur_port_idle  = 1'b1;
    host_hold      = 1'b0;
    sequencer_busy = 1'b0;
    cur_threshold  = 10'd560;
    cur_idle       = 16'd4096;
    cur_shift      = 4'd8;
    plan_scenarios();
    run_plan();
  endtask

  // ========================================================================
  // Drive and check
  // ========================================================================

  int errors;
  int checks;
  int shown_failures;
  int edge_index;
  bit running;

  // tracker strobes in the cycle before the latest edge
  bit tracker_symbol;
  bit tracker_centre_load;
  bit tracker_judge;

  // sample of the symbol whose error the tracker holds for its judge
  int held_sample;

  task automatic drive(int x);
    arst_n         = !stim_reset[x];
    sample_valid   = stim_valid[x];
    sample_last    = stim_last[x];
    sample_i       = stim_i[x];
    sample_q       = stim_q[x];
    enable         = stim_enable[x];
    port_idle      = stim_port_idle[x];
    sync_threshold = stim_threshold[x];
    idle_cycles    = stim_idle[x];
    freq_shift     = stim_shift[x];
  endtask

  task automatic fail(string what, int x);
    errors++;
    if (errors <= shown_failures) $display("FAIL edge %0d: %s", x, what);
  endtask

  task automatic check_record(int x, int r);
    if (cand_count !== 3'(record_count[r])) begin
      fail($sformatf("cand_count %0d, expected %0d", cand_count, record_count[r]), x);
    end
    if (cand_base !== 4'(record_base[r])) begin
      fail($sformatf("cand_base %0d, expected %0d", cand_base, record_base[r]), x);
    end
    for (int k = 0; k < 4; k++) begin
      if (cand_rank_q[k] !== 2'(record_rank[r][k])) begin
        fail($sformatf("rank %0d q %0d, expected %0d", k, cand_rank_q[k], record_rank[r][k]), x);
      end
    end
    for (int k = 0; k < record_count[r]; k++) begin
      if (cand_metric[k] !== 10'(record_metric[r][k])) begin
        fail($sformatf("metric %0d = %0d, expected %0d", k, cand_metric[k], record_metric[r][k]), x);
      end
      if ($signed(cand_offset[k]) !== 11'(record_offset[r][k])) begin
        fail($sformatf("offset %0d = %0d, expected %0d", k, $signed(cand_offset[k]), record_offset[r][k]), x);
      end
    end
    if (burst_power !== 24'(record_power[r])) begin
      fail($sformatf("power %0d, expected %0d", burst_power, record_power[r]), x);
    end
    if (sync_index !== 32'(record_index[r])) begin
      fail($sformatf("sync_index %0d, expected %0d", sync_index, record_index[r]), x);
    end
  endtask

  // The tracker loads the timing error of a symbol at the edge that
  // registers the symbol, and takes it at its next judge.
  task automatic check_timing_error(int x);
    int    sample;
    string where;
    sample = expect_symbol_sample[x];
    where  = tracker_centre_load ? " in the centre load cycle" : "";
    if (u_correlator.u_timing.symbol_count !== 15'(symbol_total[sample])) begin
      fail($sformatf("symbol_count %0d, expected %0d", u_correlator.u_timing.symbol_count, symbol_total[sample]), x);
    end
    if (held_sample >= 0 && error_judged[held_sample]) begin
      fail($sformatf("timing error of symbol %0d captured at edge %0d not taken",
                     symbol_total[held_sample] - 1, taken_edge[held_sample]), x);
    end
    held_sample = sample;
    if (!error_judged[sample]) return;
    cov_errors_checked++;
    if (tracker_centre_load) begin
      cov_load_errors++;
      if (error_previous[sample] != symbol_error[sample]) cov_load_previous++;
    end
    if (u_correlator.u_timing.timing_error !== 2'(symbol_error[sample])) begin
      fail($sformatf("timing_error %0d of symbol %0d captured at edge %0d, expected %0d%s",
                     $signed(u_correlator.u_timing.timing_error), symbol_total[sample] - 1, taken_edge[sample],
                     symbol_error[sample], where), x);
    end
  endtask

  // a judge at edge x takes the error of the symbol loaded last
  task automatic check_judge(int x);
    if (held_sample < 0 || !error_judged[held_sample]) begin
      fail("tracker takes a timing error that the model does not judge", x);
    end
    held_sample = -1;
  endtask

  // outputs registered at edge x, seen at the edge after it
  task automatic check_edge(int x);
    int id;
    checks++;
    id = expect_fe[x];
    if (fe_valid !== (id >= 0)) fail($sformatf("fe_valid %0b", fe_valid), x);
    if (fe_valid && id >= 0) begin
      if (fe_m !== 28'(taken_m[id])) fail($sformatf("fe_m %0d, expected %0d", fe_m, taken_m[id]), x);
      if (fe_sym !== 8'(taken_s[id])) fail($sformatf("fe_sym %0d, expected %0d", fe_sym, taken_s[id]), x);
      if (fe_power !== 24'(taken_p[id])) fail($sformatf("fe_power %0d, expected %0d", fe_power, taken_p[id]), x);
      if (fe_last !== taken_last[id]) fail("fe_last", x);
    end
    id = expect_match[x];
    if (id >= 0 && u_correlator.match !== 10'(taken_match[id])) begin
      fail($sformatf("match %0d, expected %0d", u_correlator.match, taken_match[id]), x);
    end
    if (sync_accepted !== expect_sync[x]) fail($sformatf("sync_accepted %0b", sync_accepted), x);
    if (cap_open !== expect_sync[x]) fail($sformatf("cap_open %0b", cap_open), x);
    if (overrun !== expect_overrun[x]) fail($sformatf("overrun %0b", overrun), x);
    if (cap_sym_valid !== expect_symbol_valid[x]) fail($sformatf("cap_sym_valid %0b", cap_sym_valid), x);
    if (cap_sym_valid && expect_symbol_valid[x] && $signed(cap_sym) !== 8'(expect_symbol[x])) begin
      fail($sformatf("cap_sym %0d, expected %0d", $signed(cap_sym), expect_symbol[x]), x);
    end
    if (tracker_symbol && expect_symbol_valid[x]) check_timing_error(x);
    if (cap_close !== (expect_close[x] >= 0)) fail($sformatf("cap_close %0b", cap_close), x);
    if (cap_close && expect_close[x] >= 0 && cap_close_code !== 2'(expect_close[x])) begin
      fail($sformatf("cap_close_code %0d, expected %0d", cap_close_code, expect_close[x]), x);
    end
    if (cand_valid !== (expect_record[x] >= 0)) fail($sformatf("cand_valid %0b", cand_valid), x);
    if ($isunknown({fe_last, fe_m, fe_sym, fe_power, cap_sym, cap_close_code, cand_count, cand_base,
                    cand_rank_q, cand_metric, cand_offset, burst_power, sync_index})) begin
      fail("unknown output", x);
    end
    if (cand_valid && expect_record[x] >= 0) check_record(x, expect_record[x]);
  endtask

  always @(posedge clk) begin
    if (running && edge_index >= 1) check_edge(edge_index - 1);
    tracker_symbol      = u_correlator.u_timing.symbol_now;
    tracker_centre_load = u_correlator.u_timing.centre_load;

    // judge as the tracker orders it, after a phase decision and a retime
    tracker_judge = u_correlator.u_timing.tracked_sample && u_correlator.u_timing.judging
                 && !u_correlator.u_timing.phase_found
                 && !(u_correlator.u_timing.retime && u_correlator.u_timing.tracking && !u_correlator.u_timing.flushing);
    if (!rst_n) held_sample = -1;
    if (running && tracker_judge) check_judge(edge_index);
    edge_index <= edge_index + 1;
  end

  initial begin
    errors      = 0;
    checks      = 0;
    edge_index  = 0;
    running     = 1'b0;
    held_sample = -1;
    for (int x = 0; x < CYCLES; x++) begin
      expect_symbol_valid[x] = 1'b0;
      expect_symbol[x]       = 0;
      expect_close[x]        = -1;
      expect_record[x]       = -1;
      expect_fe[x]           = -1;
    end
    show_positions = $test$plusargs("positions");
    if (!$value$plusargs("failures=%d", shown_failures)) shown_failures = 30;
    generate_stimulus();
    $display("stimulus: %0d edges, %0d samples, %0d candidate records", edges, next_id, records);
    drive(0);
    running = 1'b1;
    for (int x = 0; x < edges - 8; x++) begin
      @(posedge clk);
      #1;
      drive(x + 1);
    end
    @(posedge clk);
    $display("coverage: syncs %0d, overruns %0d, closes last/full/idle %0d/%0d/%0d",
             cov_sync, cov_overrun, cov_close[0], cov_close[1], cov_close[2]);
    $display("coverage: candidates 1/2/3/4 %0d/%0d/%0d/%0d, window closes %0d, peeks %0d, sync after own sync %0d",
             cov_count[1], cov_count[2], cov_count[3], cov_count[4], cov_window_close, cov_peek,
             cov_busy_edge);
    $display("coverage: symbols %0d, timing late/early/equal %0d/%0d/%0d, saturated %0d, resets %0d",
             cov_symbols, cov_late, cov_early, cov_equal, cov_sat, cov_resets);
    $display("coverage: first symbol before the phase %0d, symbols after the close %0d, in a window close %0d",
             cov_first_caught_up, cov_flush, cov_window_symbol);
    $display("coverage: bursts by kpk 0 to 15 %0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d",
             cov_peak[0], cov_peak[1], cov_peak[2], cov_peak[3], cov_peak[4], cov_peak[5], cov_peak[6],
             cov_peak[7], cov_peak[8], cov_peak[9], cov_peak[10], cov_peak[11], cov_peak[12], cov_peak[13],
             cov_peak[14], cov_peak[15]);
    $display("coverage: reported at n*+256/search end/close in search/close after search %0d/%0d/%0d/%0d",
             cov_reason[REPORT_POWER], cov_reason[REPORT_SEARCH], cov_reason[REPORT_CLOSE_SEARCH],
             cov_reason[REPORT_CLOSE_POWER]);
    $display("coverage: b clamped %0d, peak on a tie %0d, closes with b >= 3 in search/at its end/after it %0d/%0d/%0d",
             cov_clamp, cov_tie, cov_close_in_search, cov_close_at_end, cov_close_after_search);
    $display("coverage: retimes %0d, phase moved %0d, symbol dropped %0d, taken at x - 3/x + 11 %0d/%0d, step cut of 6 %0d",
             cov_retime, cov_retime_moved, cov_retime_dropped, cov_retime_early, cov_retime_late, cov_retime_cut);
    $display("coverage: retime decision x with a last flag on x - 1/x/x + 1 or idle after x %0d/%0d/%0d/%0d, the last three moving a symbol",
             cov_skip_cut, cov_skip_last, cov_retime_before_last, cov_retime_before_idle);
    $display("coverage: timing errors that the centre changes %0d, bursts whose steps it changes %0d, bursts with n* at another freq_shift than the window end %0d",
             cov_centred, cov_centred_steps, cov_centre_shift);
    $display("coverage: timing errors checked %0d, bursts with n* at n0 %0d, errors checked in the centre load cycle %0d, of them changed by the previous centre %0d",
             cov_errors_checked, cov_first_peak, cov_load_errors, cov_load_previous);
    begin
      int previous;
      int closest;
      previous = -1000;
      closest  = 1000;
      for (int x = 0; x < edges; x++) begin
        if (expect_symbol_valid[x]) begin
          if (x - previous < 7 && show_positions) $display("symbols %0d cycles apart at edge %0d", x - previous, x);
          if (x - previous < closest) closest = x - previous;
          previous = x;
        end
      end
      $display("coverage: closest trace symbols %0d cycles apart", closest);
    end
    if (cov_sync < 50 || cov_overrun < 10 || cov_close[0] == 0 || cov_close[1] == 0
        || cov_close[2] == 0 || cov_count[1] == 0 || cov_count[2] == 0 || cov_count[3] == 0
        || cov_count[4] == 0 || cov_window_close == 0 || cov_late == 0 || cov_early == 0
        || cov_sat == 0 || cov_resets < 2 || cov_peek == 0 || cov_equal == 0
        || cov_busy_edge == 0 || cov_first_caught_up == 0 || cov_flush == 0
        || cov_window_symbol == 0 || cov_reason[REPORT_POWER] == 0 || cov_reason[REPORT_SEARCH] == 0
        || cov_reason[REPORT_CLOSE_SEARCH] == 0 || cov_reason[REPORT_CLOSE_POWER] == 0 || cov_clamp == 0
        || cov_tie == 0 || cov_close_in_search == 0 || cov_close_at_end == 0 || cov_close_after_search == 0
        || cov_retime == 0 || cov_retime_moved == 0 || cov_retime_dropped == 0 || cov_retime_early == 0
        || cov_skip_cut == 0 || cov_skip_last == 0 || cov_retime_before_last == 0 || cov_retime_before_idle == 0) begin
      fail("coverage goal missed", edges);
    end
    for (int k = 0; k < 16; k++) begin
      if (cov_peak[k] == 0) fail($sformatf("coverage goal missed: no burst with kpk %0d", k), edges);
    end
    if (cov_centred == 0) fail("coverage goal missed: no timing error that the centre changes", edges);
    if (cov_centred_steps == 0) fail("coverage goal missed: no burst whose steps the centre changes", edges);
    if (cov_centre_shift == 0) fail("coverage goal missed: no burst with n* at another freq_shift", edges);
    if (cov_errors_checked == 0) fail("coverage goal missed: no timing error checked", edges);
    if (cov_load_errors == 0) fail("coverage goal missed: no timing error checked in the centre load cycle", edges);
    if (cov_load_previous == 0) fail("coverage goal missed: no error in the centre load cycle that the previous centre changes", edges);
    if (first_peaks_met != first_peaks_planned) begin
      fail($sformatf("%0d of %0d bursts planned with n* at n0 missed it", first_peaks_planned - first_peaks_met,
                     first_peaks_planned), edges);
    end
    if (generator_misses != 0) fail($sformatf("%0d bursts without their planned last flag or shift", generator_misses), edges);
    $display("%0d edges checked, %0d errors", checks, errors);
    if (errors != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "capture bench failed with %0d errors", errors);
    end
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
