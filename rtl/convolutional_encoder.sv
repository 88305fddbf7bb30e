// ==========================================================================
// convolutional_encoder.sv
// K=4 rate-1/2 encoder, several bits per cycle
// ==========================================================================

module convolutional_encoder #(
  parameter int BITS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              shift,
  input  logic [BITS-1:0]   bits,
  output logic [2*BITS-1:0] coded
);

  // last three input bits, the newest in bit 2
  logic [2:0]          state;
  logic [2:0]          state_after [BITS+1];
  logic [2*BITS-1:0]   coded_next;

  // bits[0] first; a0 then a1 of each bit
  always_comb begin
    state_after[0] = state;
    for (int i = 0; i < BITS; i++) begin
      coded_next[2*i]   = bits[i] ^ state_after[i][2] ^ state_after[i][1] ^ state_after[i][0];
      coded_next[2*i+1] = bits[i] ^ state_after[i][1] ^ state_after[i][0];
      state_after[i+1]  = {bits[i], state_after[i][2:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 3'd0;
      coded <= '0;
    end else if (clear) begin
      state <= 3'd0;
    end else if (shift) begin
      state <= state_after[BITS];
      coded <= coded_next;
    end
  end

endmodule
