// ==========================================================================
// preamble_history.sv
// Signs of the last 640 samples and their residue counts
// ==========================================================================

module preamble_history (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       sample_valid,
  input  logic       sample_sign,
  input  logic       clear,
  output logic [3:0] count_rise,
  output logic [3:0] count_fall,
  output logic       sign_leaving
);

  // ------------------------------------------------------------------------
  // Fill level
  // ------------------------------------------------------------------------

  // A clear only resets the fill level. Entries older than the fill level
  // are read as zero, so the 640 signs and 64 counts need no clear path.
  logic [9:0] fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (clear) begin
      fill <= {9'd0, sample_valid};
    end else if (sample_valid && fill != 10'd640) begin
      fill <= fill + 10'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Sign and count registers
  // ------------------------------------------------------------------------

  // The counts rotate with every sample, so position i holds the count of
  // the residue at pattern position i, and the newest sample's at 63.
  logic             history_clk;
  logic [639:0]     signs;
  logic [63:0][3:0] counts;
  logic [3:0]       count_first;
  logic [3:0]       count_kept;
  logic [3:0]       count_newest;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // effective values at the fill level
  assign count_first  = fill >= 10'd64  ? counts[0]  : 4'd0;
  assign count_rise   = fill >= 10'd48  ? counts[16] : 4'd0;
  assign count_fall   = fill >= 10'd16  ? counts[48] : 4'd0;
  assign sign_leaving = fill == 10'd640 ? signs[639] : 1'b0;

  // count of the new sample's residue
  assign count_kept   = count_first - {3'd0, sign_leaving};
  assign count_newest = clear ? {3'd0, sample_sign} : count_kept + {3'd0, sample_sign};

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      signs  <= '0;
      counts <= '0;
    end else begin
      signs  <= {signs[638:0], sample_sign};
      counts <= {count_newest, counts[63:1]};
    end
  end

endmodule
