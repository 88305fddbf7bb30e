// ==========================================================================
// pipelined_square.sv
// Square of a signed 12-bit value, two stages
// ==========================================================================

module pipelined_square (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] value,
  output logic        [22:0] square
);

  // ------------------------------------------------------------------------
  // Partial products
  // ------------------------------------------------------------------------

  // A negative value is folded to its one's complement f = -value - 1, so
  // value^2 = f^2 + 2 f + 1. Row i of f^2 holds f[i] at weight 2i and
  // f[i] f[j] (j > i) at weight i + j + 1; row 11 is the correction.
  logic [10:0]       folded;
  logic [11:0][21:0] rows;

  assign folded = value[11] ? ~value[10:0] : value[10:0];

  for (genvar i = 0; i < 11; i++) begin : g_row
    assign rows[i] = folded[i]
                   ? ((22'(folded) >> (i + 1)) << (2 * i + 2)) | (22'd1 << (2 * i))
                   : 22'd0;
  end

  assign rows[11] = value[11] ? {10'd0, folded, 1'b1} : 22'd0;

  // ------------------------------------------------------------------------
  // Partial sums and square
  // ------------------------------------------------------------------------

  logic [22:0] sum_low;
  logic [22:0] sum_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_low  <= '0;
      sum_high <= '0;
      square   <= '0;
    end else begin
      sum_low  <= 23'(rows[0]) + 23'(rows[1]) + 23'(rows[2])
                + 23'(rows[3]) + 23'(rows[4]) + 23'(rows[11]);
      sum_high <= 23'(rows[5]) + 23'(rows[6]) + 23'(rows[7])
                + 23'(rows[8]) + 23'(rows[9]) + 23'(rows[10]);
      square   <= sum_low + sum_high;
    end
  end

endmodule
