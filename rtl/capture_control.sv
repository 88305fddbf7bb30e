// ==========================================================================
// capture_control.sv
// Sync detection, burst states and burst close
// ==========================================================================

module capture_control
  import analyzer_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [15:0] idle_cycles,
  input  logic        port_idle,
  input  logic        trace_full,

  // sample under decision
  input  logic        sample_valid,
  input  logic        sample_last,
  input  logic        match_reached,
  input  logic        symbol_full,
  input  logic        symbol_flush,
  input  logic        results_done,
  input  logic        results_complete,

  // decisions for this sample
  output logic        burst_accept,
  output logic        burst_active,
  output logic        burst_close,
  output logic        history_clear,

  output logic        sync_accepted,
  output logic        overrun,
  output logic        cap_open,
  output logic        cap_close,
  output logic [1:0]  cap_close_code,
  output logic        report,
  output logic [31:0] sync_sample
);

  typedef enum logic [1:0] {
    ARMED     = 2'd0,
    CAPTURING = 2'd1,
    DROPPING  = 2'd2
  } burst_state_t;

  burst_state_t state;
  burst_state_t state_next;

  // ------------------------------------------------------------------------
  // Sync
  // ------------------------------------------------------------------------

  logic sync_found;
  logic port_free;
  logic burst_drop;
  logic burst_open;
  logic burst_capturing;

  assign sync_found = state == ARMED
                    && sample_valid
                    && enable
                    && match_reached;

  // port_idle falls only at the edge after sync_accepted. A burst that
  // closes on its own sync sample must not let the next sample be accepted
  // in that cycle, while its packet is still to be analyzed.
  assign port_free = port_idle && !sync_accepted;

  assign burst_accept    = sync_found && port_free;
  assign burst_drop      = sync_found && !port_free;
  assign burst_open      = state != ARMED || sync_found;
  assign burst_active    = state == CAPTURING;
  assign burst_capturing = burst_active || burst_accept;

  // ------------------------------------------------------------------------
  // Close
  // ------------------------------------------------------------------------

  logic [15:0] idle_count;
  logic [15:0] idle_count_next;
  logic        close_last;
  logic        close_full;
  logic        close_idle;
  logic [1:0]  close_code;

  assign idle_count_next = idle_count + 16'd1;

  assign close_last = burst_open && sample_valid && sample_last;
  assign close_full = symbol_full;
  assign close_idle = state != ARMED
                    && !sample_valid
                    && idle_cycles != 16'd0
                    && idle_count_next == idle_cycles;

  assign burst_close   = close_last || close_full || close_idle;
  assign history_clear = burst_close || !enable;

  always_comb begin
    if (close_last) begin
      close_code = CLOSE_LAST;
    end else if (close_full) begin
      close_code = CLOSE_FULL;
    end else begin
      close_code = CLOSE_IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (state == ARMED || sample_valid) begin
      idle_count <= '0;
    end else begin
      idle_count <= idle_count_next;
    end
  end

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  // There is no separate waiting state. The history is cleared at the close
  // edge itself, so the sample after the close enters a cleared history and
  // the armed state already looks at it.
  always_comb begin
    if (burst_close) begin
      state_next = ARMED;
    end else if (burst_accept) begin
      state_next = CAPTURING;
    end else if (burst_drop) begin
      state_next = DROPPING;
    end else begin
      state_next = state;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ARMED;
    end else begin
      state <= state_next;
    end
  end

  // ------------------------------------------------------------------------
  // Sample index
  // ------------------------------------------------------------------------

  logic [31:0] sample_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      sync_sample  <= '0;
    end else begin
      if (sample_valid) begin
        sample_count <= sample_count + 32'd1;
      end
      if (burst_accept) begin
        sync_sample <= sample_count;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Strobes to the trace store and the sequencer
  // ------------------------------------------------------------------------

  // The close waits until the symbol timing has taken the burst's last
  // samples from its delay line, so it follows the last symbol and never
  // meets cap_open. A full store is closed only once the trace store
  // reports the last symbol taken.
  logic       close_pending;
  logic [1:0] close_pending_code;
  logic       close_issue;

  assign close_issue = close_pending
                    && !symbol_flush
                    && (close_pending_code != CLOSE_FULL || trace_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pending      <= 1'b0;
      close_pending_code <= CLOSE_LAST;
    end else if (burst_close && burst_capturing) begin
      close_pending      <= 1'b1;
      close_pending_code <= close_code;
    end else if (close_issue) begin
      close_pending      <= 1'b0;
    end
  end

  logic report_next;

  // a close reports the burst unless its results were already reported
  assign report_next = burst_capturing
                    && (results_done || (burst_close && (burst_accept || !results_complete)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_accepted  <= 1'b0;
      overrun        <= 1'b0;
      cap_close      <= 1'b0;
      cap_close_code <= CLOSE_LAST;
      report         <= 1'b0;
    end else begin
      sync_accepted  <= burst_accept;
      overrun        <= burst_drop;
      cap_close      <= close_issue;
      cap_close_code <= close_pending_code;
      report         <= report_next;
    end
  end

  // the trace store opens the burst with the accepted sync
  assign cap_open = sync_accepted;

endmodule
