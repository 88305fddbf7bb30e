// ==========================================================================
// tie_rule.sv
// Tie rule of the add-compare-select from a kit cell
// ==========================================================================

module tie_rule (
  output logic carry
);

  // A kit tie cell rather than a constant, so that synthesis keeps the
  // carry input of every comparison. The change order swaps this cell for
  // sg13g2_tielo.
  sg13g2_tiehi u_cell (
    .L_HI (carry)
  );

endmodule
