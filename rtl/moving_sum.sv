// ==========================================================================
// moving_sum.sv
// Eight-sample moving sum and symbol frequency
// ==========================================================================

module moving_sum (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic signed [24:0] difference,
  input  logic        [3:0]  freq_shift,
  output logic signed [27:0] sum,
  output logic signed [7:0]  symbol,
  output logic        [3:0]  shift
);

  logic [7:0][24:0]   delay_line;
  logic signed [27:0] sum_next;
  logic signed [19:0] sum_coarse;
  logic signed [19:0] sum_shifted;
  logic signed [7:0]  symbol_next;

  // last eight discriminator outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_line <= '0;
    end else if (sample_valid) begin
      delay_line <= {delay_line[6:0], difference};
    end
  end

  // add the newest, drop the one eight samples back
  assign sum_next = sum + 28'(difference) - 28'(signed'(delay_line[7]));

  // shift by 8 + freq_shift and saturate; the symbol keeps its freq_shift
  assign sum_coarse  = sum_next[27:8];
  assign sum_shifted = sum_coarse >>> freq_shift;

  assign symbol_next = sum_shifted > 20'sd127  ? 8'sd127
                     : sum_shifted < -20'sd128 ? -8'sd128
                     : sum_shifted[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum    <= '0;
      symbol <= '0;
      shift  <= '0;
    end else if (sample_valid) begin
      sum    <= sum_next;
      symbol <= symbol_next;
      shift  <= freq_shift;
    end
  end

endmodule
