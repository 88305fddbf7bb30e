// ==========================================================================
// candidate_rank.sv
// Candidate window, ranking and mean power
// ==========================================================================

module candidate_rank (
  input  logic               clk,
  input  logic               rst_n,

  // position k from the window history
  input  logic               capture_valid,
  input  logic [3:0]         capture_position,
  input  logic [3:0]         window_base,
  input  logic [9:0]         lagged_match,
  input  logic signed [10:0] offset_sum,
  input  logic [25:0]        lagged_power_sum,
  input  logic [31:0]        power_sum,
  input  logic               power_capture,

  // burst results are complete
  input  logic               report,
  input  logic [31:0]        sync_sample,

  output logic               cand_valid,
  output logic [2:0]         cand_count,
  output logic [3:0]         cand_base,
  output logic [3:0][1:0]    cand_rank_q,
  output logic [3:0][9:0]    cand_metric,
  output logic [3:0][10:0]   cand_offset,
  output logic [23:0]        burst_power,
  output logic [31:0]        sync_index
);

  // ------------------------------------------------------------------------
  // Position store
  // ------------------------------------------------------------------------

  // The window never spans more than four positions, so position k is kept
  // in entry k mod 4.
  logic [3:0][9:0]  stored_metric;
  logic [3:0][10:0] stored_offset;
  logic [3:0]       last_position;
  logic [25:0]      power_start;
  logic [31:0]      power_end;
  logic             finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_metric <= '0;
      stored_offset <= '0;
      last_position <= '0;
      power_start   <= '0;
      power_end     <= '0;
      finish        <= 1'b0;
    end else begin
      if (capture_valid) begin
        stored_metric[capture_position[1:0]] <= lagged_match;
        stored_offset[capture_position[1:0]] <= offset_sum;
        last_position                        <= capture_position;
      end
      if (capture_valid && capture_position == 4'd0) begin
        power_start <= lagged_power_sum;
      end
      if (power_capture) begin
        power_end <= power_sum;
      end
      finish <= report;
    end
  end

  // ------------------------------------------------------------------------
  // Window
  // ------------------------------------------------------------------------

  logic [3:0][9:0]  metric;
  logic [3:0][10:0] offset;
  logic [3:0]       span;
  logic [2:0]       count;

  for (genvar q = 0; q < 4; q++) begin : g_window
    logic [1:0] entry;

    assign entry     = 2'(window_base + 4'(q));
    assign metric[q] = stored_metric[entry];
    assign offset[q] = stored_offset[entry];
  end

  assign span  = last_position - window_base;
  assign count = 3'(span) + 3'd1;

  // ------------------------------------------------------------------------
  // Ranking
  // ------------------------------------------------------------------------

  // Missing candidates are the highest q and rank last, in order of q.
  // Of p < q, p goes first unless q exists with a higher metric.
  logic            first_01;
  logic            first_02;
  logic            first_03;
  logic            first_12;
  logic            first_13;
  logic            first_23;
  logic [3:1][1:0] rank;
  logic [3:0][1:0] rank_q;

  assign first_01 = count <= 3'd1 || metric[0] >= metric[1];
  assign first_02 = count <= 3'd2 || metric[0] >= metric[2];
  assign first_03 = count <= 3'd3 || metric[0] >= metric[3];
  assign first_12 = count <= 3'd2 || metric[1] >= metric[2];
  assign first_13 = count <= 3'd3 || metric[1] >= metric[3];
  assign first_23 = count <= 3'd3 || metric[2] >= metric[3];

  // rank of q, the number of candidates that go before it
  assign rank[1] = 2'(first_01)  + 2'(!first_12) + 2'(!first_13);
  assign rank[2] = 2'(first_02)  + 2'(first_12)  + 2'(!first_23);
  assign rank[3] = 2'(first_03)  + 2'(first_13)  + 2'(first_23);

  // q = 0 sets no bits, so its rank is not needed
  for (genvar r = 0; r < 4; r++) begin : g_rank_q
    assign rank_q[r] = (rank[1] == 2'(r) ? 2'd1 : 2'd0)
                     | (rank[2] == 2'(r) ? 2'd2 : 2'd0)
                     | (rank[3] == 2'(r) ? 2'd3 : 2'd0);
  end

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  logic [31:0] power_window;

  assign power_window = power_end - {6'd0, power_start};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid  <= 1'b0;
      cand_count  <= '0;
      cand_base   <= '0;
      cand_rank_q <= '0;
      cand_metric <= '0;
      cand_offset <= '0;
      burst_power <= '0;
      sync_index  <= '0;
    end else begin
      cand_valid <= finish;
      if (finish) begin
        cand_count  <= count;
        cand_base   <= window_base;
        cand_rank_q <= rank_q;
        cand_metric <= metric;
        cand_offset <= offset;
        burst_power <= 24'(power_window >> 8);
        sync_index  <= sync_sample;
      end
    end
  end

endmodule
