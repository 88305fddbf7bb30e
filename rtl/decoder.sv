// ==========================================================================
// decoder.sv
// Candidate decoder: demapper, Viterbi, framing, CRC
// ==========================================================================

module decoder
  import analyzer_pkg::*;
#(
  parameter int TRACEBACK_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // candidate
  input  logic         start,
  input  logic [3:0]   word,
  input  logic [10:0]  offset,
  input  logic [31:0]  access_address,
  input  logic [23:0]  crc_init,
  input  logic         whiten,
  input  logic [5:0]   channel,
  input  logic [7:0]   demap_scale,
  input  logic         burst_closed,
  input  logic [14:0]  stored_symbols,

  // trace stream
  output logic         rd_start,
  output logic [11:0]  rd_word,
  output logic [12:0]  rd_count,
  output logic         rd_cancel,
  output logic         rd_ready,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,

  // result
  output logic         done,
  output logic [2:0]   outcome,
  output logic         coding_s2,
  output logic [7:0]   length,
  output logic [31:0]  decoded_address,
  output logic [23:0]  crc_received,
  output logic         pdu_valid,
  output logic [7:0]   pdu_byte
);

  localparam int DEPTH = TRACEBACK_DEPTH;

  // lengths whose block 2 ends before the length byte leaves the survivors
  localparam int HEADER_PAIR = DEPTH / 2 + 8;
  localparam int EARLY_ENDS  = (HEADER_PAIR >= 22) ? (HEADER_PAIR - 22) / 4 + 1 : 0;

  // ------------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------------

  logic gated_clk;
  logic active;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------------

  logic              advance;
  logic [1:0]        pair_index;
  logic [10:0]       candidate_offset;
  logic              acs_init;
  logic              acs_step;
  logic              flush;
  logic [2:0]        keep_path;
  logic              restore_path;
  logic [1:0]        restore_index;
  logic [DEPTH+1:0]  closing_path;
  logic              candidate_start;
  logic              block_start;
  logic              second_block;
  logic              drop_address;
  logic              drop_crc;
  logic              release_valid;
  logic              first_block_end;
  logic [1:0]        coding_indicator;
  logic              address_match;
  logic              first_block_complete;
  logic              length_valid;
  logic              crc_complete;
  logic              crc_match;

  decoder_control #(
    .TRACEBACK_DEPTH (DEPTH),
    .EARLY_ENDS      (EARLY_ENDS)
  ) u_control (
    .clk                  (gated_clk),
    .rst_n                (rst_n),
    .start                (start),
    .word                 (word),
    .offset               (offset),
    .burst_closed         (burst_closed),
    .stored_symbols       (stored_symbols),
    .active               (active),
    .done                 (done),
    .outcome              (outcome),
    .coding_s2            (coding_s2),
    .candidate_offset     (candidate_offset),
    .rd_start             (rd_start),
    .rd_word              (rd_word),
    .rd_count             (rd_count),
    .rd_cancel            (rd_cancel),
    .rd_ready             (rd_ready),
    .rd_valid             (rd_valid),
    .advance              (advance),
    .pair_index           (pair_index),
    .acs_init             (acs_init),
    .acs_step             (acs_step),
    .flush                (flush),
    .keep_path            (keep_path),
    .restore_path         (restore_path),
    .restore_index        (restore_index),
    .candidate_start      (candidate_start),
    .block_start          (block_start),
    .second_block         (second_block),
    .drop_address         (drop_address),
    .drop_crc             (drop_crc),
    .release_valid        (release_valid),
    .first_block_end      (first_block_end),
    .coding_indicator     (coding_indicator),
    .address_match        (address_match),
    .first_block_complete (first_block_complete),
    .length               (length),
    .length_valid         (length_valid),
    .crc_complete         (crc_complete),
    .crc_match            (crc_match)
  );

  // ------------------------------------------------------------------------
  // Demapper and branch metrics
  // ------------------------------------------------------------------------

  logic [3:0][4:0]  cost;
  logic [3:0]       cost_negative;
  logic [15:0][6:0] branch_metric;
  logic [1:0][5:0]  closing_metric;

  demapper u_demapper (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .beat          (rd_data),
    .advance       (advance),
    .pair_index    (pair_index),
    .coding_s2     (coding_s2),
    .offset        (candidate_offset),
    .scale         (demap_scale),
    .cost          (cost),
    .cost_negative (cost_negative)
  );

  branch_metrics u_branch_metrics (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .cost           (cost),
    .cost_negative  (cost_negative),
    .branch_metric  (branch_metric),
    .closing_metric (closing_metric)
  );

  // ------------------------------------------------------------------------
  // Viterbi
  // ------------------------------------------------------------------------

  logic [7:0][1:0] choice;
  logic [1:0]      closing_choice;
  logic [1:0]      released;

  acs_array u_acs (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .init           (acs_init),
    .step           (acs_step),
    .branch_metric  (branch_metric),
    .closing_metric (closing_metric),
    .choice         (choice),
    .closing_choice (closing_choice)
  );

  survivor_exchange #(
    .TRACEBACK_DEPTH (DEPTH)
  ) u_survivors (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .step           (acs_step),
    .flush          (flush),
    .choice         (choice),
    .closing_choice (closing_choice),
    .keep_path      (keep_path),
    .restore_path   (restore_path),
    .restore_index  (restore_index),
    .released       (released),
    .closing_path   (closing_path)
  );

  // ------------------------------------------------------------------------
  // Framing
  // ------------------------------------------------------------------------

  logic [1:0] release_bits;

  // released[0] and closing_path[DEPTH+1] hold the older bit
  assign release_bits = flush ? {closing_path[DEPTH], closing_path[DEPTH+1]} : released;

  framer #(
    .TRACEBACK_DEPTH (DEPTH)
  ) u_framer (
    .clk                  (gated_clk),
    .rst_n                (rst_n),
    .candidate_start      (candidate_start),
    .block_start          (block_start),
    .second_block         (second_block),
    .whiten               (whiten),
    .channel              (channel),
    .crc_init             (crc_init),
    .access_address       (access_address),
    .drop_address         (drop_address),
    .drop_crc             (drop_crc),
    .release_valid        (release_valid),
    .release_bits         (release_bits),
    .first_block_end      (first_block_end),
    .closing_path         (closing_path),
    .address              (decoded_address),
    .coding_indicator     (coding_indicator),
    .address_match        (address_match),
    .first_block_complete (first_block_complete),
    .length               (length),
    .length_valid         (length_valid),
    .crc_received         (crc_received),
    .crc_complete         (crc_complete),
    .crc_match            (crc_match),
    .pdu_valid            (pdu_valid),
    .pdu_byte             (pdu_byte)
  );

endmodule
