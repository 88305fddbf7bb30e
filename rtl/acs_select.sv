// ==========================================================================
// acs_select.sv
// Tie rule: predecessor choice from pairwise comparisons
// ==========================================================================

module acs_select (
  input  logic [5:0] less,
  output logic [1:0] choice
);

  // comparison order: sums 0-1, 0-2, 0-3, 1-2, 1-3, 2-3
  localparam int PAIR_01 = 0;
  localparam int PAIR_02 = 1;
  localparam int PAIR_03 = 2;
  localparam int PAIR_12 = 3;
  localparam int PAIR_13 = 4;
  localparam int PAIR_23 = 5;

  // When less[k] means that the first sum of pair k is below the second,
  // the highest-numbered of equal least sums wins. The same function on
  // "not above" takes the lowest-numbered instead.
  logic least_3;
  logic least_2;
  logic least_1;

  assign least_3 = !less[PAIR_03] && !less[PAIR_13] && !less[PAIR_23];
  assign least_2 = !less[PAIR_02] && !less[PAIR_12] &&  less[PAIR_23];
  assign least_1 = !less[PAIR_01] &&  less[PAIR_12] &&  less[PAIR_13];

  always_comb begin
    if (least_3) begin
      choice = 2'd3;
    end else if (least_2) begin
      choice = 2'd2;
    end else if (least_1) begin
      choice = 2'd1;
    end else begin
      choice = 2'd0;
    end
  end

endmodule
