// ==========================================================================
// sg13g2_slgcp_1.sv
// Behavioural clock gate cell for simulation outside sign-off
// ==========================================================================

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
