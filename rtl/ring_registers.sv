// ==========================================================================
// ring_registers.sv
// Configuration, counter and identifier registers of the ring
// ==========================================================================

module ring_registers
  import analyzer_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               write_enable,
  input  logic [7:0]         write_address,
  input  logic [31:0]        write_data,
  input  logic [7:0]         read_address,
  input  logic [1:0][15:0]   records,
  input  logic [1:0][15:0]   overruns,
  output logic [31:0]        read_data,
  output port_config_t [1:0] registers
);

  // register offsets within a port
  localparam logic [3:0] OFFSET_CTRL           = 4'h0;
  localparam logic [3:0] OFFSET_ACCESS_ADDRESS = 4'h1;
  localparam logic [3:0] OFFSET_CRC_INIT       = 4'h2;
  localparam logic [3:0] OFFSET_SYNC_THRESHOLD = 4'h3;
  localparam logic [3:0] OFFSET_FREQ_SHIFT     = 4'h4;
  localparam logic [3:0] OFFSET_DEMAP_SCALE    = 4'h5;
  localparam logic [3:0] OFFSET_IDLE_CYCLES    = 4'h6;
  localparam logic [3:0] OFFSET_RECORDS        = 4'h8;
  localparam logic [3:0] OFFSET_OVERRUNS       = 4'h9;
  localparam logic [7:0] ADDRESS_ID            = 8'h20;

  // ------------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------------

  for (genvar port = 0; port < 2; port++) begin : port_registers
    port_config_t value;
    logic         selected;

    assign selected = write_enable & (write_address[7:4] == port);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= CONFIG_RESET;
      end else if (selected) begin
        case (write_address[3:0])
          OFFSET_CTRL: begin
            value.enable  <= write_data[0];
            value.whiten  <= write_data[1];
            value.channel <= write_data[7:2];
          end
          OFFSET_ACCESS_ADDRESS: value.access_address <= write_data;
          OFFSET_CRC_INIT:       value.crc_init       <= write_data[23:0];
          OFFSET_SYNC_THRESHOLD: value.sync_threshold <= write_data[9:0];
          OFFSET_FREQ_SHIFT:     value.freq_shift     <= write_data[3:0];
          OFFSET_DEMAP_SCALE:    value.demap_scale    <= write_data[7:0];
          OFFSET_IDLE_CYCLES:    value.idle_cycles    <= write_data[15:0];
          default: ;
        endcase
      end
    end

    assign registers[port] = value;
  end

  // ------------------------------------------------------------------------
  // Read select
  // ------------------------------------------------------------------------

  port_config_t read_port;
  logic [15:0]  read_records;
  logic [15:0]  read_overruns;

  assign read_port     = registers[read_address[4]];
  assign read_records  = records[read_address[4]];
  assign read_overruns = overruns[read_address[4]];

  // unlisted addresses read zero
  always_comb begin
    read_data = '0;
    if (read_address == ADDRESS_ID) begin
      read_data = RING_ID;
    end else if (read_address[7:5] == 3'd0) begin
      case (read_address[3:0])
        OFFSET_CTRL:           read_data = {24'd0, read_port.channel, read_port.whiten, read_port.enable};
        OFFSET_ACCESS_ADDRESS: read_data = read_port.access_address;
        OFFSET_CRC_INIT:       read_data = {8'd0, read_port.crc_init};
        OFFSET_SYNC_THRESHOLD: read_data = {22'd0, read_port.sync_threshold};
        OFFSET_FREQ_SHIFT:     read_data = {28'd0, read_port.freq_shift};
        OFFSET_DEMAP_SCALE:    read_data = {24'd0, read_port.demap_scale};
        OFFSET_IDLE_CYCLES:    read_data = {16'd0, read_port.idle_cycles};
        OFFSET_RECORDS:        read_data = {16'd0, read_records};
        OFFSET_OVERRUNS:       read_data = {16'd0, read_overruns};
        default:               read_data = '0;
      endcase
    end
  end

endmodule
