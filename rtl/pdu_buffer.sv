// ==========================================================================
// pdu_buffer.sv
// PDU word reads and byte delivery for the re-encoder
// ==========================================================================

module pdu_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  length,

  // reads answered in order by the sequencer
  output logic        pdu_read,
  output logic [6:0]  pdu_index,
  input  logic        pdu_valid,
  input  logic [31:0] pdu_data,

  // bytes in the order sent
  input  logic        take,
  output logic        byte_valid,
  output logic [7:0]  byte_data
);

  logic [6:0]  words;
  logic [6:0]  fetched;
  logic [1:0]  outstanding;
  logic [31:0] head_word;
  logic [31:0] next_word;
  logic        head_valid;
  logic        next_valid;
  logic [1:0]  byte_index;

  // ------------------------------------------------------------------------
  // Reads
  // ------------------------------------------------------------------------

  // Reads in flight and words held never exceed two, so every answer has
  // room however late it comes.
  logic [1:0] held;
  logic       issue;

  assign held  = {1'b0, head_valid} + {1'b0, next_valid};
  assign issue = !start && (fetched != words) && ({1'b0, held} + {1'b0, outstanding} < 3'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words       <= '0;
      fetched     <= '0;
      outstanding <= '0;
      pdu_read    <= 1'b0;
      pdu_index   <= '0;
    end else if (start) begin
      words       <= 7'(({1'b0, length} + 9'd5) >> 2);
      fetched     <= '0;
      outstanding <= '0;
      pdu_read    <= 1'b0;
    end else begin
      pdu_read    <= issue;
      outstanding <= outstanding + {1'b0, issue} - {1'b0, pdu_valid};
      if (issue) begin
        pdu_index <= fetched;
        fetched   <= fetched + 7'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Two-word queue
  // ------------------------------------------------------------------------

  logic pop;

  assign pop = take && (byte_index == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_word  <= '0;
      next_word  <= '0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      byte_index <= 2'd0;
    end else if (start) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      byte_index <= 2'd0;
    end else begin
      if (take) begin
        byte_index <= byte_index + 2'd1;
      end
      case ({pop, pdu_valid})
        2'b10: begin
          head_word  <= next_word;
          head_valid <= next_valid;
          next_valid <= 1'b0;
        end
        2'b01: begin
          if (head_valid) begin
            next_word  <= pdu_data;
            next_valid <= 1'b1;
          end else begin
            head_word  <= pdu_data;
            head_valid <= 1'b1;
          end
        end
        2'b11: begin
          if (next_valid) begin
            head_word <= next_word;
            next_word <= pdu_data;
          end else begin
            head_word <= pdu_data;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign byte_valid = head_valid;
  assign byte_data  = head_word[8*byte_index +: 8];

endmodule
