// ==========================================================================
// release_sender.sv
// Release toggle and held slot toward the core
// ==========================================================================

module release_sender (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic released,
  input  logic released_slot,
  output logic release_toggle,
  output logic release_slot
);

  // The core takes release_slot when it sees the synchronized toggle change,
  // at most five core cycles (43 ns) later. The slot therefore stays put for
  // six host cycles after each toggle before a second release may move it.
  localparam logic [2:0] HOLD_CYCLES = 3'd5;

  logic [1:0] pending;
  logic       armed;
  logic [2:0] hold;
  logic       send;
  logic       send_slot;

  assign send      = (pending != 2'b00) & ~armed & (hold == 3'd0);
  assign send_slot = ~pending[0];

  // ------------------------------------------------------------------------
  // Pending releases
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 2'b00;
    end else if (clear) begin
      pending <= 2'b00;
    end else begin
      if (send) begin
        pending[send_slot] <= 1'b0;
      end
      if (released) begin
        pending[released_slot] <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Slot first, toggle one cycle later
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      hold  <= 3'd0;
    end else if (clear) begin
      armed <= 1'b0;
      hold  <= 3'd0;
    end else begin
      armed <= send;
      if (armed) begin
        hold <= HOLD_CYCLES;
      end else if (hold != 3'd0) begin
        hold <= hold - 3'd1;
      end
    end
  end

  // The toggle and its slot restart with the core reset alone, so that a
  // host reset moves nothing that the core samples.
  always_ff @(posedge clk) begin
    if (clear) begin
      release_slot   <= 1'b0;
      release_toggle <= 1'b0;
    end else begin
      if (send) begin
        release_slot <= send_slot;
      end
      if (armed) begin
        release_toggle <= ~release_toggle;
      end
    end
  end

endmodule
