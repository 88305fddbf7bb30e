// ==========================================================================
// discriminator.sv
// Cross-product frequency discriminator of successive samples
// ==========================================================================

module discriminator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  output logic signed [24:0] difference
);

  logic signed [11:0] previous_i;
  logic signed [11:0] previous_q;
  logic signed [23:0] product_iq;
  logic signed [23:0] product_qi;

  // previous sample, zero before the first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_i <= '0;
      previous_q <= '0;
    end else if (sample_valid) begin
      previous_i <= sample_i;
      previous_q <= sample_q;
    end
  end

  // I[n-1] Q[n] and Q[n-1] I[n]
  pipelined_multiplier u_product_iq (
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (previous_i),
    .multiplier   (sample_q),
    .product      (product_iq)
  );

  pipelined_multiplier u_product_qi (
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (previous_q),
    .multiplier   (sample_i),
    .product      (product_qi)
  );

  // difference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
    end else begin
      difference <= 25'(product_iq) - 25'(product_qi);
    end
  end

endmodule
