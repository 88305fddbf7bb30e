// ==========================================================================
// slot_list.sv
// Ordered list of one port's full record slots
// ==========================================================================

module slot_list (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic handover_toggle,
  input  logic handover_slot,
  input  logic release_request,
  output logic ready,
  output logic oldest_slot,
  output logic released,
  output logic released_slot
);

  logic handover_synced;
  logic handover_seen;
  logic handover;
  logic full;
  logic newest_slot;

  // ------------------------------------------------------------------------
  // Hand-over from the core
  // ------------------------------------------------------------------------

  sync_bit u_handover_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (handover_toggle),
    .q     (handover_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handover_seen <= 1'b0;
    end else begin
      handover_seen <= handover_synced;
    end
  end

  // the core keeps handover_slot stable from before the toggle changes
  assign handover = handover_synced ^ handover_seen;

  // ------------------------------------------------------------------------
  // List update
  // ------------------------------------------------------------------------

  // a release with no full slot is ignored
  assign released      = release_request & ready;
  assign released_slot = oldest_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready       <= 1'b0;
      full        <= 1'b0;
      oldest_slot <= 1'b0;
      newest_slot <= 1'b0;
    end else if (clear) begin
      ready       <= 1'b0;
      full        <= 1'b0;
      oldest_slot <= 1'b0;
      newest_slot <= 1'b0;
    end else begin
      if (handover & released) begin
        if (full) begin
          oldest_slot <= newest_slot;
          newest_slot <= handover_slot;
        end else begin
          oldest_slot <= handover_slot;
        end
      end else if (handover) begin
        if (ready) begin
          full        <= 1'b1;
          newest_slot <= handover_slot;
        end else begin
          ready       <= 1'b1;
          oldest_slot <= handover_slot;
        end
      end else if (released) begin
        full <= 1'b0;
        if (full) begin
          oldest_slot <= newest_slot;
        end else begin
          ready <= 1'b0;
        end
      end
    end
  end

endmodule
