// ==========================================================================
// trace_store.sv
// Trace store: six banks, writer, reader and bank mux
// ==========================================================================

module trace_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // capture
  input  logic         cap_open,
  input  logic         cap_sym_valid,
  input  logic [7:0]   cap_sym,
  input  logic         cap_close,
  input  logic [1:0]   cap_close_code,
  output logic         trace_full,

  // burst state
  output logic         burst_closed,
  output logic [1:0]   close_code,
  output logic [14:0]  stored_symbols,

  // read stream
  input  logic         rd_start,
  input  logic [11:0]  rd_word,
  input  logic [12:0]  rd_count,
  input  logic         rd_cancel,
  input  logic         rd_ready,
  output logic         rd_valid,
  output logic [127:0] rd_data
);

  logic             reader_clk;
  logic             reader_enable;
  logic             reader_busy;

  logic             write_request;
  logic             write_granted;
  logic [2:0]       write_bank;
  logic [8:0]       write_row;
  logic [63:0]      write_data;
  logic [11:0]      written_words;

  logic [5:0]       read_low;
  logic [5:0]       read_high;
  logic [8:0]       low_row;
  logic [8:0]       high_row;
  logic [5:0]       beat_low_select;
  logic [5:0]       beat_high_select;
  logic             beat_load;
  logic             output_load;

  logic [5:0]       bank_select;
  logic [5:0]       bank_write;
  logic [5:0][8:0]  bank_address;
  logic [5:0][63:0] bank_read_data;

  logic [127:0]     near_beat;
  logic [127:0]     far_beat;

  // --------------------------------------------------------------------------
  // Writer
  // --------------------------------------------------------------------------

  trace_writer u_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .cap_open       (cap_open),
    .cap_sym_valid  (cap_sym_valid),
    .cap_sym        (cap_sym),
    .cap_close      (cap_close),
    .cap_close_code (cap_close_code),
    .write_request  (write_request),
    .write_granted  (write_granted),
    .write_bank     (write_bank),
    .write_row      (write_row),
    .write_data     (write_data),
    .written_words  (written_words),
    .trace_full     (trace_full),
    .burst_closed   (burst_closed),
    .close_code     (close_code),
    .stored_symbols (stored_symbols)
  );

  // --------------------------------------------------------------------------
  // Reader
  // --------------------------------------------------------------------------

  assign reader_enable = rd_start | rd_cancel | reader_busy;

  clock_gate u_reader_gate (
    .clk         (clk),
    .enable      (reader_enable),
    .test_enable (scan_en),
    .gated_clk   (reader_clk)
  );

  trace_reader u_reader (
    .clk              (reader_clk),
    .rst_n            (rst_n),
    .rd_start         (rd_start),
    .rd_word          (rd_word),
    .rd_count         (rd_count),
    .rd_cancel        (rd_cancel),
    .rd_ready         (rd_ready),
    .rd_valid         (rd_valid),
    .written_words    (written_words),
    .burst_closed     (burst_closed),
    .read_low         (read_low),
    .read_high        (read_high),
    .low_row          (low_row),
    .high_row         (high_row),
    .beat_low_select  (beat_low_select),
    .beat_high_select (beat_high_select),
    .beat_load        (beat_load),
    .output_load      (output_load),
    .busy             (reader_busy)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  trace_bank_control u_bank_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_low      (read_low),
    .read_high     (read_high),
    .low_row       (low_row),
    .high_row      (high_row),
    .write_request (write_request),
    .write_bank    (write_bank),
    .write_row     (write_row),
    .write_granted (write_granted),
    .bank_select   (bank_select),
    .bank_write    (bank_write),
    .bank_address  (bank_address)
  );

  trace_bank u_bank0 (
    .clk        (clk),
    .select     (bank_select[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data),
    .read_data  (bank_read_data[0])
  );

  trace_bank u_bank1 (
    .clk        (clk),
    .select     (bank_select[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data),
    .read_data  (bank_read_data[1])
  );

  trace_bank u_bank2 (
    .clk        (clk),
    .select     (bank_select[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (write_data),
    .read_data  (bank_read_data[2])
  );

  trace_bank u_bank3 (
    .clk        (clk),
    .select     (bank_select[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (write_data),
    .read_data  (bank_read_data[3])
  );

  trace_bank u_bank4 (
    .clk        (clk),
    .select     (bank_select[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (write_data),
    .read_data  (bank_read_data[4])
  );

  trace_bank u_bank5 (
    .clk        (clk),
    .select     (bank_select[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (write_data),
    .read_data  (bank_read_data[5])
  );

  // --------------------------------------------------------------------------
  // Bank mux
  // --------------------------------------------------------------------------

  trace_bank_mux #(
    .BANKS (4)
  ) u_near_mux (
    .clk         (reader_clk),
    .rst_n       (rst_n),
    .read_data   (bank_read_data[3:0]),
    .low_select  (beat_low_select[3:0]),
    .high_select (beat_high_select[3:0]),
    .load        (beat_load),
    .beat        (near_beat)
  );

  // Banks 4 and 5 lie far from the consumer. Their own mux stage sends one
  // beat down the corridor, which then has a whole cycle to the output.
  trace_bank_mux #(
    .BANKS (2)
  ) u_far_mux (
    .clk         (reader_clk),
    .rst_n       (rst_n),
    .read_data   (bank_read_data[5:4]),
    .low_select  (beat_low_select[5:4]),
    .high_select (beat_high_select[5:4]),
    .load        (beat_load),
    .beat        (far_beat)
  );

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  always_ff @(posedge reader_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else if (output_load) begin
      rd_data <= near_beat | far_beat;
    end
  end

endmodule
