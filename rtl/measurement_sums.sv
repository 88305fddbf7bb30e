// ==========================================================================
// measurement_sums.sv
// Offset, deviation and drift sums over FEC block 2
// ==========================================================================

module measurement_sums (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               coding_s2,
  input  logic [14:0]        multiplier,

  // one group of eight trace symbols with their ideal signs
  input  logic               group_valid,
  input  logic               group_last,
  input  logic               group_partial,
  input  logic [63:0]        group_symbols,
  input  logic [7:0]         group_ideal,

  output logic               finished,
  output logic signed [22:0] sum_f,
  output logic signed [22:0] sum_d,
  output logic signed [35:0] sum_num,
  output logic [40:0]        sum_den
);

  // ------------------------------------------------------------------------
  // Group sums
  // ------------------------------------------------------------------------

  // The last group at S=2 holds six symbols of the block; the other two
  // are masked.
  logic signed [7:0]  symbol [8];
  logic signed [8:0]  pair [4];
  logic signed [8:0]  pair_ideal [4];
  logic signed [9:0]  quad_0123;
  logic signed [9:0]  quad_0145;
  logic signed [9:0]  quad_0246;
  logic signed [10:0] group_sum;
  logic signed [10:0] ideal_sum;
  logic signed [11:0] deviation_sum;
  logic signed [12:0] weighted_sum;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      if (group_partial && m >= 6) begin
        symbol[m] = '0;
      end else begin
        symbol[m] = group_symbols[8*m +: 8];
      end
    end
  end

  // pair sums, and the part of each pair with ideal +1
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pair[i] = 9'(symbol[2*i]) + 9'(symbol[2*i+1]);
      case (group_ideal[2*i +: 2])
        2'b01:   pair_ideal[i] = 9'(symbol[2*i]);
        2'b10:   pair_ideal[i] = 9'(symbol[2*i+1]);
        2'b11:   pair_ideal[i] = pair[i];
        default: pair_ideal[i] = 9'sd0;
      endcase
    end
  end

  // weight 7 - m of symbol m, taken bit by bit: 4 (m < 4), 2 (m = 0, 1,
  // 4, 5) and 1 (m even)
  assign quad_0123     = 10'(pair[0]) + 10'(pair[1]);
  assign quad_0145     = 10'(pair[0]) + 10'(pair[2]);
  assign quad_0246     = 10'(symbol[0]) + 10'(symbol[2]) + 10'(symbol[4]) + 10'(symbol[6]);
  assign group_sum     = 11'(quad_0123) + 11'(pair[2]) + 11'(pair[3]);
  assign weighted_sum  = 13'(quad_0123) * 13'sd4 + 13'(quad_0145) * 13'sd2 + 13'(quad_0246);
  assign ideal_sum     = 11'(pair_ideal[0]) + 11'(pair_ideal[1]) + 11'(pair_ideal[2]) + 11'(pair_ideal[3]);
  assign deviation_sum = (12'(ideal_sum) <<< 1) - 12'(group_sum);

  logic               stage_valid;
  logic               stage_last;
  logic signed [10:0] stage_sum;
  logic signed [11:0] stage_deviation;
  logic signed [12:0] stage_weighted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid     <= 1'b0;
      stage_last      <= 1'b0;
      stage_sum       <= '0;
      stage_deviation <= '0;
      stage_weighted  <= '0;
    end else begin
      stage_valid <= group_valid;
      stage_last  <= group_valid && group_last;
      if (group_valid) begin
        stage_sum       <= group_sum;
        stage_deviation <= deviation_sum;
        stage_weighted  <= weighted_sum;
      end
    end
  end

  // ------------------------------------------------------------------------
  // F, D and NUM
  // ------------------------------------------------------------------------

  // With R the sum of the symbols before each one and T the sum of all R,
  // NUM = (N2 - 1) F - 2 T. T runs over whole groups, so at S=2 it counts
  // two symbols beyond N2 at R = F; the multiplier given is N2 + 3 there.
  // D is the sum over the symbols with ideal +1, twice, less F.
  // Both phases subtract from NUM: the product adds F shifted left as its
  // complement and a borrow of one, a - ~x - 1 = a + x.
  typedef enum logic [1:0] {
    ACCUMULATE = 2'd0,
    LOAD       = 2'd1,
    MULTIPLY   = 2'd2
  } sums_state_t;

  sums_state_t        state;
  logic signed [35:0] shifted;
  logic [14:0]        multiplier_bits;
  logic [3:0]         multiply_count;
  logic signed [35:0] num_minuend_high;
  logic signed [35:0] num_minuend_low;

  always_comb begin
    if (state == MULTIPLY) begin
      num_minuend_high = multiplier_bits[0] ? ~shifted : 36'sd0;
      num_minuend_low  = {35'd0, multiplier_bits[0]};
    end else begin
      num_minuend_high = 36'(sum_f) <<< 4;
      num_minuend_low  = 36'(stage_weighted) <<< 1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= ACCUMULATE;
      sum_f           <= '0;
      sum_d           <= '0;
      sum_num         <= '0;
      shifted         <= '0;
      multiplier_bits <= '0;
      multiply_count  <= '0;
      finished        <= 1'b0;
    end else if (clear) begin
      state    <= ACCUMULATE;
      sum_f    <= '0;
      sum_d    <= '0;
      sum_num  <= '0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      case (state)
        ACCUMULATE: begin
          if (stage_valid) begin
            sum_f   <= sum_f + 23'(stage_sum);
            sum_d   <= sum_d + 23'(stage_deviation);
            sum_num <= sum_num - num_minuend_high - num_minuend_low;
            if (stage_last) begin
              state <= LOAD;
            end
          end
        end
        LOAD: begin
          shifted         <= 36'(sum_f);
          multiplier_bits <= multiplier;
          multiply_count  <= 4'd15;
          state           <= MULTIPLY;
        end
        default: begin
          sum_num         <= sum_num - num_minuend_high - num_minuend_low;
          shifted         <= shifted <<< 1;
          multiplier_bits <= multiplier_bits >> 1;
          multiply_count  <= multiply_count - 4'd1;
          if (multiply_count == 4'd1) begin
            finished <= 1'b1;
            state    <= ACCUMULATE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // DEN
  // ------------------------------------------------------------------------

  // DEN needs no trace data. It is twice the sum of the squares of the odd
  // weights 1, 3, ... N2 - 1, taken four a group from the centre outwards,
  // so that each group's sum is a quadratic in the group number and is
  // kept by differences. At S=2 the weights are one fewer than four a
  // group: 1, 3 and 5 are added at the start, and the last group is left
  // out.
  localparam logic [39:0] DEN_START_S2  = 40'd35;
  localparam logic [30:0] STEP_START_S8 = 31'd84;
  localparam logic [30:0] STEP_START_S2 = 31'd420;

  logic        den_s2;
  logic [39:0] den_half;
  logic [30:0] den_step;
  logic [11:0] den_groups;
  logic [30:0] den_difference;

  // second difference 512; first difference 512 (S=8) or 896 (S=2) at the start
  assign den_difference = {10'd0, den_groups + 12'd1, den_s2, den_s2, 7'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      den_s2     <= 1'b0;
      den_half   <= '0;
      den_step   <= '0;
      den_groups <= '0;
    end else if (clear) begin
      den_s2     <= coding_s2;
      den_half   <= coding_s2 ? DEN_START_S2 : 40'd0;
      den_step   <= coding_s2 ? STEP_START_S2 : STEP_START_S8;
      den_groups <= '0;
    end else if (group_valid && !group_partial) begin
      den_half   <= den_half + 40'(den_step);
      den_step   <= den_step + den_difference;
      den_groups <= den_groups + 12'd1;
    end
  end

  assign sum_den = {den_half, 1'b0};

endmodule
