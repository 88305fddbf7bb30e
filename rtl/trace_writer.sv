// ==========================================================================
// trace_writer.sv
// Trace symbol packing, write buffer and burst state
// ==========================================================================

module trace_writer (
  input  logic        clk,
  input  logic        rst_n,

  // capture
  input  logic        cap_open,
  input  logic        cap_sym_valid,
  input  logic [7:0]  cap_sym,
  input  logic        cap_close,
  input  logic [1:0]  cap_close_code,

  // bank write
  output logic        write_request,
  input  logic        write_granted,
  output logic [2:0]  write_bank,
  output logic [8:0]  write_row,
  output logic [63:0] write_data,

  // burst state
  output logic [11:0] written_words,
  output logic        trace_full,
  output logic        burst_closed,
  output logic [1:0]  close_code,
  output logic [14:0] stored_symbols
);

  localparam logic [14:0] LAST_SYMBOL = 15'd24575;

  logic            burst_open;
  logic            closing;
  logic [2:0]      lane;
  logic            symbol_take;
  logic            close_take;
  logic            word_complete;
  logic            partial_word;
  logic            push;
  logic [6:0][7:0] pack;
  logic [6:0][7:0] pack_next;
  logic            buffer_valid;
  logic            buffer_valid_next;
  logic            write_committed;

  // --------------------------------------------------------------------------
  // Symbol packing
  // --------------------------------------------------------------------------

  assign lane          = stored_symbols[2:0];
  assign symbol_take   = cap_sym_valid & burst_open & ~trace_full;
  assign close_take    = cap_close & burst_open;
  assign word_complete = symbol_take & (lane == 3'd7);
  assign partial_word  = close_take & ~word_complete & (symbol_take | (lane != 3'd0));
  assign push          = ~cap_open & (word_complete | partial_word);

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      pack_next[j] = (symbol_take && lane == 3'(j)) ? cap_sym : pack[j];
    end
  end

  // lanes above the last symbol stay zero, so a partial word needs no masking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack <= '0;
    end else if (cap_open || push) begin
      pack <= '0;
    end else if (symbol_take) begin
      pack <= pack_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_symbols <= '0;
      trace_full     <= 1'b0;
    end else if (cap_open) begin
      stored_symbols <= '0;
      trace_full     <= 1'b0;
    end else if (symbol_take) begin
      stored_symbols <= stored_symbols + 15'd1;
      trace_full     <= (stored_symbols == LAST_SYMBOL);
    end
  end

  // --------------------------------------------------------------------------
  // Write buffer
  // --------------------------------------------------------------------------

  // A granted word is in the bank command registers for one cycle and is
  // written at the next edge. No new request goes out in that cycle, because
  // the bank pointer moves on only at the write.
  assign write_request     = ~cap_open & ~write_committed & (buffer_valid | push);
  assign buffer_valid_next = push | (buffer_valid & ~write_committed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid    <= 1'b0;
      write_committed <= 1'b0;
    end else if (cap_open) begin
      buffer_valid    <= 1'b0;
      write_committed <= 1'b0;
    end else begin
      buffer_valid    <= buffer_valid_next;
      write_committed <= write_granted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else if (push) begin
      write_data <= {(word_complete ? cap_sym : 8'h00), pack_next};
    end
  end

  // --------------------------------------------------------------------------
  // Written count and bank pointer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_words <= '0;
      write_bank    <= '0;
      write_row     <= '0;
    end else if (cap_open) begin
      written_words <= '0;
      write_bank    <= '0;
      write_row     <= '0;
    end else if (write_committed) begin
      written_words <= written_words + 12'd1;
      write_bank    <= (write_bank == 3'd5) ? 3'd0 : write_bank + 3'd1;
      write_row     <= write_row + 9'(write_bank == 3'd5);
    end
  end

  // --------------------------------------------------------------------------
  // Burst state
  // --------------------------------------------------------------------------

  assign closing = ~burst_open & ~burst_closed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_open   <= 1'b0;
      burst_closed <= 1'b1;
      close_code   <= '0;
    end else if (cap_open) begin
      burst_open   <= 1'b1;
      burst_closed <= 1'b0;
    end else begin
      if (close_take) begin
        burst_open <= 1'b0;
        close_code <= cap_close_code;
      end
      if ((close_take || closing) && !buffer_valid_next) begin
        burst_closed <= 1'b1;
      end
    end
  end

endmodule
