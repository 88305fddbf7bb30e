// ==========================================================================
// gray_counter_sync.sv
// Synchronized copy of a Gray-coded 16-bit count
// ==========================================================================

module gray_counter_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] gray,
  output logic [15:0] count
);

  logic [15:0] gray_synced;
  logic        parity;

  // one bit changes per step, so every sample is a value the count held
  for (genvar position = 0; position < 16; position++) begin : bit_sync
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (gray[position]),
      .q     (gray_synced[position])
    );
  end

  // Gray to binary
  always_comb begin
    parity = 1'b0;
    for (int position = 15; position >= 0; position--) begin
      parity          = parity ^ gray_synced[position];
      count[position] = parity;
    end
  end

endmodule
