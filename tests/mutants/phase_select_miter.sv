// ==========================================================================
// phase_select_miter.sv
// Phase choice against its mutant, outputs compared
// ==========================================================================

module phase_select_miter #(
  parameter bit INVARIANTS = 1'b1
) (
  input logic       clk,
  input logic       rst_n,
  input logic       sample_valid,
  input logic [9:0] match,
  input logic       burst_accept,
  input logic       burst_close
);

  logic       found       [2];
  logic [2:0] lag         [2];
  logic       valid       [2];
  logic [1:0] q           [2];
  logic [2:0] capture_lag [2];
  logic       done        [2];
  logic       complete    [2];

  phase_select u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (sample_valid),
    .match          (match),
    .burst_accept   (burst_accept),
    .burst_close    (burst_close),
    .phase_found    (found[0]),
    .phase_lag      (lag[0]),
    .capture_valid  (valid[0]),
    .capture_q      (q[0]),
    .capture_lag    (capture_lag[0]),
    .power_done     (done[0]),
    .power_complete (complete[0])
  );

  phase_select_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (sample_valid),
    .match          (match),
    .burst_accept   (burst_accept),
    .burst_close    (burst_close),
    .phase_found    (found[1]),
    .phase_lag      (lag[1]),
    .capture_valid  (valid[1]),
    .capture_q      (q[1]),
    .capture_lag    (capture_lag[1]),
    .power_done     (done[1]),
    .power_complete (complete[1])
  );

  // both copies start from reset; every input is free after it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // outputs
  always_comb begin
    if (started) begin
      assert (found[0] == found[1]);
      assert (lag[0] == lag[1]);
      assert (valid[0] == valid[1]);
      assert (q[0] == q[1]);
      assert (capture_lag[0] == capture_lag[1]);
      assert (done[0] == done[1]);
      assert (complete[0] == complete[1]);
    end
  end

  // Every register agrees except bit 8 of the distance, which the original
  // sets only as tracking ends and the mutant sets on every tracked sample.
  // This makes the proof inductive.
  always_comb begin
    if (INVARIANTS && started) begin
      assert (u_original.window_active == u_mutant.window_active);
      assert (u_original.position == u_mutant.position);
      assert (u_original.peak == u_mutant.peak);
      assert (u_original.first == u_mutant.first);
      assert (u_original.last == u_mutant.last);
      assert (u_original.tracking == u_mutant.tracking);
      assert (u_original.distance[7:0] == u_mutant.distance[7:0]);
      assert (!u_original.tracking || !u_original.distance[8]);
      assert (u_original.power_complete == u_mutant.power_complete);
      assert (u_original.capture_valid == u_mutant.capture_valid);
      assert (u_original.capture_q == u_mutant.capture_q);
      assert (u_original.capture_lag == u_mutant.capture_lag);
    end
  end

endmodule
