// ==========================================================================
// sg13g2_tiehi.sv
// Simulation model of the kit's tie-high cell
// ==========================================================================

module sg13g2_tiehi (
  output logic L_HI
);

  assign L_HI = 1'b1;

endmodule
