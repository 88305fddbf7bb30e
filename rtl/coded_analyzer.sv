// ==========================================================================
// coded_analyzer.sv
// Dual-port LE Coded PHY transmitter analyzer
// ==========================================================================

module coded_analyzer
  import analyzer_pkg::*;
#(
  parameter int TRACEBACK_DEPTH = 24
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [11:0] p0_sample_i,
  input  logic [11:0] p0_sample_q,
  input  logic        p0_sample_valid,
  input  logic        p0_sample_last,
  input  logic [11:0] p1_sample_i,
  input  logic [11:0] p1_sample_q,
  input  logic        p1_sample_valid,
  input  logic        p1_sample_last,

  input  logic        host_rd_en,
  input  logic [8:0]  host_rd_addr,
  input  logic [1:0]  host_rd_release,
  output logic [31:0] host_rd_data,
  output logic        host_rd_valid,
  output logic [1:0]  host_rd_ready,
  output logic [1:0]  host_rd_slot,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic [1:0]  status_sync,
  output logic [1:0]  status_busy,
  output logic [1:0]  status_done,
  output logic [1:0]  status_crc_ok,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic host_rst_sync_n;
  logic ring_rst_sync_n;
  logic host_core_rst_n;
  logic core_host_rst_n;
  logic ring_core_rst_n;
  logic core_ring_rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  reset_sync u_host_reset (
    .clk       (host_clk),
    .arst_n    (host_rst_n),
    .test_mode (test_mode),
    .rst_n     (host_rst_sync_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_sync_n)
  );

  // Peer resets are taken at the receiving clock and act as synchronous
  // clears there, so that another domain's reset changes no register between
  // edges. They have no reset of their own, so that a domain's own reset
  // does not stand for its peer's.
  sync_bit u_core_reset_to_host (
    .clk   (host_clk),
    .rst_n (1'b1),
    .d     (core_rst_sync_n),
    .q     (host_core_rst_n)
  );

  sync_bit u_host_reset_to_core (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (host_rst_sync_n),
    .q     (core_host_rst_n)
  );

  sync_bit u_core_reset_to_ring (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_rst_sync_n),
    .q     (ring_core_rst_n)
  );

  sync_bit u_ring_reset_to_core (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (ring_rst_sync_n),
    .q     (core_ring_rst_n)
  );

  // ------------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------------

  port_config_t [1:0]  cfg;
  port_config_t [1:0]  cfg_hold;
  logic                cfg_request;
  logic                cfg_acknowledge;
  logic [1:0]          port_idle;
  logic [1:0][15:0]    records_gray;
  logic [1:0][15:0]    overruns_gray;

  config_copy u_config (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .ring_rst_n      (core_ring_rst_n),
    .port_idle       (port_idle),
    .cfg_hold        (cfg_hold),
    .cfg_request     (cfg_request),
    .cfg_acknowledge (cfg_acknowledge),
    .cfg             (cfg)
  );

  ring_node u_ring (
    .clk             (ring_clk),
    .rst_n           (ring_rst_sync_n),
    .core_rst_n      (ring_core_rst_n),
    .in_valid        (ring_in_valid),
    .in_data         (ring_in_data),
    .out_valid       (ring_out_valid),
    .out_data        (ring_out_data),
    .cfg_request     (cfg_request),
    .cfg_acknowledge (cfg_acknowledge),
    .cfg_hold        (cfg_hold),
    .records_gray    (records_gray),
    .overruns_gray   (overruns_gray)
  );

  // ------------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------------

  logic [1:0]            sync_accepted;
  logic [1:0]            overrun;
  logic [1:0]            cand_valid;
  logic [1:0][2:0]       cand_count;
  logic [1:0][3:0]       cand_base;
  logic [1:0][3:0][1:0]  cand_rank_q;
  logic [1:0][3:0][9:0]  cand_metric;
  logic [1:0][3:0][10:0] cand_offset;
  logic [1:0][23:0]      burst_power;
  logic [1:0][31:0]      sync_index;
  logic [1:0]            burst_closed;
  logic [1:0][1:0]       close_code;
  logic [1:0][14:0]      stored_symbols;
  logic [1:0]            dec_start;
  logic [1:0][1:0]       dec_q;
  logic [1:0][10:0]      dec_offset;
  logic [1:0]            dec_done;
  logic [1:0][2:0]       dec_outcome;
  logic [1:0]            dec_coding_s2;
  logic [1:0][7:0]       dec_length;
  logic [1:0][31:0]      dec_access_address;
  logic [1:0][23:0]      dec_crc_received;
  logic [1:0]            pdu_valid;
  logic [1:0][7:0]       pdu_byte;
  logic [1:0]            re_start;
  logic [1:0][1:0]       re_q;
  logic [1:0]            re_coding_s2;
  logic [1:0][7:0]       re_length;
  logic [1:0]            re_pdu_read;
  logic [1:0][6:0]       re_pdu_index;
  logic [1:0]            re_pdu_valid;
  logic [1:0][31:0]      re_pdu_data;
  logic [1:0]            re_done;
  logic [1:0][22:0]      re_sum_f;
  logic [1:0][22:0]      re_sum_d;
  logic [1:0][35:0]      re_sum_num;
  logic [1:0][40:0]      re_sum_den;
  logic [1:0][15:0]      re_symbols;

  analyzer_port #(
    .TRACEBACK_DEPTH (TRACEBACK_DEPTH)
  ) u_port0 (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .sample_i           (p0_sample_i),
    .sample_q           (p0_sample_q),
    .sample_valid       (p0_sample_valid),
    .sample_last        (p0_sample_last),
    .cfg                (cfg[0]),
    .port_idle          (port_idle[0]),
    .sync_accepted      (sync_accepted[0]),
    .overrun            (overrun[0]),
    .cand_valid         (cand_valid[0]),
    .cand_count         (cand_count[0]),
    .cand_base          (cand_base[0]),
    .cand_rank_q        (cand_rank_q[0]),
    .cand_metric        (cand_metric[0]),
    .cand_offset        (cand_offset[0]),
    .burst_power        (burst_power[0]),
    .sync_index         (sync_index[0]),
    .burst_closed       (burst_closed[0]),
    .close_code         (close_code[0]),
    .stored_symbols     (stored_symbols[0]),
    .dec_start          (dec_start[0]),
    .dec_q              (dec_q[0]),
    .dec_offset         (dec_offset[0]),
    .dec_done           (dec_done[0]),
    .dec_outcome        (dec_outcome[0]),
    .dec_coding_s2      (dec_coding_s2[0]),
    .dec_length         (dec_length[0]),
    .dec_access_address (dec_access_address[0]),
    .dec_crc_received   (dec_crc_received[0]),
    .pdu_valid          (pdu_valid[0]),
    .pdu_byte           (pdu_byte[0]),
    .re_start           (re_start[0]),
    .re_q               (re_q[0]),
    .re_coding_s2       (re_coding_s2[0]),
    .re_length          (re_length[0]),
    .re_pdu_read        (re_pdu_read[0]),
    .re_pdu_index       (re_pdu_index[0]),
    .re_pdu_valid       (re_pdu_valid[0]),
    .re_pdu_data        (re_pdu_data[0]),
    .re_done            (re_done[0]),
    .re_sum_f           (re_sum_f[0]),
    .re_sum_d           (re_sum_d[0]),
    .re_sum_num         (re_sum_num[0]),
    .re_sum_den         (re_sum_den[0]),
    .re_symbols         (re_symbols[0])
  );

  analyzer_port #(
    .TRACEBACK_DEPTH (TRACEBACK_DEPTH)
  ) u_port1 (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .sample_i           (p1_sample_i),
    .sample_q           (p1_sample_q),
    .sample_valid       (p1_sample_valid),
    .sample_last        (p1_sample_last),
    .cfg                (cfg[1]),
    .port_idle          (port_idle[1]),
    .sync_accepted      (sync_accepted[1]),
    .overrun            (overrun[1]),
    .cand_valid         (cand_valid[1]),
    .cand_count         (cand_count[1]),
    .cand_base          (cand_base[1]),
    .cand_rank_q        (cand_rank_q[1]),
    .cand_metric        (cand_metric[1]),
    .cand_offset        (cand_offset[1]),
    .burst_power        (burst_power[1]),
    .sync_index         (sync_index[1]),
    .burst_closed       (burst_closed[1]),
    .close_code         (close_code[1]),
    .stored_symbols     (stored_symbols[1]),
    .dec_start          (dec_start[1]),
    .dec_q              (dec_q[1]),
    .dec_offset         (dec_offset[1]),
    .dec_done           (dec_done[1]),
    .dec_outcome        (dec_outcome[1]),
    .dec_coding_s2      (dec_coding_s2[1]),
    .dec_length         (dec_length[1]),
    .dec_access_address (dec_access_address[1]),
    .dec_crc_received   (dec_crc_received[1]),
    .pdu_valid          (pdu_valid[1]),
    .pdu_byte           (pdu_byte[1]),
    .re_start           (re_start[1]),
    .re_q               (re_q[1]),
    .re_coding_s2       (re_coding_s2[1]),
    .re_length          (re_length[1]),
    .re_pdu_read        (re_pdu_read[1]),
    .re_pdu_index       (re_pdu_index[1]),
    .re_pdu_valid       (re_pdu_valid[1]),
    .re_pdu_data        (re_pdu_data[1]),
    .re_done            (re_done[1]),
    .re_sum_f           (re_sum_f[1]),
    .re_sum_d           (re_sum_d[1]),
    .re_sum_num         (re_sum_num[1]),
    .re_sum_den         (re_sum_den[1]),
    .re_symbols         (re_symbols[1])
  );

  // ------------------------------------------------------------------------
  // Sequencer and record buffers
  // ------------------------------------------------------------------------

  logic [1:0]        rec_a_men;
  logic [1:0]        rec_a_wen;
  logic [1:0]        rec_a_ren;
  logic [1:0][7:0]   rec_a_addr;
  logic [1:0][31:0]  rec_a_din;
  logic [1:0][31:0]  rec_a_dout;
  logic [1:0]        rec_b_men;
  logic [1:0][7:0]   rec_b_addr;
  logic [1:0][31:0]  rec_b_dout;
  logic [1:0]        handover_toggle;
  logic [1:0]        handover_slot;
  logic [1:0]        release_toggle;
  logic [1:0]        release_slot;
  logic [1:0]        record_done;
  logic [1:0]        record_crc_ok;
  logic [1:0]        port_busy;

  sequencer u_sequencer (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .host_rst_n         (core_host_rst_n),
    .scan_en            (scan_en),
    .freq_shift         ({cfg[1].freq_shift, cfg[0].freq_shift}),
    .port_idle          (port_idle),
    .port_busy          (port_busy),
    .sync_accepted      (sync_accepted),
    .overrun            (overrun),
    .cand_valid         (cand_valid),
    .cand_count         (cand_count),
    .cand_base          (cand_base),
    .cand_rank_q        (cand_rank_q),
    .cand_metric        (cand_metric),
    .cand_offset        (cand_offset),
    .burst_power        (burst_power),
    .sync_index         (sync_index),
    .burst_closed       (burst_closed),
    .close_code         (close_code),
    .stored_symbols     (stored_symbols),
    .dec_start          (dec_start),
    .dec_q              (dec_q),
    .dec_offset         (dec_offset),
    .dec_done           (dec_done),
    .dec_outcome        (dec_outcome),
    .dec_coding_s2      (dec_coding_s2),
    .dec_length         (dec_length),
    .dec_access_address (dec_access_address),
    .dec_crc_received   (dec_crc_received),
    .pdu_valid          (pdu_valid),
    .pdu_byte           (pdu_byte),
    .re_start           (re_start),
    .re_q               (re_q),
    .re_coding_s2       (re_coding_s2),
    .re_length          (re_length),
    .re_pdu_read        (re_pdu_read),
    .re_pdu_index       (re_pdu_index),
    .re_pdu_valid       (re_pdu_valid),
    .re_pdu_data        (re_pdu_data),
    .re_done            (re_done),
    .re_sum_f           (re_sum_f),
    .re_sum_d           (re_sum_d),
    .re_sum_num         (re_sum_num),
    .re_sum_den         (re_sum_den),
    .re_symbols         (re_symbols),
    .rec_men            (rec_a_men),
    .rec_wen            (rec_a_wen),
    .rec_ren            (rec_a_ren),
    .rec_addr           (rec_a_addr),
    .rec_din            (rec_a_din),
    .rec_dout           (rec_a_dout),
    .handover_toggle    (handover_toggle),
    .handover_slot      (handover_slot),
    .release_toggle     (release_toggle),
    .release_slot       (release_slot),
    .record_done        (record_done),
    .record_crc_ok      (record_crc_ok),
    .records_gray       (records_gray),
    .overruns_gray      (overruns_gray)
  );

  record_buffer u_record0 (
    .a_clk  (core_clk),
    .a_men  (rec_a_men[0]),
    .a_wen  (rec_a_wen[0]),
    .a_ren  (rec_a_ren[0]),
    .a_addr (rec_a_addr[0]),
    .a_din  (rec_a_din[0]),
    .a_dout (rec_a_dout[0]),
    .b_clk  (host_clk),
    .b_men  (rec_b_men[0]),
    .b_addr (rec_b_addr[0]),
    .b_dout (rec_b_dout[0])
  );

  record_buffer u_record1 (
    .a_clk  (core_clk),
    .a_men  (rec_a_men[1]),
    .a_wen  (rec_a_wen[1]),
    .a_ren  (rec_a_ren[1]),
    .a_addr (rec_a_addr[1]),
    .a_din  (rec_a_din[1]),
    .a_dout (rec_a_dout[1]),
    .b_clk  (host_clk),
    .b_men  (rec_b_men[1]),
    .b_addr (rec_b_addr[1]),
    .b_dout (rec_b_dout[1])
  );

  // ------------------------------------------------------------------------
  // Host bridge
  // ------------------------------------------------------------------------

  host_bridge u_host (
    .clk             (host_clk),
    .rst_n           (host_rst_sync_n),
    .core_rst_n      (host_core_rst_n),
    .rd_en           (host_rd_en),
    .rd_addr         (host_rd_addr),
    .rd_release      (host_rd_release),
    .rd_data         (host_rd_data),
    .rd_valid        (host_rd_valid),
    .rd_ready        (host_rd_ready),
    .rd_slot         (host_rd_slot),
    .rec_men         (rec_b_men),
    .rec_addr        (rec_b_addr),
    .rec_dout        (rec_b_dout),
    .handover_toggle (handover_toggle),
    .handover_slot   (handover_slot),
    .release_toggle  (release_toggle),
    .release_slot    (release_slot)
  );

  // ------------------------------------------------------------------------
  // Status outputs
  // ------------------------------------------------------------------------

  // sync takes two transport stages, busy and done one, so that busy rises
  // with the sync strobe and falls with the done strobe at the pins
  logic [1:0] sync_stage1;
  logic [1:0] sync_stage2;
  logic [1:0] busy_stage;
  logic [1:0] done_stage;
  logic [1:0] crc_ok_stage;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      sync_stage1   <= '0;
      sync_stage2   <= '0;
      busy_stage    <= '0;
      done_stage    <= '0;
      crc_ok_stage  <= '0;
      status_sync   <= '0;
      status_busy   <= '0;
      status_done   <= '0;
      status_crc_ok <= '0;
    end else begin
      sync_stage1   <= sync_accepted;
      sync_stage2   <= sync_stage1;
      busy_stage    <= port_busy;
      done_stage    <= record_done;
      crc_ok_stage  <= record_crc_ok;
      status_sync   <= sync_stage2;
      status_busy   <= busy_stage;
      status_done   <= done_stage;
      status_crc_ok <= crc_ok_stage;
    end
  end

  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule
