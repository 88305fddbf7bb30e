// ==========================================================================
// arithmetic_unit.sv
// Shared radix-4 divider for the measurement results
// ==========================================================================

module arithmetic_unit (
  input  logic                clk,
  input  logic                rst_n,

  // request strobes, one a packet
  input  logic [1:0]          request,
  input  logic [1:0][3:0]     freq_shift,
  input  logic [1:0][22:0]    sum_f,
  input  logic [1:0][22:0]    sum_d,
  input  logic [1:0][35:0]    sum_num,
  input  logic [1:0][40:0]    sum_den,
  input  logic [1:0][15:0]    symbols,
  input  logic [1:0][23:0]    power,

  // results, index 0 offset, 1 deviation, 2 drift
  output logic [1:0]          result_valid,
  output logic [1:0]          result_index,
  output logic [31:0]         result,
  output logic [1:0]          done
);

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    LOAD    = 3'd1,
    PREPARE = 3'd2,
    ITERATE = 3'd3,
    FINISH  = 3'd4
  } unit_state_t;

  // the drift slope comes first, so that N2 x P is ready for the offset
  typedef enum logic [1:0] {
    SLOPE     = 2'd0,
    DRIFT     = 2'd1,
    OFFSET    = 2'd2,
    DEVIATION = 2'd3
  } division_t;

  localparam logic [1:0] INDEX_OFFSET    = 2'd0;
  localparam logic [1:0] INDEX_DEVIATION = 2'd1;
  localparam logic [1:0] INDEX_DRIFT     = 2'd2;

  unit_state_t state;
  division_t   division;
  logic        port;
  logic [1:0]  pending;

  logic [3:0]  shift;
  logic [35:0] operand;
  logic [34:0] magnitude;
  logic        operand_negative;

  logic [63:0] quotient;
  logic [40:0] remainder;
  logic [40:0] divisor;
  logic [42:0] divisor_triple;
  logic        divisor_zero;
  logic        negative;
  logic [5:0]  iteration;
  logic [5:0]  iteration_last;

  logic        report_pending;
  logic [1:0]  report_index;

  logic [39:0] product;
  logic [4:0]  product_steps;

  assign shift = freq_shift[port];

  // ------------------------------------------------------------------------
  // Requests
  // ------------------------------------------------------------------------

  logic grant;
  logic grant_port;

  assign grant      = (state == IDLE) && (pending != 2'b00);
  assign grant_port = ~pending[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 2'b00;
    end else begin
      pending <= (pending & ~({grant & grant_port, grant & ~grant_port})) | request;
    end
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  logic       division_end;
  logic [1:0] division_index;

  assign division_end = (state == ITERATE) && (iteration == iteration_last);

  always_comb begin
    case (division)
      OFFSET:    division_index = INDEX_OFFSET;
      DEVIATION: division_index = INDEX_DEVIATION;
      default:   division_index = INDEX_DRIFT;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      division       <= SLOPE;
      port           <= 1'b0;
      report_pending <= 1'b0;
      report_index   <= INDEX_OFFSET;
    end else begin
      case (state)
        IDLE: begin
          if (grant) begin
            port     <= grant_port;
            division <= SLOPE;
            state    <= LOAD;
          end
        end
        LOAD: begin
          report_pending <= 1'b0;
          state          <= PREPARE;
        end
        PREPARE: begin
          state <= ITERATE;
        end
        ITERATE: begin
          if (division_end) begin
            report_pending <= (division != SLOPE);
            report_index   <= division_index;
            if (division == DEVIATION) begin
              state <= FINISH;
            end else begin
              division <= division_t'(division + 2'd1);
              state    <= LOAD;
            end
          end
        end
        default: begin
          report_pending <= 1'b0;
          state          <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // N2 x P
  // ------------------------------------------------------------------------

  // shift and add, one multiplier bit a cycle
  logic [24:0] product_sum;

  assign product_sum = {1'b0, product[39:16]} + (product[0] ? {1'b0, power[port]} : 25'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product       <= '0;
      product_steps <= '0;
    end else if (grant) begin
      product       <= {24'd0, symbols[grant_port]};
      product_steps <= 5'd16;
    end else if (product_steps != 5'd0) begin
      product       <= {product_sum, product[15:1]};
      product_steps <= product_steps - 5'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Operands
  // ------------------------------------------------------------------------

  logic [40:0] divisor_source;
  logic [22:0] port_f;
  logic [22:0] port_d;

  assign port_f = sum_f[port];
  assign port_d = sum_d[port];

  always_comb begin
    case (division)
      SLOPE:   divisor_source = sum_den[port];
      DRIFT:   divisor_source = {17'd0, power[port]};
      default: divisor_source = {1'b0, product};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
    end else if (state == LOAD) begin
      case (division)
        SLOPE:     operand <= sum_num[port];
        OFFSET:    operand <= {{13{port_f[22]}}, port_f};
        DEVIATION: operand <= {{13{port_d[22]}}, port_d};
        default:   operand <= operand;
      endcase
    end
  end

  assign operand_negative = operand[35];
  assign magnitude        = 35'(operand_negative ? -operand : operand);

  // ------------------------------------------------------------------------
  // Radix-4 division
  // ------------------------------------------------------------------------

  // The dividend is placed at the top of the quotient register, which
  // shifts it out two bits a cycle while the quotient digits enter below.
  // The factor 2^n of each dividend is given by the number of cycles, so
  // no shifter is needed. The drift step keeps the whole slope quotient and
  // feeds zeros once its 64 bits have been taken in.
  logic [1:0]  dividend_bits;
  logic [42:0] partial;
  logic [43:0] difference_single;
  logic [43:0] difference_double;
  logic [43:0] difference_triple;
  logic [1:0]  digit;
  logic [40:0] remainder_next;

  assign dividend_bits = (state == ITERATE && !iteration[5]) ? quotient[63:62] : 2'b00;
  assign partial       = {remainder, dividend_bits};

  assign difference_single = {1'b0, partial} - {3'b000, divisor};
  assign difference_double = {1'b0, partial} - {2'b00, divisor, 1'b0};
  assign difference_triple = {1'b0, partial} - {1'b0, divisor_triple};

  always_comb begin
    if (divisor_zero) begin
      digit          = 2'd0;
      remainder_next = '0;
    end else if (!difference_triple[43]) begin
      digit          = 2'd3;
      remainder_next = difference_triple[40:0];
    end else if (!difference_double[43]) begin
      digit          = 2'd2;
      remainder_next = difference_double[40:0];
    end else if (!difference_single[43]) begin
      digit          = 2'd1;
      remainder_next = difference_single[40:0];
    end else begin
      digit          = 2'd0;
      remainder_next = partial[40:0];
    end
  end

  // cycles: (dividend bits + power of two) / 2
  logic [5:0] iterations;

  always_comb begin
    case (division)
      SLOPE:   iterations = 6'd31;
      DRIFT:   iterations = 6'd37 + {3'd0, shift[3:1]};
      default: iterations = 6'd21 + {3'd0, shift[3:1]} + {5'd0, shift[0]};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient       <= '0;
      remainder      <= '0;
      divisor        <= '0;
      divisor_triple <= '0;
      divisor_zero   <= 1'b0;
      negative       <= 1'b0;
      iteration      <= '0;
      iteration_last <= '0;
    end else begin
      case (state)
        LOAD: begin
          divisor   <= divisor_source;
          remainder <= divisor_source;
        end
        PREPARE: begin
          // remainder holds the divisor, so the single difference is 3d
          divisor_triple <= difference_single[42:0];
          divisor_zero   <= (divisor == '0);
          remainder      <= '0;
          iteration      <= '0;
          iteration_last <= iterations - 6'd1;
          case (division)
            SLOPE: begin
              quotient <= {magnitude[34:0], 29'd0};
              negative <= operand_negative;
            end
            DRIFT: begin
              quotient <= shift[0] ? {quotient[62:0], 1'b0} : quotient;
            end
            default: begin
              quotient <= shift[0] ? {1'b0, magnitude[21:0], 41'd0} : {magnitude[21:0], 42'd0};
              negative <= operand_negative;
            end
          endcase
        end
        ITERATE: begin
          quotient  <= {quotient[61:0], digit};
          remainder <= remainder_next;
          iteration <= iteration + 6'd1;
        end
        default: begin
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Reported results
  // ------------------------------------------------------------------------

  // saturate the magnitude to 2^31 - 1, or to 2^31 when negative
  logic        quotient_over;
  logic [31:0] quotient_limited;

  assign quotient_over    = (quotient[63:31] != '0);
  assign quotient_limited = quotient_over ? {negative, {31{~negative}}} : quotient[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 2'b00;
      result_index <= INDEX_OFFSET;
      result       <= '0;
      done         <= 2'b00;
    end else begin
      result_valid <= 2'b00;
      done         <= 2'b00;
      if (report_pending && (state == LOAD || state == FINISH)) begin
        result_valid[port] <= 1'b1;
        result_index       <= report_index;
        result             <= negative ? -quotient_limited : quotient_limited;
      end
      if (state == FINISH) begin
        done[port] <= 1'b1;
      end
    end
  end

endmodule
