// ==========================================================================
// arithmetic_unit_tb.sv
// Unit bench of the shared divider against exact arithmetic
// ==========================================================================

`timescale 1ns/1ps

module arithmetic_unit_tb;

  localparam int RANDOM_PACKETS = 3000;
  localparam int CYCLE_LIMIT    = 150;

  localparam logic [3:0] TIMED_SHIFTS [3] = '{4'd0, 4'd8, 4'd15};

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = ~clk;

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------

  logic [1:0]          request = '0;
  logic [1:0][3:0]     freq_shift;
  logic [1:0][22:0]    sum_f;
  logic [1:0][22:0]    sum_d;
  logic [1:0][35:0]    sum_num;
  logic [1:0][40:0]    sum_den;
  logic [1:0][15:0]    symbols;
  logic [1:0][23:0]    power;
  logic [1:0]          result_valid;
  logic [1:0]          result_index;
  logic [31:0]         result;
  logic [1:0]          done;

  arithmetic_unit dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (request),
    .freq_shift   (freq_shift),
    .sum_f        (sum_f),
    .sum_d        (sum_d),
    .sum_num      (sum_num),
    .sum_den      (sum_den),
    .symbols      (symbols),
    .power        (power),
    .result_valid (result_valid),
    .result_index (result_index),
    .result       (result),
    .done         (done)
  );

  // ------------------------------------------------------------------------
  // Reference
  // ------------------------------------------------------------------------

  typedef logic signed [127:0] wide_t;

  function automatic wide_t divide(wide_t a, wide_t b);
    if (b == 0) begin
      return 0;
    end
    return a / b;
  endfunction

  function automatic logic [31:0] saturate(wide_t value);
    if (value > 128'sd2147483647) begin
      return 32'h7FFFFFFF;
    end
    if (value < -128'sd2147483648) begin
      return 32'h80000000;
    end
    return value[31:0];
  endfunction

  logic [1:0][2:0][31:0] expected;
  logic [1:0][2:0]       seen;
  int                    errors = 0;
  int                    checks = 0;
  int                    served = 0;

  task automatic compute_expected(int p);
    wide_t f;
    wide_t d;
    wide_t num;
    wide_t den;
    wide_t n2;
    wide_t pw;
    wide_t slope;
    int    sh;
    f     = wide_t'($signed(sum_f[p]));
    d     = wide_t'($signed(sum_d[p]));
    num   = wide_t'($signed(sum_num[p]));
    den   = wide_t'(sum_den[p]);
    n2    = wide_t'(symbols[p]);
    pw    = wide_t'(power[p]);
    sh    = 8 + int'(freq_shift[p]);
    slope = divide(num <<< 27, den);
    expected[p][0] = saturate(divide(f <<< (sh + 12), n2 * pw));
    expected[p][1] = saturate(divide(d <<< (sh + 12), n2 * pw));
    expected[p][2] = saturate(divide(slope <<< (sh + 2), pw));
    seen[p]        = '0;
    served++;
  endtask

  // outputs are sampled on the falling edge, away from the design's edges
  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (result_valid[p]) begin
        checks++;
        if (result_index > 2'd2) begin
          $display("ERROR port %0d: result index %0d", p, result_index);
          errors++;
        end else if (result !== expected[p][result_index]) begin
          $display("ERROR port %0d index %0d: %h, expected %h (F %0d D %0d NUM %0d DEN %0d N2 %0d P %0d shift %0d)",
                   p, result_index, result, expected[p][result_index],
                   $signed(sum_f[p]), $signed(sum_d[p]), $signed(sum_num[p]), sum_den[p],
                   symbols[p], power[p], freq_shift[p]);
          errors++;
        end
        seen[p][result_index] = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------

  // Sums as the re-encoder forms them: N2 even, DEN from N2, |F| and |D|
  // at most 128 N2 and |NUM| at most 64 N2^2.
  task automatic random_sums(int p, int kind);
    longint n2;
    longint den;
    longint limit;
    n2  = 2 * $urandom_range(43, 8332);
    den = n2 * (n2 * n2 - 1) / 3;
    symbols[p]    = 16'(n2);
    sum_den[p]    = 41'(den);
    freq_shift[p] = 4'($urandom_range(0, 15));
    limit         = 128 * n2;
    sum_f[p]      = 23'($signed(longint'($urandom_range(0, 2 * limit)) - limit));
    sum_d[p]      = 23'($signed(longint'($urandom_range(0, 2 * limit)) - limit));
    limit         = 64 * n2 * n2;
    if (limit >= 64'h7_FFFF_FFFF) begin
      limit = 64'h7_FFFF_FFFF;
    end
    sum_num[p] = 36'({$urandom(), $urandom()} % (2 * limit + 1) - limit);
    case (kind)
      0: power[p] = 24'($urandom_range(0, 24'hFFFFFF));
      1: power[p] = 24'($urandom_range(0, 255));
      2: power[p] = 24'd0;
      default: power[p] = 24'($urandom_range(1, 24'h3FFF));
    endcase
  endtask

  // Divisors up to 2^41 - 1. The slope is kept below 2^38, so that the
  // drift dividend stays below 2^63 at the largest shift.
  task automatic random_divisors(int p);
    longint num;
    longint den;
    freq_shift[p] = 4'($urandom_range(0, 15));
    symbols[p]    = 16'($urandom());
    power[p]      = 24'($urandom_range(1, 24'hFFFFFF));
    sum_f[p]      = 23'($urandom_range(0, 23'h7FFFFE)) - 23'h3FFFFF;
    sum_d[p]      = 23'($urandom_range(0, 23'h7FFFFE)) - 23'h3FFFFF;
    den           = longint'({$urandom(), $urandom()} & ((64'd1 << $urandom_range(1, 41)) - 1));
    num           = longint'({$urandom(), $urandom()} % 64'h7_FFFF_FFFF) - 64'h3_FFFF_FFFF;
    while (den != 0 && (num < 0 ? -num : num) >= den * 2048) begin
      num = num / 2;
    end
    sum_den[p] = 41'(den);
    sum_num[p] = 36'(num);
  endtask

  task automatic serve(int first, int second, bit together);
    int started;
    int finished [2];
    compute_expected(first);
    if (second >= 0) begin
      compute_expected(second);
    end
    @(negedge clk);
    request[first] = 1'b1;
    if (together && second >= 0) begin
      request[second] = 1'b1;
    end
    started = 0;
    finished = '{-1, -1};
    @(negedge clk);
    request = '0;
    if (!together && second >= 0) begin
      repeat (3) @(negedge clk);
      request[second] = 1'b1;
      @(negedge clk);
      request = '0;
    end
    while (finished[first] < 0 || (second >= 0 && finished[second] < 0)) begin
      @(negedge clk);
      started++;
      for (int p = 0; p < 2; p++) begin
        if (done[p]) begin
          finished[p] = started;
        end
      end
      if (started > 4 * CYCLE_LIMIT) begin
        $display("ERROR no done after %0d cycles", started);
        errors++;
        break;
      end
    end
    // let the checker take the results of the last falling edge
    @(posedge clk);
    if (seen[first] != 3'b111 || (second >= 0 && seen[second] != 3'b111)) begin
      $display("ERROR results missing: port %0d %b", first, seen[first]);
      errors++;
    end
    if (finished[first] > CYCLE_LIMIT) begin
      $display("ERROR port %0d took %0d cycles", first, finished[first]);
      errors++;
    end
    if (second >= 0 && finished[second] < finished[first]) begin
      $display("ERROR port %0d served before port %0d", second, first);
      errors++;
    end
    if (second >= 0 && finished[second] - finished[first] > CYCLE_LIMIT) begin
      $display("ERROR port %0d waited %0d cycles after port %0d", second, finished[second] - finished[first], first);
      errors++;
    end
  endtask

  initial begin
    freq_shift = '0;
    sum_f      = '0;
    sum_d      = '0;
    sum_num    = '0;
    sum_den    = '0;
    symbols    = '0;
    power      = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // exact saturation limits
    symbols    = '{16'd1, 16'd1};
    power      = '{24'd1, 24'd1};
    freq_shift = '{4'd0, 4'd0};
    sum_den    = '{41'd1, 41'd1};
    sum_num    = '{36'd0, 36'd0};
    sum_f[0]   = 23'(-(1 << 11));
    sum_d[0]   = 23'((1 << 11) - 1);
    sum_f[1]   = 23'(-(1 << 11) - 1);
    sum_d[1]   = 23'(1 << 11);
    serve(0, 1, 1'b1);

    // one port alone, timed, at the smallest, default and largest shift
    foreach (TIMED_SHIFTS[k]) begin
      int cycles;
      random_sums(1, 0);
      freq_shift[1] = TIMED_SHIFTS[k];
      compute_expected(1);
      @(negedge clk);
      request[1] = 1'b1;
      @(negedge clk);
      request    = '0;
      cycles     = 1;
      while (!done[1]) begin
        @(negedge clk);
        cycles++;
      end
      @(posedge clk);
      if (seen[1] != 3'b111) begin
        $display("ERROR results missing: port 1 %b", seen[1]);
        errors++;
      end
      $display("INFO one port, shift %0d: %0d cycles from request to done", TIMED_SHIFTS[k], cycles);
      if (cycles > CYCLE_LIMIT) begin
        $display("ERROR one port took %0d cycles", cycles);
        errors++;
      end
    end

    for (int i = 0; i < RANDOM_PACKETS; i++) begin
      int kind;
      kind = $urandom_range(0, 7);
      if (kind < 4) begin
        random_sums(0, kind);
        random_sums(1, $urandom_range(0, 3));
      end else begin
        random_divisors(0);
        random_divisors(1);
      end
      case ($urandom_range(0, 3))
        0: serve(0, 1, 1'b1);
        1: serve(1, 0, 1'b0);
        2: serve(0, 1, 1'b0);
        default: serve($urandom_range(0, 1), -1, 1'b0);
      endcase
    end

    $display("INFO %0d results checked", checks);
    if (errors == 0 && checks == 3 * served && served > RANDOM_PACKETS) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
