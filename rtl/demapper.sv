// ==========================================================================
// demapper.sv
// Soft demapper: trace beat to coded-bit costs
// ==========================================================================

module demapper (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [127:0]       beat,
  input  logic               advance,
  input  logic [1:0]         pair_index,
  input  logic               coding_s2,
  input  logic signed [10:0] offset,
  input  logic [7:0]         scale,

  output logic [3:0][4:0]    cost,
  output logic [3:0]         cost_negative
);

  // ------------------------------------------------------------------------
  // Soft values
  // ------------------------------------------------------------------------

  // The beat is the trace store's output register, held while it is valid.
  // S=8 uses all 16 symbols of it for one bit pair, S=2 four of them.
  logic signed [7:0]  symbol [16];
  logic signed [11:0] value_s8 [4];
  logic signed [11:0] value_s2 [4];
  logic signed [11:0] soft_value [4];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      symbol[i] = beat[8*i +: 8];
    end

    for (int j = 0; j < 4; j++) begin
      value_s8[j] = 12'(symbol[4*j]) + 12'(symbol[4*j+1]) - 12'(symbol[4*j+2]) - 12'(symbol[4*j+3]);
      value_s2[j] = 12'(symbol[4*pair_index + j]) * 12'sd8 - 12'(offset);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        soft_value[j] <= '0;
      end
    end else if (advance) begin
      for (int j = 0; j < 4; j++) begin
        soft_value[j] <= coding_s2 ? value_s2[j] : value_s8[j];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Scale
  // ------------------------------------------------------------------------

  // The product is registered as two partial products, one for each half
  // of the scale, and added in the next stage. The configured scale is
  // copied next to the multipliers.
  logic [7:0]         scale_held;
  logic signed [15:0] product_low [4];
  logic signed [15:0] product_high [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_held <= '0;
    end else begin
      scale_held <= scale;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        product_low[j]  <= '0;
        product_high[j] <= '0;
      end
    end else if (advance) begin
      for (int j = 0; j < 4; j++) begin
        product_low[j]  <= 16'(soft_value[j] * $signed({1'b0, scale_held[3:0]}));
        product_high[j] <= 16'(soft_value[j] * $signed({1'b0, scale_held[7:4]}));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Shift and saturate
  // ------------------------------------------------------------------------

  // t = product / 64 rounded down; its cost magnitude is |t| up to 31
  logic signed [19:0] product [4];
  logic signed [13:0] scaled [4];
  logic [3:0][4:0]    cost_next;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      product[j] = 20'(product_low[j]) + 20'({product_high[j], 4'b0000});
      scaled[j]  = product[j][19:6];
      if (scaled[j][13]) begin
        cost_next[j] = (&scaled[j][13:5] && scaled[j][4:0] != 5'd0) ? 5'(-scaled[j][4:0]) : 5'd31;
      end else begin
        cost_next[j] = (scaled[j][13:5] == 9'd0) ? scaled[j][4:0] : 5'd31;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost          <= '0;
      cost_negative <= '0;
    end else if (advance) begin
      for (int j = 0; j < 4; j++) begin
        cost[j]          <= cost_next[j];
        cost_negative[j] <= scaled[j][13];
      end
    end
  end

endmodule
