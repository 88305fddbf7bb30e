// ==========================================================================
// whitener.sv
// Data whitening sequence, several bits per cycle
// ==========================================================================

module whitener #(
  parameter int BITS = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            load,
  input  logic [5:0]      channel,
  input  logic            shift,
  output logic [BITS-1:0] mask
);

  // w[0] to w[6] of the whitening register, w[i] in bit i
  logic [6:0] register_now;
  logic [6:0] register_after [BITS+1];

  always_comb begin
    register_after[0] = register_now;
    for (int i = 0; i < BITS; i++) begin
      mask[i]              = register_after[i][6];
      register_after[i+1] = {register_after[i][5],
                              register_after[i][4],
                              register_after[i][3] ^ register_after[i][6],
                              register_after[i][2],
                              register_after[i][1],
                              register_after[i][0],
                              register_after[i][6]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_now <= '0;
    end else if (load) begin
      register_now <= {channel[0], channel[1], channel[2], channel[3],
                       channel[4], channel[5], 1'b1};
    end else if (shift) begin
      register_now <= register_after[BITS];
    end
  end

endmodule
