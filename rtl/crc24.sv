// ==========================================================================
// crc24.sv
// CRC-24 register, several bits per cycle
// ==========================================================================

module crc24 #(
  parameter int BITS = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            load,
  input  logic [23:0]     init,
  input  logic            shift,
  input  logic [BITS-1:0] bits,
  output logic [23:0]     crc
);

  localparam logic [23:0] POLYNOMIAL = 24'h00065B;

  logic [23:0] crc_after [BITS+1];

  always_comb begin
    crc_after[0] = crc;
    for (int i = 0; i < BITS; i++) begin
      if (bits[i] ^ crc_after[i][23]) begin
        crc_after[i+1] = {crc_after[i][22:0], 1'b0} ^ POLYNOMIAL;
      end else begin
        crc_after[i+1] = {crc_after[i][22:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '0;
    end else if (load) begin
      crc <= init;
    end else if (shift) begin
      crc <= crc_after[BITS];
    end
  end

endmodule
