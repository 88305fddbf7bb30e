// ==========================================================================
// front_end.sv
// Sample pin registers, discriminator, moving sum and power
// ==========================================================================

module front_end (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [11:0] sample_i,
  input  logic        [11:0] sample_q,
  input  logic               sample_valid,
  input  logic               sample_last,
  input  logic        [3:0]  freq_shift,
  output logic               fe_valid,
  output logic               fe_last,
  output logic signed [27:0] fe_m,
  output logic signed [7:0]  fe_sym,
  output logic        [3:0]  fe_shift,
  output logic        [23:0] fe_power
);

  // ------------------------------------------------------------------------
  // Pin registers
  // ------------------------------------------------------------------------

  // nothing stands between the pins and these registers
  logic signed [11:0] pin_i;
  logic signed [11:0] pin_q;
  logic               pin_valid;
  logic               pin_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_i     <= '0;
      pin_q     <= '0;
      pin_valid <= 1'b0;
      pin_last  <= 1'b0;
    end else begin
      pin_i     <= sample_i;
      pin_q     <= sample_q;
      pin_valid <= sample_valid;
      pin_last  <= sample_last;
    end
  end

  // ------------------------------------------------------------------------
  // Valid and last flags along the pipeline
  // ------------------------------------------------------------------------

  logic [3:1] stage_valid;
  logic [3:1] stage_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last  <= '0;
      fe_valid    <= 1'b0;
      fe_last     <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:1], pin_valid};
      stage_last  <= {stage_last[2:1], pin_last};
      fe_valid    <= stage_valid[3];
      fe_last     <= stage_last[3];
    end
  end

  // ------------------------------------------------------------------------
  // Discriminator and moving sum
  // ------------------------------------------------------------------------

  logic signed [24:0] difference;

  discriminator u_discriminator (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (pin_valid),
    .sample_i     (pin_i),
    .sample_q     (pin_q),
    .difference   (difference)
  );

  moving_sum u_moving_sum (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (stage_valid[3]),
    .difference   (difference),
    .freq_shift   (freq_shift),
    .sum          (fe_m),
    .symbol       (fe_sym),
    .shift        (fe_shift)
  );

  // ------------------------------------------------------------------------
  // Sample power
  // ------------------------------------------------------------------------

  logic [23:0] power;

  sample_power u_sample_power (
    .clk      (clk),
    .rst_n    (rst_n),
    .sample_i (pin_i),
    .sample_q (pin_q),
    .power    (power)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_power <= '0;
    end else begin
      fe_power <= power;
    end
  end

endmodule
