// ==========================================================================
// match_sum.sv
// Preamble match count M, updated per sample
// ==========================================================================

module match_sum (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sample_valid,
  input  logic       sample_sign,
  input  logic       clear,
  input  logic [3:0] count_rise,
  input  logic [3:0] count_fall,
  input  logic       sign_leaving,
  input  logic [9:0] sync_threshold,
  output logic [9:0] match,
  output logic       match_reached
);

  localparam logic [9:0] MATCH_CLEARED = 10'd320;

  // As the counts rotate by one position, M changes only by the counts that
  // cross the two pattern edges (positions 16 and 48) and by the signs that
  // enter and leave, M' = M + 2 (C48 - C16) - b_new + b_leaving. The step
  // is taken modulo 1024, which is exact since M stays within 0 to 640.
  logic [9:0] step;
  logic [9:0] match_next;

  assign step = {5'd0, count_fall, 1'b0}
              - {5'd0, count_rise, 1'b0}
              - {9'd0, sample_sign}
              + {9'd0, sign_leaving};

  always_comb begin
    if (clear) begin
      match_next = MATCH_CLEARED - {9'd0, sample_valid & sample_sign};
    end else if (sample_valid) begin
      match_next = match + step;
    end else begin
      match_next = match;
    end
  end

  // the threshold is compared here, off the decision stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match         <= MATCH_CLEARED;
      match_reached <= 1'b0;
    end else begin
      match         <= match_next;
      match_reached <= match_next >= sync_threshold;
    end
  end

endmodule
