// ==========================================================================
// trace_store_formal.sv
// Formal properties of the trace store bank access
// ==========================================================================

module trace_store_formal (
  input logic        clk,
  input logic        rst_n,
  input logic        cap_open,
  input logic        cap_sym_valid,
  input logic [7:0]  cap_sym,
  input logic        cap_close,
  input logic [1:0]  cap_close_code,
  input logic        rd_start,
  input logic [11:0] rd_word,
  input logic [12:0] rd_count,
  input logic        rd_cancel,
  input logic        rd_ready
);

  logic         trace_full;
  logic         burst_closed;
  logic [1:0]   close_code;
  logic [14:0]  stored_symbols;
  logic         rd_valid;
  logic [127:0] rd_data;

  trace_store u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cap_open       (cap_open),
    .cap_sym_valid  (cap_sym_valid),
    .cap_sym        (cap_sym),
    .cap_close      (cap_close),
    .cap_close_code (cap_close_code),
    .trace_full     (trace_full),
    .burst_closed   (burst_closed),
    .close_code     (close_code),
    .stored_symbols (stored_symbols),
    .rd_start       (rd_start),
    .rd_word        (rd_word),
    .rd_count       (rd_count),
    .rd_cancel      (rd_cancel),
    .rd_ready       (rd_ready),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data)
  );

  // ------------------------------------------------------------------------
  // Design signals
  // ------------------------------------------------------------------------

  logic            push;
  logic            buffer_valid;
  logic            write_committed;
  logic            waiting;
  logic [2:0]      lane;
  logic [11:0]     written_words;
  logic [2:0]      write_bank;
  logic [8:0]      write_row;
  logic [5:0]      bank_select;
  logic [5:0]      bank_write;
  logic [5:0][8:0] bank_address;
  logic [13:0]     next_word;
  logic [2:0]      next_bank;
  logic [8:0]      next_row;
  logic [2:0]      outstanding;
  logic [1:0]      landed_count;
  logic [2:0][5:0] landed_low;
  logic [2:0][5:0] landed_high;
  logic [2:0][5:0] landed_banks;
  logic            reader_quiet;

  assign push            = u_dut.u_writer.push;
  assign buffer_valid    = u_dut.u_writer.buffer_valid;
  assign write_committed = u_dut.u_writer.write_committed;
  assign lane            = u_dut.u_writer.lane;
  assign written_words   = u_dut.u_writer.written_words;
  assign write_bank      = u_dut.u_writer.write_bank;
  assign write_row       = u_dut.u_writer.write_row;
  assign bank_select     = u_dut.bank_select;
  assign bank_write      = u_dut.bank_write;
  assign bank_address    = u_dut.bank_address;
  assign next_word       = u_dut.u_reader.next_word;
  assign next_bank       = u_dut.u_reader.next_bank;
  assign next_row        = u_dut.u_reader.next_row;
  assign outstanding     = u_dut.u_reader.outstanding;
  assign landed_count    = u_dut.u_reader.landed_count;
  assign landed_low      = u_dut.u_reader.landed_low;
  assign landed_high     = u_dut.u_reader.landed_high;
  assign waiting         = buffer_valid & ~write_committed;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      landed_banks[i] = landed_low[i] | landed_high[i];
    end
  end

  // bank pair of the beat issued offset beats before the next one
  function automatic logic [5:0] slot_banks(logic [2:0] bank, int offset);
    int first;
    first = (32'(bank) + 12 - 2 * offset) % 6;
    return 6'((1 << first) | (1 << ((first + 1) % 6)));
  endfunction

  logic [5:0] command_banks;
  logic [5:0] memory_banks;
  logic       command_valid;
  logic       memory_valid;

  assign command_banks = u_dut.u_reader.command_low | u_dut.u_reader.command_high;
  assign memory_banks  = u_dut.u_reader.memory_low | u_dut.u_reader.memory_high;
  assign command_valid = u_dut.u_reader.command_valid;
  assign memory_valid  = u_dut.u_reader.memory_valid;

  assign reader_quiet = ~rd_start
                      & ~rd_cancel
                      & ~u_dut.u_reader.issue
                      & ~u_dut.u_reader.command_valid
                      & ~u_dut.u_reader.memory_valid
                      & (landed_count == '0)
                      & ~u_dut.u_reader.beat_valid
                      & ~rd_valid;

  // ------------------------------------------------------------------------
  // Environment
  // ------------------------------------------------------------------------

  logic       initial_cycle = 1'b1;
  logic [3:0] since_strobe;
  logic [3:0] since_push;
  logic       waited;

  always @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  // cycles since the last symbol strobe and since the last packed word
  always @(posedge clk) begin
    if (!rst_n || cap_open) begin
      since_strobe <= 4'd15;
      since_push   <= 4'd15;
      waited       <= 1'b0;
    end else begin
      since_strobe <= cap_sym_valid ? 4'd0 : since_strobe + 4'(since_strobe != 4'd15);
      since_push   <= push ? 4'd0 : since_push + 4'(since_push != 4'd15);
      waited       <= waiting;
    end
  end

  always @(*) begin
    if (initial_cycle) begin
      assume (!rst_n);
    end else begin
      assume (rst_n);
    end

    // symbols of a burst come at most once every seven cycles
    assume (!cap_sym_valid || since_strobe >= 4'd6);

    // a burst opens only on an idle port, whose reader has no stream
    assume (!cap_open || (!u_dut.reader_busy && !rd_start && !rd_cancel));
    assume (!cap_open || (!cap_sym_valid && !cap_close));
  end

  // ------------------------------------------------------------------------
  // Properties
  // ------------------------------------------------------------------------

  always @(*) begin
    if (!initial_cycle && rst_n) begin

      // a packed word is granted in its own cycle or the next, so the bank
      // writes it at most two edges after packing
      assert (!(waiting && waited));

      // the single write buffer is free whenever a word is packed
      assert (!(push && waiting));

      // bank reads touch only written words, bank writes go in word order
      for (int b = 0; b < 6; b++) begin
        if (bank_select[b] && !bank_write[b]) begin
          assert (6 * 32'(bank_address[b]) + b < 32'(written_words));
        end
        if (bank_write[b]) begin
          assert (6 * 32'(bank_address[b]) + b == 32'(written_words));
        end
      end

      // every issued read reaches its bank, ahead of any write
      assert ((command_banks & ~(bank_select & ~bank_write)) == '0);

      // landed beats never share a bank, so none is read over before it moves on
      assert (landed_count <= 2'd3);
      assert (!(u_dut.u_reader.memory_valid && landed_count == 2'd3 && !u_dut.u_reader.beat_load));
      if (landed_count >= 2'd2) begin
        assert ((landed_banks[0] & landed_banks[1]) == '0);
      end
      if (landed_count == 2'd3) begin
        assert ((landed_banks[0] & landed_banks[2]) == '0);
        assert ((landed_banks[1] & landed_banks[2]) == '0);
      end

      // beats in flight are consecutive beats of one stream
      if (command_valid) begin
        assert ((command_banks & ~slot_banks(next_bank, 1)) == '0);
      end
      if (memory_valid) begin
        assert ((memory_banks & ~slot_banks(next_bank, 1 + int'(command_valid))) == '0);
      end
      for (int i = 0; i < 3; i++) begin
        if (i < int'(landed_count)) begin
          assert ((landed_banks[i] & ~slot_banks(next_bank, int'(landed_count) - i + int'(memory_valid) + int'(command_valid))) == '0);
        end
      end

      // beats in flight are exactly the credits in use
      assert (outstanding <= 3'd5);
      assert (32'(outstanding) == 32'(u_dut.u_reader.command_valid)
                                + 32'(u_dut.u_reader.memory_valid)
                                + 32'(landed_count)
                                + 32'(u_dut.u_reader.beat_valid)
                                + 32'(rd_valid));

      // nothing in the reader moves while its clock is stopped
      assert (u_dut.reader_enable || reader_quiet);

      // position registers agree with the word counts
      assert (next_bank < 3'd6);
      assert (32'(next_bank) == 32'(next_word) % 6);
      assert (next_row == 9'(32'(next_word) / 6));
      assert (write_bank < 3'd6);
      assert (32'(write_bank) == 32'(written_words) % 6);
      assert (write_row == 9'(32'(written_words) / 6));
      if (u_dut.u_reader.remaining != '0) begin
        assert (32'(next_word) + 32'(u_dut.u_reader.remaining) <= 32'd12286);
      end else begin
        assert (32'(next_word) <= 32'd12287);
      end
      if (u_dut.u_writer.burst_open) begin
        assert (32'(written_words) + 32'(buffer_valid) == 32'(stored_symbols) / 8);
      end else begin
        assert (32'(written_words) + 32'(buffer_valid) == (32'(stored_symbols) + 7) / 8);
      end
      assert (stored_symbols <= 15'd24576);
      assert (trace_full == (stored_symbols == 15'd24576));

      // packing history that keeps the buffer free
      assert (!write_committed || buffer_valid);
      assert (!waiting || since_push <= 4'd1 || push);
      assert (since_push >= since_strobe || push || !u_dut.u_writer.burst_open);
      assert (lane == 3'd0 || since_push >= 4'd6 || !u_dut.u_writer.burst_open);
    end
  end

endmodule

// --------------------------------------------------------------------------
// Stand-ins for the proof
// --------------------------------------------------------------------------

// No control decision depends on read data, so the macro reads zero here.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  assign A_DOUT = '0;
endmodule

// The reader runs on the free clock here. The gate property above shows
// that a stopped reader clock would change nothing.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  assign GCLK = CLK;
endmodule
