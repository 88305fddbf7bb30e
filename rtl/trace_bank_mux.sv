// ==========================================================================
// trace_bank_mux.sv
// Bank output registers and beat mux of a bank group
// ==========================================================================

module trace_bank_mux #(
  parameter int BANKS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [BANKS-1:0][63:0] read_data,
  input  logic [BANKS-1:0]       low_select,
  input  logic [BANKS-1:0]       high_select,
  input  logic                   load,
  output logic [127:0]           beat
);

  logic [BANKS-1:0][63:0] captured;
  logic [63:0]            low_word;
  logic [63:0]            high_word;

  // --------------------------------------------------------------------------
  // Output registers at the macro pins
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Beat mux
  // --------------------------------------------------------------------------

  // a half that no bank of this group selects is zero
  always_comb begin
    low_word  = '0;
    high_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      low_word  = low_word | (captured[b] & {64{low_select[b]}});
      high_word = high_word | (captured[b] & {64{high_select[b]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (load) begin
      beat <= {high_word, low_word};
    end
  end

endmodule
