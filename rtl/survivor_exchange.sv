// ==========================================================================
// survivor_exchange.sv
// Register-exchange survivors and the release of decoded bits
// ==========================================================================

module survivor_exchange #(
  parameter int TRACEBACK_DEPTH = 24
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       step,
  input  logic                       flush,
  input  logic [7:0][1:0]            choice,
  input  logic [1:0]                 closing_choice,
  input  logic [2:0]                 keep_path,
  input  logic                       restore_path,
  input  logic [1:0]                 restore_index,

  output logic [1:0]                 released,
  output logic [TRACEBACK_DEPTH+1:0] closing_path
);

  localparam int DEPTH = TRACEBACK_DEPTH;

  // Survivor bit 0 is the newest. The three newest bits of every survivor
  // are the bits of its own state, so only bits 3 and up are stored.
  logic [7:0][DEPTH-1:3] stored;
  logic [7:0][DEPTH-1:0] survivor;

  for (genvar s = 0; s < 8; s++) begin : g_full
    assign survivor[s] = {stored[s], s % 2 == 1, s / 2 % 2 == 1, s / 4 == 1};
  end

  // ------------------------------------------------------------------------
  // Exchange
  // ------------------------------------------------------------------------

  // The choices are registered and the survivors follow one cycle behind
  // the path metrics, so that the choice of a state drives only its metric
  // multiplexer within the add-compare-select cycle.
  logic                  exchange;
  logic [7:0][1:0]       choice_held;
  logic [1:0]            closing_choice_held;
  logic [7:0][DEPTH-1:0] predecessor_survivor;
  logic [7:0][DEPTH-1:3] stored_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exchange            <= 1'b0;
      choice_held         <= '0;
      closing_choice_held <= '0;
    end else begin
      exchange <= step;
      if (step) begin
        choice_held         <= choice;
        closing_choice_held <= closing_choice;
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_exchange
    assign predecessor_survivor[s] = survivor[4 * (s % 2) + choice_held[s]];
    assign stored_next[s]          = predecessor_survivor[s][DEPTH-3:1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
    end else if (exchange) begin
      stored <= stored_next;
    end
  end

  // ------------------------------------------------------------------------
  // Release from state 0
  // ------------------------------------------------------------------------

  logic [DEPTH+1:0] closing_next;

  assign closing_next = {survivor[closing_choice_held], 2'b00};

  // Flush paths of the ends of block 2 that come before its length leaves
  // the survivors, kept until that length tells which one, if any, applies.
  // A slot that the depth does not need is never kept and drops out.
  logic [DEPTH+1:0] kept_path [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        kept_path[i] <= '0;
      end
    end else if (exchange) begin
      for (int i = 0; i < 3; i++) begin
        if (keep_path[i]) begin
          kept_path[i] <= closing_next;
        end
      end
    end
  end

  // released[0] is the older of the two bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released     <= '0;
      closing_path <= '0;
    end else if (exchange) begin
      released     <= {predecessor_survivor[0][DEPTH-2], predecessor_survivor[0][DEPTH-1]};
      closing_path <= closing_next;
    end else if (restore_path) begin
      closing_path <= kept_path[restore_index];
    end else if (flush) begin
      closing_path <= {closing_path[DEPTH-1:0], 2'b00};
    end
  end

endmodule
