// ==========================================================================
// trace_bank_control.sv
// Trace bank command registers, reads ahead of writes
// ==========================================================================

module trace_bank_control (
  input  logic            clk,
  input  logic            rst_n,

  // reader
  input  logic [5:0]      read_low,
  input  logic [5:0]      read_high,
  input  logic [8:0]      low_row,
  input  logic [8:0]      high_row,

  // writer
  input  logic            write_request,
  input  logic [2:0]      write_bank,
  input  logic [8:0]      write_row,
  output logic            write_granted,

  // bank commands
  output logic [5:0]      bank_select,
  output logic [5:0]      bank_write,
  output logic [5:0][8:0] bank_address
);

  logic [5:0] read;
  logic [5:0] write;

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // Two issues in consecutive cycles always belong to one stream, whose
  // beats move on by two banks, so a refused write is granted next cycle.
  assign read          = read_low | read_high;
  assign write         = write_request ? (6'd1 << write_bank) & ~read : 6'd0;
  assign write_granted = (write != '0);

  // --------------------------------------------------------------------------
  // Command registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_select  <= '0;
      bank_write   <= '0;
      bank_address <= '0;
    end else begin
      bank_select <= read | write;
      bank_write  <= write;
      for (int b = 0; b < 6; b++) begin
        if (write[b]) begin
          bank_address[b] <= write_row;
        end else if (read_high[b]) begin
          bank_address[b] <= high_row;
        end else begin
          bank_address[b] <= low_row;
        end
      end
    end
  end

endmodule
