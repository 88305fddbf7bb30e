// ==========================================================================
// sample_power.sv
// Instantaneous sample power I^2 + Q^2
// ==========================================================================

module sample_power (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  output logic        [23:0] power
);

  logic [22:0] square_i;
  logic [22:0] square_q;

  pipelined_square u_square_i (
    .clk    (clk),
    .rst_n  (rst_n),
    .value  (sample_i),
    .square (square_i)
  );

  pipelined_square u_square_q (
    .clk    (clk),
    .rst_n  (rst_n),
    .value  (sample_q),
    .square (square_q)
  );

  // both squares are at most 2^22, so their sum fits 24 bits unsigned
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else begin
      power <= 24'(square_i) + 24'(square_q);
    end
  end

endmodule
