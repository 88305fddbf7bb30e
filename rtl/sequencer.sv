// ==========================================================================
// sequencer.sv
// Candidate loops, record slots and shared arithmetic
// ==========================================================================

module sequencer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  host_rst_n,
  input  logic                  scan_en,
  input  logic [1:0][3:0]       freq_shift,

  // capture results
  output logic [1:0]            port_idle,
  output logic [1:0]            port_busy,
  input  logic [1:0]            sync_accepted,
  input  logic [1:0]            overrun,
  input  logic [1:0]            cand_valid,
  input  logic [1:0][2:0]       cand_count,
  input  logic [1:0][3:0]       cand_base,
  input  logic [1:0][3:0][1:0]  cand_rank_q,
  input  logic [1:0][3:0][9:0]  cand_metric,
  input  logic [1:0][3:0][10:0] cand_offset,
  input  logic [1:0][23:0]      burst_power,
  input  logic [1:0][31:0]      sync_index,
  input  logic [1:0]            burst_closed,
  input  logic [1:0][1:0]       close_code,
  input  logic [1:0][14:0]      stored_symbols,

  // decoders
  output logic [1:0]            dec_start,
  output logic [1:0][1:0]       dec_q,
  output logic [1:0][10:0]      dec_offset,
  input  logic [1:0]            dec_done,
  input  logic [1:0][2:0]       dec_outcome,
  input  logic [1:0]            dec_coding_s2,
  input  logic [1:0][7:0]       dec_length,
  input  logic [1:0][31:0]      dec_access_address,
  input  logic [1:0][23:0]      dec_crc_received,
  input  logic [1:0]            pdu_valid,
  input  logic [1:0][7:0]       pdu_byte,

  // re-encoders
  output logic [1:0]            re_start,
  output logic [1:0][1:0]       re_q,
  output logic [1:0]            re_coding_s2,
  output logic [1:0][7:0]       re_length,
  input  logic [1:0]            re_pdu_read,
  input  logic [1:0][6:0]       re_pdu_index,
  output logic [1:0]            re_pdu_valid,
  output logic [1:0][31:0]      re_pdu_data,
  input  logic [1:0]            re_done,
  input  logic [1:0][22:0]      re_sum_f,
  input  logic [1:0][22:0]      re_sum_d,
  input  logic [1:0][35:0]      re_sum_num,
  input  logic [1:0][40:0]      re_sum_den,
  input  logic [1:0][15:0]      re_symbols,

  // record buffers, port A
  output logic [1:0]            rec_men,
  output logic [1:0]            rec_wen,
  output logic [1:0]            rec_ren,
  output logic [1:0][7:0]       rec_addr,
  output logic [1:0][31:0]      rec_din,
  input  logic [1:0][31:0]      rec_dout,

  // slot handshake with the host bridge
  output logic [1:0]            handover_toggle,
  output logic [1:0]            handover_slot,
  input  logic [1:0]            release_toggle,
  input  logic [1:0]            release_slot,

  // status and counts
  output logic [1:0]            record_done,
  output logic [1:0]            record_crc_ok,
  output logic [1:0][15:0]      records_gray,
  output logic [1:0][15:0]      overruns_gray
);

  logic [1:0]       arith_request;
  logic [1:0]       arith_result_valid;
  logic [1:0]       arith_result_index;
  logic [31:0]      arith_result;
  logic [1:0]       arith_done;

  // ------------------------------------------------------------------------
  // Port contexts
  // ------------------------------------------------------------------------

  // The host list takes handover_slot at most 48.5 ns after the toggle
  // (8.51 ns crossing path, then four host edges when its synchronizer
  // resolves late). The next packet therefore takes its slot no earlier
  // than seven core edges (59.6 ns) after the toggle.
  localparam logic [2:0] SLOT_HOLD_CYCLES = 3'd6;

  // A host reset that the core sees within this many edges of a hand-over
  // can have reached the host bridge before the toggle did, so that
  // hand-over is sent again once the host side has left reset. The host
  // list takes the slot at most 48.5 ns after the toggle, and a host reset
  // that lands before then reaches the core's peer synchronizer within a
  // further 8.51 ns and three core edges (82.5 ns, under ten edges).
  localparam logic [3:0] RESEND_WINDOW = 4'd10;

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic        context_clk;
    logic        context_enable;
    logic [1:0]  slot_free;
    logic        slot_taken;
    logic        slot;
    logic        handover;
    logic [1:0]  handed;
    logic        release_synced;
    logic        release_seen;
    logic        release_event;
    logic [15:0] records;
    logic [15:0] records_next;
    logic [15:0] overruns;
    logic [15:0] records_code;
    logic [15:0] overruns_code;
    logic        toggle;
    logic [2:0]  slot_hold;
    logic        handover_ready;
    logic [3:0]  recent;
    logic        recent_slot;
    logic        resend;
    logic        resend_slot;
    logic        resend_now;
    logic        resending;

    assign context_enable = port_busy[p] | sync_accepted[p] | record_done[p];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (context_enable),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    port_context u_context (
      .clk                (context_clk),
      .rst_n              (rst_n),
      .sync_accepted      (sync_accepted[p]),
      .cand_valid         (cand_valid[p]),
      .cand_count         (cand_count[p]),
      .cand_base          (cand_base[p]),
      .cand_rank_q        (cand_rank_q[p]),
      .cand_metric        (cand_metric[p]),
      .cand_offset        (cand_offset[p]),
      .burst_power        (burst_power[p]),
      .sync_index         (sync_index[p]),
      .burst_closed       (burst_closed[p]),
      .close_code         (close_code[p]),
      .stored_symbols     (stored_symbols[p]),
      .dec_start          (dec_start[p]),
      .dec_q              (dec_q[p]),
      .dec_offset         (dec_offset[p]),
      .dec_done           (dec_done[p]),
      .dec_outcome        (dec_outcome[p]),
      .dec_coding_s2      (dec_coding_s2[p]),
      .dec_length         (dec_length[p]),
      .dec_access_address (dec_access_address[p]),
      .dec_crc_received   (dec_crc_received[p]),
      .pdu_valid          (pdu_valid[p]),
      .pdu_byte           (pdu_byte[p]),
      .re_start           (re_start[p]),
      .re_q               (re_q[p]),
      .re_coding_s2       (re_coding_s2[p]),
      .re_length          (re_length[p]),
      .re_pdu_read        (re_pdu_read[p]),
      .re_pdu_index       (re_pdu_index[p]),
      .re_pdu_valid       (re_pdu_valid[p]),
      .re_pdu_data        (re_pdu_data[p]),
      .re_done            (re_done[p]),
      .re_sum_f           (re_sum_f[p]),
      .re_sum_d           (re_sum_d[p]),
      .re_symbols         (re_symbols[p]),
      .arith_request      (arith_request[p]),
      .arith_result_valid (arith_result_valid[p]),
      .arith_result_index (arith_result_index),
      .arith_result       (arith_result),
      .arith_done         (arith_done[p]),
      .slot_free          (slot_free),
      .slot_taken         (slot_taken),
      .slot               (slot),
      .records_next       (records_next),
      .overruns           (overruns),
      .rec_men            (rec_men[p]),
      .rec_wen            (rec_wen[p]),
      .rec_ren            (rec_ren[p]),
      .rec_addr           (rec_addr[p]),
      .rec_din            (rec_din[p]),
      .rec_dout           (rec_dout[p]),
      .port_busy          (port_busy[p]),
      .handover_ready     (handover_ready),
      .handover           (handover),
      .record_done        (record_done[p]),
      .record_crc_ok      (record_crc_ok[p])
    );

    assign port_idle[p] = ~port_busy[p];

    // ----------------------------------------------------------------------
    // Slots
    // ----------------------------------------------------------------------

    // The host reset clears the slot state at a core edge, through its peer
    // synchronizer. The toggle restarts with the host reset alone, and the
    // release synchronizer with the core reset alone, so that neither side
    // sees a toggle move when only its own domain is reset.
    assign handover_ready = host_rst_n & ~resend & ~resending;
    assign resend_now     = resend & host_rst_n;
    assign handover_slot[p] = (resend | resending) ? resend_slot : slot;

    sync_bit u_release_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (release_toggle[p]),
      .q     (release_synced)
    );

    // the host bridge holds release_slot stable around each toggle
    assign release_event = release_synced ^ release_seen;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        release_seen <= 1'b0;
      end else begin
        release_seen <= release_synced;
      end
    end

    always_ff @(posedge clk) begin
      if (!host_rst_n) begin
        toggle <= 1'b0;
      end else if (handover || resend_now) begin
        toggle <= ~toggle;
      end
    end

    assign handover_toggle[p] = toggle;

    // handed-over slots, and a recent hand-over kept for sending again
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        handed      <= 2'b00;
        recent      <= 4'd0;
        recent_slot <= 1'b0;
        resend      <= 1'b0;
        resend_slot <= 1'b0;
        resending   <= 1'b0;
      end else if (!host_rst_n) begin
        recent    <= 4'd0;
        resending <= 1'b0;
        if (resend) begin
          handed <= resend_slot ? 2'b10 : 2'b01;
        end else if (recent != 4'd0) begin
          handed      <= recent_slot ? 2'b10 : 2'b01;
          resend      <= 1'b1;
          resend_slot <= recent_slot;
        end else begin
          handed <= 2'b00;
        end
      end else begin
        if (handover && !slot) begin
          handed[0] <= 1'b1;
        end else if (release_event && !release_slot[p]) begin
          handed[0] <= 1'b0;
        end
        if (handover && slot) begin
          handed[1] <= 1'b1;
        end else if (release_event && release_slot[p]) begin
          handed[1] <= 1'b0;
        end

        // a release of the recent slot shows that the host took it
        if (handover) begin
          recent      <= RESEND_WINDOW;
          recent_slot <= slot;
        end else if (resend_now) begin
          recent      <= RESEND_WINDOW;
          recent_slot <= resend_slot;
        end else if (release_event && release_slot[p] == recent_slot) begin
          recent <= 4'd0;
        end else if (recent != 4'd0) begin
          recent <= recent - 4'd1;
        end

        if (resend_now) begin
          resend    <= 1'b0;
          resending <= 1'b1;
        end else if (recent == 4'd0) begin
          resending <= 1'b0;
        end
      end
    end

    // slot index held after each hand-over
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_hold <= 3'd0;
      end else if (handover || resend_now) begin
        slot_hold <= SLOT_HOLD_CYCLES;
      end else if (slot_hold != 3'd0) begin
        slot_hold <= slot_hold - 3'd1;
      end
    end

    assign slot_free[0] = ~handed[0] & ~(slot_taken & ~slot) & (slot_hold == 3'd0);
    assign slot_free[1] = ~handed[1] & ~(slot_taken & slot) & (slot_hold == 3'd0);

    // ----------------------------------------------------------------------
    // Counts
    // ----------------------------------------------------------------------

    assign records_next = records + 16'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        records       <= '0;
        overruns      <= '0;
        records_code  <= '0;
        overruns_code <= '0;
      end else begin
        if (handover) begin
          records <= records_next;
        end
        if (overrun[p]) begin
          overruns <= overruns + 16'd1;
        end
        records_code  <= records ^ (records >> 1);
        overruns_code <= overruns ^ (overruns >> 1);
      end
    end

    assign records_gray[p]  = records_code;
    assign overruns_gray[p] = overruns_code;
  end

  // ------------------------------------------------------------------------
  // Shared arithmetic unit
  // ------------------------------------------------------------------------

  arithmetic_unit u_arithmetic (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (arith_request),
    .freq_shift   (freq_shift),
    .sum_f        (re_sum_f),
    .sum_d        (re_sum_d),
    .sum_num      (re_sum_num),
    .sum_den      (re_sum_den),
    .symbols      (re_symbols),
    .power        (burst_power),
    .result_valid (arith_result_valid),
    .result_index (arith_result_index),
    .result       (arith_result),
    .done         (arith_done)
  );

endmodule
