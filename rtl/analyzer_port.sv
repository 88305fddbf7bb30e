// ==========================================================================
// analyzer_port.sv
// One DUT port: front end to re-encoder
// ==========================================================================

module analyzer_port
  import analyzer_pkg::*;
#(
  parameter int TRACEBACK_DEPTH = 24
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // sample pins
  input  logic [11:0]         sample_i,
  input  logic [11:0]         sample_q,
  input  logic                sample_valid,
  input  logic                sample_last,

  input  port_config_t        cfg,

  // capture results
  input  logic                port_idle,
  output logic                sync_accepted,
  output logic                overrun,
  output logic                cand_valid,
  output logic [2:0]          cand_count,
  output logic [3:0]          cand_base,
  output logic [3:0][1:0]     cand_rank_q,
  output logic [3:0][9:0]     cand_metric,
  output logic [3:0][10:0]    cand_offset,
  output logic [23:0]         burst_power,
  output logic [31:0]         sync_index,
  output logic                burst_closed,
  output logic [1:0]          close_code,
  output logic [14:0]         stored_symbols,

  // decoder
  input  logic                dec_start,
  input  logic [1:0]          dec_q,
  input  logic [10:0]         dec_offset,
  output logic                dec_done,
  output logic [2:0]          dec_outcome,
  output logic                dec_coding_s2,
  output logic [7:0]          dec_length,
  output logic [31:0]         dec_access_address,
  output logic [23:0]         dec_crc_received,
  output logic                pdu_valid,
  output logic [7:0]          pdu_byte,

  // re-encoder
  input  logic                re_start,
  input  logic [1:0]          re_q,
  input  logic                re_coding_s2,
  input  logic [7:0]          re_length,
  output logic                re_pdu_read,
  output logic [6:0]          re_pdu_index,
  input  logic                re_pdu_valid,
  input  logic [31:0]         re_pdu_data,
  output logic                re_done,
  output logic signed [22:0]  re_sum_f,
  output logic signed [22:0]  re_sum_d,
  output logic signed [35:0]  re_sum_num,
  output logic [40:0]         re_sum_den,
  output logic [15:0]         re_symbols
);

  // front end stream
  logic                fe_valid;
  logic                fe_last;
  logic signed [27:0]  fe_m;
  logic signed [7:0]   fe_sym;
  logic [3:0]          fe_shift;
  logic [23:0]         fe_power;

  // capture to trace writer
  logic                cap_open;
  logic                cap_sym_valid;
  logic [7:0]          cap_sym;
  logic                cap_close;
  logic [1:0]          cap_close_code;
  logic                trace_full;

  // trace reader, shared by decoder and re-encoder
  logic                dec_rd_start;
  logic [11:0]         dec_rd_word;
  logic [12:0]         dec_rd_count;
  logic                dec_rd_cancel;
  logic                dec_rd_ready;
  logic                re_rd_start;
  logic [11:0]         re_rd_word;
  logic [12:0]         re_rd_count;
  logic                re_rd_cancel;
  logic                re_rd_ready;
  logic                rd_valid;
  logic [127:0]        rd_data;

  front_end u_front_end (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid),
    .sample_last  (sample_last),
    .freq_shift   (cfg.freq_shift),
    .fe_valid     (fe_valid),
    .fe_last      (fe_last),
    .fe_m         (fe_m),
    .fe_sym       (fe_sym),
    .fe_shift     (fe_shift),
    .fe_power     (fe_power)
  );

  correlator u_correlator (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enable         (cfg.enable),
    .sync_threshold (cfg.sync_threshold),
    .idle_cycles    (cfg.idle_cycles),
    .fe_valid       (fe_valid),
    .fe_last        (fe_last),
    .fe_m           (fe_m),
    .fe_sym         (fe_sym),
    .fe_shift       (fe_shift),
    .fe_power       (fe_power),
    .port_idle      (port_idle),
    .trace_full     (trace_full),
    .sync_accepted  (sync_accepted),
    .overrun        (overrun),
    .cap_open       (cap_open),
    .cap_sym_valid  (cap_sym_valid),
    .cap_sym        (cap_sym),
    .cap_close      (cap_close),
    .cap_close_code (cap_close_code),
    .cand_valid     (cand_valid),
    .cand_count     (cand_count),
    .cand_base      (cand_base),
    .cand_rank_q    (cand_rank_q),
    .cand_metric    (cand_metric),
    .cand_offset    (cand_offset),
    .burst_power    (burst_power),
    .sync_index     (sync_index)
  );

  trace_store u_trace (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cap_open       (cap_open),
    .cap_sym_valid  (cap_sym_valid),
    .cap_sym        (cap_sym),
    .cap_close      (cap_close),
    .cap_close_code (cap_close_code),
    .trace_full     (trace_full),
    .burst_closed   (burst_closed),
    .close_code     (close_code),
    .stored_symbols (stored_symbols),
    .rd_start       (dec_rd_start | re_rd_start),
    .rd_word        (dec_rd_start ? dec_rd_word : re_rd_word),
    .rd_count       (dec_rd_start ? dec_rd_count : re_rd_count),
    .rd_cancel      (dec_rd_cancel | re_rd_cancel),
    .rd_ready       (dec_rd_ready | re_rd_ready),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data)
  );

  decoder #(
    .TRACEBACK_DEPTH (TRACEBACK_DEPTH)
  ) u_decoder (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (dec_start),
    .word             (cand_base + 4'(dec_q)),
    .offset           (dec_offset),
    .access_address   (cfg.access_address),
    .crc_init         (cfg.crc_init),
    .whiten           (cfg.whiten),
    .channel          (cfg.channel),
    .demap_scale      (cfg.demap_scale),
    .burst_closed     (burst_closed),
    .stored_symbols   (stored_symbols),
    .rd_start         (dec_rd_start),
    .rd_word          (dec_rd_word),
    .rd_count         (dec_rd_count),
    .rd_cancel        (dec_rd_cancel),
    .rd_ready         (dec_rd_ready),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .done             (dec_done),
    .outcome          (dec_outcome),
    .coding_s2        (dec_coding_s2),
    .length           (dec_length),
    .decoded_address  (dec_access_address),
    .crc_received     (dec_crc_received),
    .pdu_valid        (pdu_valid),
    .pdu_byte         (pdu_byte)
  );

  reencoder u_reencoder (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (re_start),
    .word          (cand_base + 4'(re_q)),
    .coding_s2     (re_coding_s2),
    .length        (re_length),
    .crc_init      (cfg.crc_init),
    .whiten        (cfg.whiten),
    .channel       (cfg.channel),
    .pdu_read      (re_pdu_read),
    .pdu_index     (re_pdu_index),
    .pdu_valid     (re_pdu_valid),
    .pdu_data      (re_pdu_data),
    .rd_start      (re_rd_start),
    .rd_word       (re_rd_word),
    .rd_count      (re_rd_count),
    .rd_cancel     (re_rd_cancel),
    .rd_ready      (re_rd_ready),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .done          (re_done),
    .sum_f         (re_sum_f),
    .sum_d         (re_sum_d),
    .sum_num       (re_sum_num),
    .sum_den       (re_sum_den),
    .symbols       (re_symbols)
  );

endmodule
