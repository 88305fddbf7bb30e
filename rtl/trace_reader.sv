// ==========================================================================
// trace_reader.sv
// Trace read streams, bank read issue and beat flow control
// ==========================================================================

module trace_reader (
  input  logic        clk,
  input  logic        rst_n,

  // stream requests
  input  logic        rd_start,
  input  logic [11:0] rd_word,
  input  logic [12:0] rd_count,
  input  logic        rd_cancel,
  input  logic        rd_ready,
  output logic        rd_valid,

  // written part of the burst
  input  logic [11:0] written_words,
  input  logic        burst_closed,

  // bank reads of this cycle
  output logic [5:0]  read_low,
  output logic [5:0]  read_high,
  output logic [8:0]  low_row,
  output logic [8:0]  high_row,

  // beat and output stages
  output logic [5:0]  beat_low_select,
  output logic [5:0]  beat_high_select,
  output logic        beat_load,
  output logic        output_load,
  output logic        busy
);

  // Beats issued and not yet passed. Five cover the path from the issue to
  // the consumer, so a ready consumer gets one beat every cycle.
  localparam logic [2:0] BEAT_CREDITS = 3'd5;

  logic [13:0]     next_word;
  logic [2:0]      next_bank;
  logic [8:0]      next_row;
  logic [12:0]     remaining;
  logic [2:0]      high_bank;
  logic            stream_active;
  logic            pair;
  logic            low_written;
  logic            high_written;
  logic            words_ready;
  logic            flush;
  logic            pass;
  logic            room;
  logic            issue;
  logic [2:0]      outstanding;

  logic            command_valid;
  logic [5:0]      command_low;
  logic [5:0]      command_high;
  logic            memory_valid;
  logic [5:0]      memory_low;
  logic [5:0]      memory_high;
  logic [2:0][5:0] landed_low;
  logic [2:0][5:0] landed_high;
  logic [2:0][5:0] landed_low_next;
  logic [2:0][5:0] landed_high_next;
  logic [1:0]      landed_count;
  logic [1:0]      landed_fill;
  logic            beat_valid;

  // --------------------------------------------------------------------------
  // Stream position
  // --------------------------------------------------------------------------

  assign stream_active = (remaining != '0);
  assign pair          = (remaining[12:1] != '0);
  assign high_bank     = (next_bank == 3'd5) ? 3'd0 : next_bank + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= '0;
      next_bank <= '0;
      next_row  <= '0;
      remaining <= '0;
    end else if (rd_start) begin
      next_word <= 14'(rd_word);
      next_bank <= 3'(rd_word % 12'd6);
      next_row  <= 9'(rd_word / 12'd6);
      remaining <= rd_count;
    end else if (rd_cancel) begin
      remaining <= '0;
    end else if (issue) begin
      next_word <= next_word + 14'd2;
      next_bank <= (next_bank >= 3'd4) ? next_bank - 3'd4 : next_bank + 3'd2;
      next_row  <= next_row + 9'(next_bank >= 3'd4);
      remaining <= pair ? remaining - 13'd2 : 13'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  // Words at and above the written count wait while the burst is open and
  // read as zero once it has closed, when the count is the rounded-up K / 8.
  assign low_written  = (next_word < 14'(written_words));
  assign high_written = pair & (next_word + 14'd1 < 14'(written_words));
  assign words_ready  = burst_closed | (low_written & (high_written | ~pair));

  // No read goes out in the cycle of a restart, so reads in consecutive
  // cycles always belong to one stream and never use the same bank.
  assign flush = rd_start | rd_cancel;
  assign pass  = rd_valid & rd_ready;
  assign room  = (outstanding != BEAT_CREDITS) | pass;
  assign issue = stream_active & words_ready & room & ~flush;

  assign read_low  = (issue & low_written) ? (6'd1 << next_bank) : 6'd0;
  assign read_high = (issue & high_written) ? (6'd1 << high_bank) : 6'd0;
  assign low_row   = next_row;
  assign high_row  = next_row + 9'(next_bank == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (flush) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 3'(issue) - 3'(pass);
    end
  end

  assign busy = stream_active | (outstanding != '0);

  // --------------------------------------------------------------------------
  // Beats in the banks
  // --------------------------------------------------------------------------

  // bank command, then macro access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_low   <= '0;
      command_high  <= '0;
      memory_valid  <= 1'b0;
      memory_low    <= '0;
      memory_high   <= '0;
    end else begin
      command_valid <= issue;
      command_low   <= read_low;
      command_high  <= read_high;
      memory_valid  <= command_valid & ~flush;
      memory_low    <= command_low;
      memory_high   <= command_high;
    end
  end

  // A landed beat is held by the bank output registers themselves. The
  // credit limit keeps at most three beats there, and three consecutive
  // beats use all six banks once, so no bank is read again before its beat
  // has moved on to the mux stage.
  assign landed_fill = landed_count - 2'(beat_load);

  always_comb begin
    landed_low_next  = beat_load ? (landed_low >> 6) : landed_low;
    landed_high_next = beat_load ? (landed_high >> 6) : landed_high;
    for (int i = 0; i < 3; i++) begin
      if (memory_valid && landed_fill == 2'(i)) begin
        landed_low_next[i]  = memory_low;
        landed_high_next[i] = memory_high;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landed_count <= '0;
      landed_low   <= '0;
      landed_high  <= '0;
    end else if (flush) begin
      landed_count <= '0;
    end else begin
      landed_count <= landed_fill + 2'(memory_valid);
      landed_low   <= landed_low_next;
      landed_high  <= landed_high_next;
    end
  end

  assign beat_low_select  = landed_low[0];
  assign beat_high_select = landed_high[0];

  // --------------------------------------------------------------------------
  // Mux and output stages
  // --------------------------------------------------------------------------

  assign output_load = beat_valid & (~rd_valid | rd_ready);
  assign beat_load   = (landed_count != '0) & (~beat_valid | output_load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      rd_valid   <= 1'b0;
    end else if (flush) begin
      beat_valid <= 1'b0;
      rd_valid   <= 1'b0;
    end else begin
      beat_valid <= beat_load | (beat_valid & ~output_load);
      rd_valid   <= output_load | (rd_valid & ~rd_ready);
    end
  end

endmodule
