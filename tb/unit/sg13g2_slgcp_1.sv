// ==========================================================================
// sg13g2_slgcp_1.sv
// Simulation model of the kit's clock gate cell
// ==========================================================================

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  // The open variant passes every edge, so that a run with it shows what
  // the unit does with no gating at all.
`ifdef CLOCK_GATE_OPEN
  assign enable_latched = 1'b1;
`else
  always_latch begin
    if (!CLK) begin
      enable_latched = GATE || SCE;
    end
  end
`endif

  assign GCLK = CLK && enable_latched;

endmodule
