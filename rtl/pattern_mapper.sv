// ==========================================================================
// pattern_mapper.sv
// Ideal symbol signs of one half beat
// ==========================================================================

module pattern_mapper (
  input  logic        coding_s2,
  input  logic [15:0] coded,
  input  logic [1:0]  step,
  input  logic        half,
  output logic [7:0]  ideal
);

  // At S=8 a half beat holds two coded bits, each sent as 1, 1, 0, 0 for
  // a one and 0, 0, 1, 1 for a zero. At S=2 each coded bit is one symbol.
  logic [2:0] position;
  logic       first;
  logic       second;

  assign position = {step, half};
  assign first    = coded[2*position];
  assign second   = coded[2*position + 1];

  always_comb begin
    if (coding_s2) begin
      ideal = half ? coded[15:8] : coded[7:0];
    end else begin
      ideal = {~second, ~second, second, second, ~first, ~first, first, first};
    end
  end

endmodule
