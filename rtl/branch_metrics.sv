// ==========================================================================
// branch_metrics.sv
// Radix-4 branch metrics of one bit pair
// ==========================================================================

module branch_metrics (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic [3:0][4:0]  cost,
  input  logic [3:0]       cost_negative,

  output logic [15:0][6:0] branch_metric,
  output logic [1:0][5:0]  closing_metric
);

  // cost of each coded bit for the hypotheses 0 and 1
  logic [3:0][4:0] cost_zero;
  logic [3:0][4:0] cost_one;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      cost_zero[j] = cost_negative[j] ? 5'd0 : cost[j];
      cost_one[j]  = cost_negative[j] ? cost[j] : 5'd0;
    end
  end

  // half sums over the coded bits of the first and of the second bit
  logic [3:0][5:0] first_half;
  logic [3:0][5:0] second_half;

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      first_half[x]  = (x[1] ? 6'(cost_one[0]) : 6'(cost_zero[0]))
                     + (x[0] ? 6'(cost_one[1]) : 6'(cost_zero[1]));
      second_half[x] = (x[1] ? 6'(cost_one[2]) : 6'(cost_zero[2]))
                     + (x[0] ? 6'(cost_one[3]) : 6'(cost_zero[3]));
    end
  end

  // branch metric of the coded bits {a0, a1, a0', a1'}, a0 in bit 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_metric  <= '0;
      closing_metric <= '0;
    end else if (advance) begin
      for (int pattern = 0; pattern < 16; pattern++) begin
        branch_metric[pattern] <= 7'(first_half[pattern / 4]) + 7'(second_half[pattern % 4]);
      end

      // state 0's branches at the end of a block, first bit only: coded
      // bits 00 from predecessors 0 and 3, 11 from predecessors 1 and 2
      closing_metric[0] <= first_half[0];
      closing_metric[1] <= first_half[3];
    end
  end

endmodule
