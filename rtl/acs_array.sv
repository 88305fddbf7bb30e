// ==========================================================================
// acs_array.sv
// Radix-4 add-compare-select of the eight states
// ==========================================================================

module acs_array (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             init,
  input  logic             step,
  input  logic [15:0][6:0] branch_metric,
  input  logic [1:0][5:0]  closing_metric,

  output logic [7:0][1:0]  choice,
  output logic [1:0]       closing_choice
);

  localparam logic [9:0] START_METRIC = 10'd96;

  // coded bits {a0, a1, a0', a1'} on the way from predecessor j of state s
  function automatic logic [3:0] branch_pattern(logic [2:0] state, logic [1:0] j);
    logic p2;
    logic p1;
    logic p0;
    logic u1;
    logic u2;
    p2 = state[0];
    p1 = j[1];
    p0 = j[0];
    u1 = state[1];
    u2 = state[2];
    return {u1 ^ p2 ^ p1 ^ p0, u1 ^ p1 ^ p0, u2 ^ u1 ^ p2 ^ p1, u2 ^ p2 ^ p1};
  endfunction

  logic [7:0][9:0] path_metric;
  logic [7:0][9:0] path_metric_next;

  // ------------------------------------------------------------------------
  // Tie rule
  // ------------------------------------------------------------------------

  // Every comparison takes the sign of a + ~b + carry. With a carry of 1
  // that is a - b and the sign means "less", as the base rule needs. With
  // a carry of 0 it means "not above", which reverses the tie rule.
  logic carry;

  tie_rule u_tie_rule (
    .carry (carry)
  );

  // ------------------------------------------------------------------------
  // Add, compare, select
  // ------------------------------------------------------------------------

  for (genvar s = 0; s < 8; s++) begin : g_state
    logic [3:0][9:0] sum;
    logic [5:0][9:0] difference;
    logic [5:0]      less;

    for (genvar j = 0; j < 4; j++) begin : g_branch
      localparam logic [3:0] PATTERN = branch_pattern(3'(s), 2'(j));
      assign sum[j] = path_metric[4 * (s % 2) + j] + 10'(branch_metric[PATTERN]);
    end

    assign difference[0] = sum[0] + ~sum[1] + 10'(carry);
    assign difference[1] = sum[0] + ~sum[2] + 10'(carry);
    assign difference[2] = sum[0] + ~sum[3] + 10'(carry);
    assign difference[3] = sum[1] + ~sum[2] + 10'(carry);
    assign difference[4] = sum[1] + ~sum[3] + 10'(carry);
    assign difference[5] = sum[2] + ~sum[3] + 10'(carry);

    for (genvar k = 0; k < 6; k++) begin : g_compare
      assign less[k] = difference[k][9];
    end

    acs_select u_select (
      .less   (less),
      .choice (choice[s])
    );

    assign path_metric_next[s] = sum[choice[s]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_metric <= '0;
    end else if (init) begin
      path_metric <= {{7{START_METRIC}}, 10'd0};
    end else if (step) begin
      path_metric <= path_metric_next;
    end
  end

  // ------------------------------------------------------------------------
  // State 0 at the end of a block
  // ------------------------------------------------------------------------

  // The last pair of a block carries the erasure as its second bit, so the
  // flush path is state 0 chosen on the first bit's costs alone.
  logic [3:0][9:0] closing_sum;
  logic [5:0][9:0] closing_difference;
  logic [5:0]      closing_less;

  for (genvar j = 0; j < 4; j++) begin : g_closing_branch
    assign closing_sum[j] = path_metric[j] + 10'(closing_metric[j / 2 ^ j % 2]);
  end

  assign closing_difference[0] = closing_sum[0] + ~closing_sum[1] + 10'(carry);
  assign closing_difference[1] = closing_sum[0] + ~closing_sum[2] + 10'(carry);
  assign closing_difference[2] = closing_sum[0] + ~closing_sum[3] + 10'(carry);
  assign closing_difference[3] = closing_sum[1] + ~closing_sum[2] + 10'(carry);
  assign closing_difference[4] = closing_sum[1] + ~closing_sum[3] + 10'(carry);
  assign closing_difference[5] = closing_sum[2] + ~closing_sum[3] + 10'(carry);

  for (genvar k = 0; k < 6; k++) begin : g_closing_compare
    assign closing_less[k] = closing_difference[k][9];
  end

  acs_select u_closing_select (
    .less   (closing_less),
    .choice (closing_choice)
  );

endmodule
