// ==========================================================================
// pipelined_multiplier.sv
// Signed 12x12 radix-4 Booth multiplier, two stages
// ==========================================================================

module pipelined_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] multiplicand,
  input  logic signed [11:0] multiplier,
  output logic signed [23:0] product
);

  // ------------------------------------------------------------------------
  // Booth digits and partial products
  // ------------------------------------------------------------------------

  // Digit k is -2 b[2k+1] + b[2k] + b[2k-1]. A negative digit takes the
  // one's complement here and adds its one at the digit's weight below.
  logic        [12:0]      extended;
  logic        [5:0][13:0] partial;
  logic        [5:0]       negative;

  assign extended = {multiplier, 1'b0};

  for (genvar k = 0; k < 6; k++) begin : g_digit
    logic        [2:0]  triplet;
    logic signed [13:0] magnitude;

    assign triplet = extended[2*k+2:2*k];

    always_comb begin
      case (triplet)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = 14'(multiplicand);
        3'b011, 3'b100:                 magnitude = 14'(multiplicand) <<< 1;
        default:                        magnitude = '0;
      endcase
    end

    assign negative[k] = triplet[2] && triplet != 3'b111;
    assign partial[k]  = negative[k] ? ~magnitude : magnitude;
  end

  // ------------------------------------------------------------------------
  // Partial sums of the low and high digits
  // ------------------------------------------------------------------------

  logic signed [18:0] sum_low;
  logic signed [18:0] sum_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_low  <= '0;
      sum_high <= '0;
    end else begin
      sum_low  <= 19'(signed'(partial[0]))
                + (19'(signed'(partial[1])) <<< 2)
                + (19'(signed'(partial[2])) <<< 4)
                + 19'({negative[2], 1'b0, negative[1], 1'b0, negative[0]});
      sum_high <= 19'(signed'(partial[3]))
                + (19'(signed'(partial[4])) <<< 2)
                + (19'(signed'(partial[5])) <<< 4)
                + 19'({negative[5], 1'b0, negative[4], 1'b0, negative[3]});
    end
  end

  // ------------------------------------------------------------------------
  // Product
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= 24'(sum_low) + (24'(sum_high) <<< 6);
    end
  end

endmodule
