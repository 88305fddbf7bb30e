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

  // expected candidate records
  int          record_count  [RECORDS];
  int          record_rank   [RECORDS][4];
  int          record_metric [RECORDS][4];
  int          record_offset [RECORDS][4];
  int          record_power  [RECORDS];
  longint      record_index  [RECORDS];
  int          records;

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
  int          symbol_count;
  int          tracker_sample;
  int          pending_sample;
  int          pending_symbol;
  longint      power_total;
  bit          candidate_exists [4];
  int          candidate_metric   [4];
  int          candidate_offset   [4];
  bit          reported;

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
  int          generator_misses;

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
    pending_sample = -1;
    reported       = 1'b1;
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

  // ------------------------------------------------------------------------
  // Bursts
  // ------------------------------------------------------------------------

  function automatic void report_burst(int x);
    int r;
    int rank_of [4];
    r               = records++;
    record_count[r] = 0;
    for (int q = 0; q < 4; q++) begin
      if (candidate_exists[q]) record_count[r]++;
      record_metric[r][q] = candidate_metric[q];
      record_offset[r][q] = candidate_offset[q];
    end
    // metric highest first, equal metrics by q
    for (int q = 0; q < record_count[r]; q++) begin
      rank_of[q] = 0;
      for (int p = 0; p < record_count[r]; p++) begin
        if (candidate_metric[p] > candidate_metric[q] || (candidate_metric[p] == candidate_metric[q] && p < q)) rank_of[q]++;
      end
      record_rank[r][rank_of[q]] = q;
    end
    record_power[r]      = int'(power_total / 256);
    record_index[r]      = longint'(n0 - epoch_base);
    expect_record[x + 2] = r;
    reported             = 1'b1;
    cov_count[record_count[r]]++;
  endfunction

  function automatic void decide_phase(int x);
    int total;
    phase_sample        = n0 + (window_first + window_last) / 2;
    window_active       = 1'b0;
    candidate_exists[0] = 1'b1;
    candidate_metric[0] = taken_match[phase_sample];
    total               = 0;
    for (int k = 0; k < 8; k++) total += symbol_of(phase_sample - 8 * k);
    candidate_offset[0] = total;
    power_total         = 0;
    for (int j = phase_sample + 1; j <= n0 + window_position; j++) power_total += taken_p[j];
    next_symbol_sample = phase_sample + 4;
    judging            = 1'b0;
    accumulator        = 0;
    symbol_count       = 0;
    tracker_sample     = phase_sample;
    pending_sample     = -1;
    if (next_symbol_sample <= n0 + window_position) cov_first_caught_up++;
  endfunction

  function automatic void start_burst(int id);
    n0            = id;
    window_active = 1'b1;
    phase_sample  = -1;
    reported      = 1'b0;
    for (int q = 0; q < 4; q++) begin
      candidate_exists[q] = 1'b0;
      candidate_metric[q] = 0;
      candidate_offset[q] = 0;
    end
  endfunction

  // symbol timing on one sample of the burst; returns 1 when it is the
  // sample of the 24,576th symbol
  function automatic bit track_symbol(int id);
    if (judging && id == symbol_sample + 1) begin
      longint later;
      longint earlier;
      later   = magnitude(taken_m[id]);
      earlier = magnitude(taken_m[symbol_sample - 1]);
      judging = 1'b0;
      accumulator += later > earlier ? 1 : (later < earlier ? -1 : 0);
      if (later == earlier) cov_equal++;
      if (accumulator >= 32) begin
        next_symbol_sample = symbol_sample + 9;
        accumulator        = 0;
        cov_late++;
      end else if (accumulator <= -32) begin
        next_symbol_sample = symbol_sample + 7;
        accumulator        = 0;
        cov_early++;
      end else begin
        next_symbol_sample = symbol_sample + 8;
      end
    end else if (id == next_symbol_sample) begin
      pending_sample = id;
      pending_symbol = taken_s[id];
      symbol_sample  = id;
      judging        = 1'b1;
      symbol_count++;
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

  function automatic void expect_pending_symbol(int x);
    expect_symbol_valid[x] = 1'b1;
    expect_symbol[x]       = pending_symbol;
    pending_sample         = -1;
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
      if (distance == 64 || distance == 128 || distance == 192) begin
        int total;
        total = 0;
        for (int k = 0; k < 8; k++) total += symbol_of(id - 8 * k);
        candidate_exists[distance / 64] = 1'b1;
        candidate_metric[distance / 64]   = taken_match[id];
        candidate_offset[distance / 64]   = total;
      end
      if (distance == 256 && !reported) report_burst(x);
    end
    if (phase_sample < 0) return 1'b0;

    // a symbol comes with the decision on the fourth sample after its own
    full = track_up_to(id);
    if (pending_sample >= 0 && id == pending_sample + 4) expect_pending_symbol(x);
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
        if (pending_sample >= 0) cov_window_symbol++;
      end
      if (!reported) report_burst(x);
      if (pending_sample >= 0) begin
        expect_pending_symbol(x + 4 - (burst_last_sample - pending_sample));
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
      taken_s[id] = symbol_value(taken_m[id], int'(stim_shift[x]));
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

  typedef enum int {LAST_AT_END, LAST_NONE, LAST_AFTER_SYNC} last_rule_t;
  typedef enum int {PAYLOAD_RANDOM, PAYLOAD_PATTERN, PAYLOAD_CARRIER} payload_t;

  // LE Coded preamble and a payload of symbols, 8 samples a symbol scaled
  // by the symbol clock error; the last flag by rule, and the port becomes
  // idle again at sample idle_at when idle_at >= 0
  task automatic packet(int payload_symbols, payload_t payload, real amplitude, real offset_hz,
                        real clock_error, real noise_amplitude, int spacing,
                        last_rule_t rule, int last_after, int idle_at);
    int  symbols;
    int  samples;
    int  first_id;
    bit  done;
    real phase;
    bit  pattern [8] = '{0, 0, 1, 1, 1, 1, 0, 0};
    bit  value [];
    symbols = 80 + payload_symbols;
    value   = new[symbols];
    for (int k = 0; k < symbols; k++) begin
      if (k < 80 || payload == PAYLOAD_PATTERN) value[k] = pattern[k % 8];
      else value[k] = random32() % 2;
    end
    samples  = $rtoi(real'(symbols) * 8.0 * (1.0 + clock_error));
    phase    = real'(random32() % 1000) / 1000.0 * TWO_PI;
    first_id = -1;
    done     = 1'b0;
    for (int j = 0; j < samples && !done; j++) begin
      int        k;
      bit        last;
      bit [11:0] i;
      bit [11:0] q;
      k = $rtoi(real'(j) / (8.0 * (1.0 + clock_error)));
      if (k >= symbols) k = symbols - 1;
      if (k >= 80 && payload == PAYLOAD_CARRIER) begin
        // an unmodulated carrier without noise gives m = 0 exactly
        i = clamp12(amplitude * $cos(phase));
        q = clamp12(amplitude * $sin(phase));
      end else begin
        phase += (value[k] ? DEVIATION_STEP : -DEVIATION_STEP) + TWO_PI * offset_hz / 8.0e6;
        i = clamp12(amplitude * $cos(phase) + random_noise(noise_amplitude));
        q = clamp12(amplitude * $sin(phase) + random_noise(noise_amplitude));
      end
      if (j == idle_at) host_hold = 1'b0;
      gap(spacing >= 0 ? spacing : random_range(0, -spacing));
      if (rule == LAST_AFTER_SYNC && first_id < 0 && model_state == CAPTURING) first_id = n0;
      last = 1'b0;
      if (rule == LAST_AT_END) begin
        last = j == samples - 1;
      end else if (rule == LAST_AFTER_SYNC) begin
        if (first_id < 0 && last_after == 0 && next_is_sync(i, q)) begin
          last = 1'b1;
          cov_peek++;
        end else if (first_id >= 0 && next_id == first_id + last_after) begin
          last = 1'b1;
          cov_peek++;
        end else if (j == samples - 1) begin
          last = 1'b1;
          generator_misses++;
        end
      end
      emit(1'b0, 1'b1, i, q, last);
      done = last;
    end
  endtask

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

    // reset with samples at every edge, then a disabled port at a threshold
    // that its cleared history would reach
    cur_threshold = 10'd300;
    hold_reset(4);
    noise(300, 0, 2000.0);
    gap(20);
    cur_threshold = 10'd560;
    cur_enable    = 1'b1;
    gap(20);

    // clean packets: dense, random valid, sparse
    packet(500, PAYLOAD_RANDOM, 1500.0, 20.0e3, 0.0, 20.0, 0, LAST_AT_END, 0, -1);
    gap(40);
    cur_shift = 4'd4;
    gap(20);
    packet(400, PAYLOAD_RANDOM, 1200.0, -35.0e3, 0.005, 60.0, -2, LAST_AT_END, 0, -1);
    gap(40);
    cur_shift     = 4'd9;
    cur_threshold = 10'd600;
    gap(20);
    packet(150, PAYLOAD_RANDOM, 1800.0, 50.0e3, -0.005, 40.0, -20, LAST_AT_END, 0, -1);
    gap(40);
    cur_shift     = 4'd7;
    cur_threshold = 10'd560;
    gap(20);

    // full scale, pattern payload inside a captured burst
    packet(300, PAYLOAD_PATTERN, 2300.0, 0.0, 0.002, 200.0, 0, LAST_AT_END, 0, -1);
    gap(40);

    // an unmodulated carrier after the preamble: equal magnitudes
    packet(300, PAYLOAD_CARRIER, 1500.0, 0.0, 0.0, 30.0, 0, LAST_AT_END, 0, -1);
    gap(40);

    // overrun with a pattern payload, the port idle again mid-packet
    host_hold = 1'b1;
    packet(200, PAYLOAD_PATTERN, 1500.0, 10.0e3, 0.0, 30.0, 0, LAST_AT_END, 0, 1400);
    gap(30);
    packet(120, PAYLOAD_RANDOM, 1500.0, 10.0e3, 0.0, 30.0, -3, LAST_AT_END, 0, -1);
    gap(30);

    // idle close: idle_cycles - 1 empty edges keep the burst, idle_cycles close it
    cur_idle = 16'd5;
    gap(20);
    packet(40, PAYLOAD_RANDOM, 1500.0, 0.0, 0.0, 30.0, 4, LAST_NONE, 0, -1);
    gap(5);
    noise(30, 0, 50.0);
    gap(20);
    packet(40, PAYLOAD_RANDOM, 1500.0, 0.0, 0.0, 30.0, -4, LAST_NONE, 0, -1);
    gap(30);
    cur_idle = 16'd0;
    gap(20);
    packet(60, PAYLOAD_RANDOM, 1500.0, 0.0, 0.0, 30.0, 0, LAST_NONE, 0, -1);
    gap(200);
    noise(20, 0, 50.0);
    emit(1'b0, 1'b1, 12'd0, 12'd0, 1'b1);
    cur_idle = 16'd4096;
    gap(30);

    // last flag at n0 + k, within the phase window with spaced samples
    for (int k = 0; k < 9; k++) begin
      packet(12, PAYLOAD_RANDOM, 1500.0, 15.0e3, 0.0, 30.0, 8, LAST_AFTER_SYNC, k, -1);
      gap(30);
    end

    // last flag at n0 + k around the candidates and the power window
    for (int j = 0; j < LAST_OFFSETS; j++) begin
      packet(60, PAYLOAD_RANDOM, 1500.0, 15.0e3, 0.0, 30.0, 0, LAST_AFTER_SYNC, last_offset(j), -1);
      gap(30);
    end

    // a reset in the middle of a burst, with samples at every edge
    packet(100, PAYLOAD_RANDOM, 1500.0, 0.0, 0.0, 30.0, 0, LAST_AFTER_SYNC, 300, -1);
    hold_reset(3);
    cur_enable = 1'b0;
    noise(30, 0, 1500.0);
    gap(20);
    cur_enable = 1'b1;
    gap(20);
    packet(80, PAYLOAD_RANDOM, 1500.0, 0.0, 0.0, 30.0, 0, LAST_AT_END, 0, -1);
    gap(30);

    // random stress, then at the cleared match count itself, so that the
    // first sample after a close can be a sync
    cur_threshold = 10'd330;
    cur_idle      = 16'd12;
    stress(120000);
    cur_threshold = 10'd320;
    stress(20000);
    emit(1'b0, 1'b1, 12'd0, 12'd0, 1'b1);
    host_hold     = 1'b0;
    cur_threshold = 10'd560;
    cur_idle      = 16'd4096;
    gap(60);

    // a full store, followed at once by the next packet
    packet(24700, PAYLOAD_RANDOM, 1500.0, 5.0e3, 0.0, 30.0, 0, LAST_NONE, 0, -1);
    packet(100, PAYLOAD_RANDOM, 1500.0, 5.0e3, 0.0, 30.0, 0, LAST_AT_END, 0, -1);
    gap(60);

    // drain the model
    gap(20);
  endtask

  // ========================================================================
  // Drive and check
  // ========================================================================

  int errors;
  int checks;
  int edge_index;
  bit running;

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
    if (errors <= 30) $display("FAIL edge %0d: %s", x, what);
  endtask

  task automatic check_record(int x, int r);
    if (cand_count !== 3'(record_count[r])) begin
      fail($sformatf("cand_count %0d, expected %0d", cand_count, record_count[r]), x);
    end
    for (int k = 0; k < record_count[r]; k++) begin
      if (cand_rank_q[k] !== 2'(record_rank[r][k])) begin
        fail($sformatf("rank %0d q %0d, expected %0d", k, cand_rank_q[k], record_rank[r][k]), x);
      end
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
    if (cap_close !== (expect_close[x] >= 0)) fail($sformatf("cap_close %0b", cap_close), x);
    if (cap_close && expect_close[x] >= 0 && cap_close_code !== 2'(expect_close[x])) begin
      fail($sformatf("cap_close_code %0d, expected %0d", cap_close_code, expect_close[x]), x);
    end
    if (cand_valid !== (expect_record[x] >= 0)) fail($sformatf("cand_valid %0b", cand_valid), x);
    if ($isunknown({fe_last, fe_m, fe_sym, fe_power, cap_sym, cap_close_code, cand_count,
                    cand_rank_q, cand_metric, cand_offset, burst_power, sync_index})) begin
      fail("unknown output", x);
    end
    if (cand_valid && expect_record[x] >= 0) check_record(x, expect_record[x]);
  endtask

  always @(posedge clk) begin
    if (running && edge_index >= 1) check_edge(edge_index - 1);
    edge_index <= edge_index + 1;
  end

  initial begin
    errors     = 0;
    checks     = 0;
    edge_index = 0;
    running    = 1'b0;
    for (int x = 0; x < CYCLES; x++) begin
      expect_symbol_valid[x] = 1'b0;
      expect_symbol[x]       = 0;
      expect_close[x]        = -1;
      expect_record[x]       = -1;
      expect_fe[x]           = -1;
    end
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
    if (cov_sync < 50 || cov_overrun < 10 || cov_close[0] == 0 || cov_close[1] == 0
        || cov_close[2] == 0 || cov_count[1] == 0 || cov_count[2] == 0 || cov_count[3] == 0
        || cov_count[4] == 0 || cov_window_close == 0 || cov_late == 0 || cov_early == 0
        || cov_sat == 0 || cov_resets < 2 || cov_peek == 0 || cov_equal == 0
        || cov_busy_edge == 0 || cov_first_caught_up == 0 || cov_flush == 0
        || cov_window_symbol == 0) begin
      fail("coverage goal missed", edges);
    end
    if (generator_misses != 0) fail($sformatf("%0d bursts without their planned last flag", generator_misses), edges);
    $display("%0d edges checked, %0d errors", checks, errors);
    if (errors != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "capture bench failed with %0d errors", errors);
    end
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
