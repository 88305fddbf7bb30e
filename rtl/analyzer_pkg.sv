// ==========================================================================
// analyzer_pkg.sv
// Shared types and constants of the analyzer
// ==========================================================================

package analyzer_pkg;

  // per-port configuration, as held in the core domain
  typedef struct packed {
    logic        enable;
    logic        whiten;
    logic [5:0]  channel;
    logic [31:0] access_address;
    logic [23:0] crc_init;
    logic [9:0]  sync_threshold;
    logic [3:0]  freq_shift;
    logic [7:0]  demap_scale;
    logic [15:0] idle_cycles;
  } port_config_t;

  localparam int CONFIG_BITS = $bits(port_config_t);

  // field order as in port_config_t
  localparam port_config_t CONFIG_RESET = {
    1'b0,
    1'b1,
    6'd37,
    32'h8E89BED6,
    24'h555555,
    10'd540,
    4'd8,
    8'd16,
    16'd4096
  };

  // candidate outcome codes
  localparam logic [2:0] OUTCOME_PASS      = 3'd0;
  localparam logic [2:0] OUTCOME_ADDRESS   = 3'd1;
  localparam logic [2:0] OUTCOME_CODING    = 3'd2;
  localparam logic [2:0] OUTCOME_TRUNCATED = 3'd3;
  localparam logic [2:0] OUTCOME_CRC       = 3'd4;
  localparam logic [2:0] OUTCOME_SHORT     = 3'd5;

  // burst close codes
  localparam logic [1:0] CLOSE_LAST = 2'd0;
  localparam logic [1:0] CLOSE_FULL = 2'd1;
  localparam logic [1:0] CLOSE_IDLE = 2'd2;

  localparam int TRACE_WORDS   = 3072;
  localparam int TRACE_SYMBOLS = 24576;
  localparam logic [6:0] RING_NODE = 7'h31;
  localparam logic [31:0] RING_ID = 32'hC0DE0001;

endpackage
