// ==========================================================================
// decoder_control.sv
// Candidate sequencing, trace stream, block ends and outcome
// ==========================================================================

module decoder_control
  import analyzer_pkg::*;
#(
  parameter int TRACEBACK_DEPTH = 24,
  parameter int EARLY_ENDS      = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // candidate
  input  logic                       start,
  input  logic [3:0]                 word,
  input  logic [10:0]                offset,
  input  logic                       burst_closed,
  input  logic [14:0]                stored_symbols,
  output logic                       active,
  output logic                       done,
  output logic [2:0]                 outcome,
  output logic                       coding_s2,
  output logic [10:0]                candidate_offset,

  // trace stream
  output logic                       rd_start,
  output logic [11:0]                rd_word,
  output logic [12:0]                rd_count,
  output logic                       rd_cancel,
  output logic                       rd_ready,
  input  logic                       rd_valid,

  // datapath
  output logic                       advance,
  output logic [1:0]                 pair_index,
  output logic                       acs_init,
  output logic                       acs_step,
  output logic                       flush,
  output logic [2:0]                 keep_path,
  output logic                       restore_path,
  output logic [1:0]                 restore_index,

  // framer
  output logic                       candidate_start,
  output logic                       block_start,
  output logic                       second_block,
  output logic                       drop_address,
  output logic                       drop_crc,
  output logic                       release_valid,
  output logic                       first_block_end,
  input  logic [1:0]                 coding_indicator,
  input  logic                       address_match,
  input  logic                       first_block_complete,
  input  logic [7:0]                 length,
  input  logic                       length_valid,
  input  logic                       crc_complete,
  input  logic                       crc_match
);

  // ------------------------------------------------------------------------
  // Framing constants
  // ------------------------------------------------------------------------

  localparam int HALF_DEPTH    = TRACEBACK_DEPTH / 2;
  localparam int BLOCK1_PAIRS  = 19;
  localparam int BLOCK1_WORDS  = 37;
  localparam int BLOCK2_WORDS8 = 2083;
  localparam int BLOCK2_WORDS2 = 521;

  // Block 2 has 4 L + 22 bit pairs, and its length byte is out of the
  // survivors after HEADER_PAIR pairs. The decode goes on to that pair in
  // any case. The first EARLY_ENDS lengths end the block before it, and for
  // those the flush path of state 0 at each such end is kept until then.
  localparam int HEADER_PAIR = HALF_DEPTH + 8;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_BLOCK1,
    PHASE_FIELDS1,
    PHASE_BLOCK2,
    PHASE_FLUSH2
  } phase_t;

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  phase_t      phase;
  logic        begin_candidate;
  logic [3:0]  candidate_word;
  logic        reading;
  logic [4:0]  beats_left;
  logic        soft_valid;
  logic        product_valid;
  logic        cost_valid;
  logic        metric_valid;
  logic        step_allowed;
  logic [10:0] pair_count;
  logic        exchange;
  logic        release_pending;
  logic        flush_after_header;
  logic        end_known;
  logic [10:0] end_pair;
  logic [14:0] end_symbol;

  // ------------------------------------------------------------------------
  // Pipeline movement
  // ------------------------------------------------------------------------

  // A beat stays in the trace store's output register until its last bit
  // pair is taken, so rd_ready is high only with that pair. It is a
  // register, set from the next state of everything that moves a pair. A
  // beat seen with rd_start high still belongs to the previous stream.
  logic beat_taken;
  logic pair_take;

  assign acs_step   = metric_valid && step_allowed;
  assign advance    = !metric_valid || step_allowed;
  assign beat_taken = rd_valid && rd_ready;
  assign pair_take  = advance && rd_valid && reading && !rd_start;

  // ------------------------------------------------------------------------
  // Early ends of block 2
  // ------------------------------------------------------------------------

  logic [10:0] length_end;
  logic        early_end;
  logic        length_arrives;
  logic        early_flush;

  assign length_end     = 11'({length, 2'b00}) + 11'd22;
  assign early_end      = length_end <= 11'(HEADER_PAIR);
  assign length_arrives = phase == PHASE_BLOCK2 && length_valid && !end_known;

  for (genvar i = 0; i < 3; i++) begin : g_keep
    assign keep_path[i] = i < EARLY_ENDS && phase == PHASE_BLOCK2 && exchange
                       && pair_count == 11'(22 + 4 * i);
  end

  assign restore_index = length[1:0];

  // ------------------------------------------------------------------------
  // Release stream
  // ------------------------------------------------------------------------

  logic decoding;
  logic flushing;

  assign decoding = phase == PHASE_BLOCK1 || phase == PHASE_BLOCK2;
  assign flushing = phase == PHASE_FLUSH2 && !exchange && !restore_path;
  assign flush    = flushing;

  // The first HALF_DEPTH bit pairs out of the survivors were never decoded.
  // A kept flush path is released only from the bit after the header,
  // which has already gone out. The survivors follow the metrics one cycle
  // later, so a step's flush path is there only once exchange is low.
  assign release_valid = (phase != PHASE_IDLE && release_pending)
                      || (flushing && pair_count > (flush_after_header ? 11'(HEADER_PAIR)
                                                                        : 11'(HALF_DEPTH)));

  // ------------------------------------------------------------------------
  // Outcome checks
  // ------------------------------------------------------------------------

  logic [14:0] block1_end_symbol;
  logic        short_burst;
  logic        truncated;
  logic        address_fail;
  logic        coding_fail;
  logic        block1_last_step;
  logic        block2_last_step;

  // the checks against the closed burst are registered, one cycle late
  logic        block1_beyond;
  logic        block2_beyond;

  assign block1_end_symbol = {8'd0, candidate_word, 3'b000} + 15'd296;
  assign short_burst       = phase == PHASE_BLOCK1 && block1_beyond;
  assign truncated         = (phase == PHASE_BLOCK2 || phase == PHASE_FLUSH2) && block2_beyond;
  assign address_fail      = !address_match;
  assign coding_fail       = coding_indicator[1];
  assign block1_last_step  = phase == PHASE_BLOCK1 && acs_step
                          && pair_count == 11'(BLOCK1_PAIRS - 1);
  assign block2_last_step  = phase == PHASE_BLOCK2 && acs_step && end_known
                          && pair_count + 11'd1 == end_pair;

  // ------------------------------------------------------------------------
  // Phase
  // ------------------------------------------------------------------------

  phase_t     phase_next;
  logic       finish;
  logic [2:0] finish_outcome;
  logic       begin_block2;
  logic       block_begin;

  always_comb begin
    phase_next     = phase;
    finish         = 1'b0;
    finish_outcome = OUTCOME_PASS;
    begin_block2   = 1'b0;

    case (phase)
      PHASE_BLOCK1: begin
        if (short_burst) begin
          finish         = 1'b1;
          finish_outcome = OUTCOME_SHORT;
        end else if (block1_last_step) begin
          phase_next = PHASE_FIELDS1;
        end
      end

      PHASE_FIELDS1: begin
        if (first_block_complete) begin
          if (address_fail) begin
            finish         = 1'b1;
            finish_outcome = OUTCOME_ADDRESS;
          end else if (coding_fail) begin
            finish         = 1'b1;
            finish_outcome = OUTCOME_CODING;
          end else begin
            phase_next   = PHASE_BLOCK2;
            begin_block2 = 1'b1;
          end
        end
      end

      PHASE_BLOCK2: begin
        if (truncated) begin
          finish         = 1'b1;
          finish_outcome = OUTCOME_TRUNCATED;
        end else if ((length_arrives && early_end) || block2_last_step) begin
          phase_next = PHASE_FLUSH2;
        end
      end

      PHASE_FLUSH2: begin
        if (truncated) begin
          finish         = 1'b1;
          finish_outcome = OUTCOME_TRUNCATED;
        end else if (crc_complete) begin
          finish         = 1'b1;
          finish_outcome = crc_match ? OUTCOME_PASS : OUTCOME_CRC;
        end
      end

      default: begin
      end
    endcase

    if (finish) begin
      phase_next = PHASE_IDLE;
    end
    if (begin_candidate) begin
      phase_next   = PHASE_BLOCK1;
      finish       = 1'b0;
      begin_block2 = 1'b0;
    end
  end

  assign active          = phase != PHASE_IDLE || done || begin_candidate;
  assign first_block_end = phase == PHASE_FIELDS1 && !first_block_complete && !exchange;
  assign block_begin     = begin_candidate || begin_block2;
  assign candidate_start = begin_candidate;
  assign block_start     = block_begin;
  assign second_block    = begin_block2;
  assign acs_init        = block_begin;
  assign drop_address    = finish && finish_outcome == OUTCOME_SHORT;
  assign drop_crc        = finish && finish_outcome == OUTCOME_TRUNCATED;

  // ------------------------------------------------------------------------
  // Next state of the stream and the pipeline
  // ------------------------------------------------------------------------

  logic        clear_pipeline;
  logic        coding_s2_next;
  logic        reading_next;
  logic [1:0]  pair_index_next;
  logic        metric_valid_next;
  logic [10:0] pair_count_next;
  logic        end_known_next;
  logic [10:0] end_pair_next;
  logic        step_allowed_next;
  logic        advance_next;
  logic        last_pair_next;

  assign clear_pipeline = begin_candidate || phase_next != phase;

  // an early end enters the flush with one cycle that restores the path
  // kept for its length into the flush register
  assign early_flush = length_arrives && early_end && phase_next == PHASE_FLUSH2;

  always_comb begin
    coding_s2_next = coding_s2;
    if (begin_candidate) begin
      coding_s2_next = 1'b0;
    end else if (begin_block2) begin
      coding_s2_next = coding_indicator[0];
    end

    reading_next = reading;
    if (block_begin) begin
      reading_next = 1'b1;
    end else if (phase_next != phase) begin
      reading_next = 1'b0;
    end else if (phase == PHASE_BLOCK1 && beat_taken && beats_left == 5'd1) begin
      reading_next = 1'b0;
    end

    if (clear_pipeline) begin
      pair_index_next   = 2'd0;
      metric_valid_next = 1'b0;
    end else begin
      pair_index_next   = beat_taken ? 2'd0 : pair_index + 2'(pair_take);
      metric_valid_next = advance ? cost_valid : metric_valid;
    end

    if (block_begin) begin
      pair_count_next = '0;
    end else if (early_flush) begin
      pair_count_next = length_end;
    end else if (acs_step || flushing) begin
      pair_count_next = pair_count + 11'd1;
    end else begin
      pair_count_next = pair_count;
    end

    end_known_next = end_known;
    end_pair_next  = end_pair;
    if (block_begin) begin
      end_known_next = 1'b0;
    end else if (length_arrives) begin
      end_known_next = 1'b1;
      end_pair_next  = length_end;
    end

    // the add-compare-select may take the next pair only where its block
    // goes on and, in block 2, once that is known
    step_allowed_next = 1'b0;
    if (phase_next == PHASE_BLOCK1) begin
      step_allowed_next = pair_count_next < 11'(BLOCK1_PAIRS);
    end else if (phase_next == PHASE_BLOCK2) begin
      step_allowed_next = !(pair_count_next >= 11'(HEADER_PAIR) && !end_known_next)
                       && !(end_known_next && pair_count_next == end_pair_next);
    end

    advance_next   = !metric_valid_next || step_allowed_next;
    last_pair_next = !coding_s2_next || pair_index_next == 2'd3;
  end

  // ------------------------------------------------------------------------
  // State registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase            <= PHASE_IDLE;
      begin_candidate  <= 1'b0;
      candidate_word   <= '0;
      candidate_offset <= '0;
      coding_s2        <= 1'b0;
      reading          <= 1'b0;
      beats_left       <= '0;
      pair_index       <= '0;
      soft_valid       <= 1'b0;
      product_valid    <= 1'b0;
      cost_valid       <= 1'b0;
      metric_valid     <= 1'b0;
      step_allowed     <= 1'b0;
      rd_ready         <= 1'b0;
      pair_count       <= '0;
      exchange         <= 1'b0;
      release_pending  <= 1'b0;
      flush_after_header <= 1'b0;
      restore_path     <= 1'b0;
      end_known        <= 1'b0;
      end_pair         <= '0;
      end_symbol       <= '0;
      block1_beyond    <= 1'b0;
      block2_beyond    <= 1'b0;
    end else begin
      phase         <= phase_next;
      coding_s2     <= coding_s2_next;
      reading       <= reading_next;
      pair_index    <= pair_index_next;
      metric_valid  <= metric_valid_next;
      pair_count    <= pair_count_next;
      end_known     <= end_known_next;
      end_pair      <= end_pair_next;
      step_allowed  <= step_allowed_next;
      block1_beyond <= burst_closed && block1_end_symbol > stored_symbols;
      block2_beyond <= !block_begin && end_known && burst_closed && end_symbol > stored_symbols;
      rd_ready      <= reading_next && last_pair_next && advance_next && !block_begin;

      // the candidate begins one cycle after its start strobe, from here
      if (start) begin
        candidate_word   <= word;
        candidate_offset <= offset;
      end
      begin_candidate <= start;

      if (begin_candidate) begin
        beats_left <= 5'(BLOCK1_PAIRS);
      end else if (beat_taken && beats_left != 5'd0) begin
        beats_left <= beats_left - 5'd1;
      end

      if (clear_pipeline) begin
        soft_valid    <= 1'b0;
        product_valid <= 1'b0;
        cost_valid    <= 1'b0;
      end else if (advance) begin
        soft_valid    <= rd_valid && reading && !rd_start;
        product_valid <= soft_valid;
        cost_valid    <= product_valid;
      end

      exchange <= acs_step;

      restore_path <= early_flush;

      if (block_begin) begin
        flush_after_header <= 1'b0;
      end else if (early_flush) begin
        flush_after_header <= 1'b1;
      end

      if (block_begin || phase_next == PHASE_IDLE) begin
        release_pending <= 1'b0;
      end else if (exchange && decoding) begin
        release_pending <= pair_count > 11'(HALF_DEPTH);
      end else if (release_valid) begin
        release_pending <= 1'b0;
      end

      // last stored symbol needed by block 2, for the truncation check
      if (length_arrives) begin
        if (coding_s2) begin
          end_symbol <= {8'd0, candidate_word, 3'b000} + 15'd382 + 15'({length, 4'b0000});
        end else begin
          end_symbol <= {8'd0, candidate_word, 3'b000} + 15'd640 + 15'({length, 6'b000000});
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_start  <= 1'b0;
      rd_word   <= '0;
      rd_count  <= '0;
      rd_cancel <= 1'b0;
      done      <= 1'b0;
      outcome   <= OUTCOME_PASS;
    end else begin
      rd_start  <= block_begin;
      rd_cancel <= !block_begin && reading && !reading_next && phase_next != phase;
      done      <= finish;

      if (begin_candidate) begin
        rd_word  <= {8'd0, candidate_word};
        rd_count <= 13'(BLOCK1_WORDS);
      end else if (begin_block2) begin
        rd_word  <= {8'd0, candidate_word} + 12'd37;
        rd_count <= coding_indicator[0] ? 13'(BLOCK2_WORDS2) : 13'(BLOCK2_WORDS8);
      end

      if (begin_candidate) begin
        outcome <= OUTCOME_PASS;
      end else if (finish) begin
        outcome <= finish_outcome;
      end
    end
  end

endmodule
