// ==========================================================================
// ring_node_tb.sv
// Unit bench of the ring node and the configuration copy
// ==========================================================================

`timescale 1ns/1ps

module ring_node_tb;

  import analyzer_pkg::*;

  // ------------------------------------------------------------------------
  // Clocks and reset network, as in the top level
  // ------------------------------------------------------------------------

  // Ring edges fall on x.707 ns and core edges on multiples of 5 ps, so the
  // two never meet in one time step.
  localparam real RING_PERIOD = 40.0;

  logic ring_clk   = 1'b0;
  logic core_clk   = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  initial begin
    #2.707;
    forever #20.0 ring_clk = ~ring_clk;
  end

  always #4.255 core_clk = ~core_clk;

  logic ring_rst_sync_n;
  logic core_rst_sync_n;
  logic ring_core_rst_n;
  logic core_ring_rst_n;

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .test_mode (1'b0),
    .rst_n     (ring_rst_sync_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_sync_n)
  );

  reset_sync u_core_reset_to_ring (
    .clk       (ring_clk),
    .arst_n    (core_rst_sync_n),
    .test_mode (1'b0),
    .rst_n     (ring_core_rst_n)
  );

  reset_sync u_ring_reset_to_core (
    .clk       (core_clk),
    .arst_n    (ring_rst_sync_n),
    .test_mode (1'b0),
    .rst_n     (core_ring_rst_n)
  );

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------

  logic               in_valid = 1'b0;
  logic [7:0]         in_data  = '0;
  logic               out_valid;
  logic [7:0]         out_data;
  logic               cfg_request;
  logic               cfg_acknowledge;
  port_config_t [1:0] cfg_hold;
  port_config_t [1:0] cfg;
  logic [1:0]         port_idle = 2'b11;
  logic [1:0][15:0]   records_gray;
  logic [1:0][15:0]   overruns_gray;

  ring_node u_ring (
    .clk             (ring_clk),
    .rst_n           (ring_rst_sync_n),
    .core_rst_n      (ring_core_rst_n),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .cfg_request     (cfg_request),
    .cfg_acknowledge (cfg_acknowledge),
    .cfg_hold        (cfg_hold),
    .records_gray    (records_gray),
    .overruns_gray   (overruns_gray)
  );

  config_copy u_config (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .ring_rst_n      (core_ring_rst_n),
    .port_idle       (port_idle),
    .cfg_hold        (cfg_hold),
    .cfg_request     (cfg_request),
    .cfg_acknowledge (cfg_acknowledge),
    .cfg             (cfg)
  );

  // ------------------------------------------------------------------------
  // Errors and counts
  // ------------------------------------------------------------------------

  int errors = 0;
  int bytes_checked = 0;
  int reads_checked = 0;
  int counter_reads = 0;
  int writes_applied = 0;
  int transfers_measured = 0;
  real worst_transfer = 0.0;
  real worst_core_reset_renewal = 0.0;
  real worst_ring_reset_renewal = 0.0;
  int busy_writes = 0;
  int reset_checks = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // ------------------------------------------------------------------------
  // Core side: counts and idle flags
  // ------------------------------------------------------------------------

  logic [15:0] records [2];
  logic [15:0] overruns [2];
  logic [15:0] records_before [2];
  logic [15:0] overruns_before [2];
  realtime     records_changed [2];
  realtime     overruns_changed [2];
  int          idle_left [2];
  int          count_rate = 300;

  function automatic logic [15:0] to_gray(logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  // changes at the falling core edge, away from every sampling edge
  always @(negedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      for (int port = 0; port < 2; port++) begin
        records[port]  = 0;
        overruns[port] = 0;
      end
    end else begin
      for (int port = 0; port < 2; port++) begin
        if ($urandom_range(count_rate, 0) == 0) begin
          if ($urandom_range(1, 0) == 0) begin
            records_before[port]  = records[port];
            records_changed[port] = $realtime;
            records[port]         = records[port] + 16'd1;
          end else begin
            overruns_before[port]  = overruns[port];
            overruns_changed[port] = $realtime;
            overruns[port]         = overruns[port] + 16'd1;
          end
        end
      end
    end
    for (int port = 0; port < 2; port++) begin
      records_gray[port]  <= to_gray(records[port]);
      overruns_gray[port] <= to_gray(overruns[port]);
    end
  end

  // long idle and busy stretches, as packets come and go
  int busy_rate = 3;

  always @(negedge core_clk) begin
    for (int port = 0; port < 2; port++) begin
      if (idle_left[port] > 0) begin
        idle_left[port]--;
      end else begin
        port_idle[port] <= ~port_idle[port];
        if (port_idle[port]) begin
          idle_left[port] = $urandom_range(600, 20);
        end else begin
          idle_left[port] = $urandom_range(600 * busy_rate, 20);
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Ring reference: frames, registers and forwarding
  // ------------------------------------------------------------------------

  port_config_t [1:0] registers;
  realtime      written_at [2];
  realtime      ring_reset_at;
  realtime      core_reset_at;
  logic         last_valid;
  int           last_index;
  logic         frame_to_node;
  logic         frame_write;
  logic [7:0]   frame_address;
  logic [31:0]  frame_value [3];
  logic [23:0]  frame_data;
  logic [31:0]  answer;
  int           answer_bytes;
  logic         delay_valid [3];
  logic [7:0]   delay_data [3];
  logic         delay_replaced [3];
  port_config_t history [2][4];

  function automatic logic [31:0] register_value(logic [7:0] address, int choice);
    port_config_t value;
    int port;
    port  = address[4];
    value = registers[port];
    if (address == 8'h20) begin
      return RING_ID;
    end
    if (address[7:5] != 3'd0) begin
      return '0;
    end
    case (address[3:0])
      4'h0: return {24'd0, value.channel, value.whiten, value.enable};
      4'h1: return value.access_address;
      4'h2: return {8'd0, value.crc_init};
      4'h3: return {22'd0, value.sync_threshold};
      4'h4: return {28'd0, value.freq_shift};
      4'h5: return {24'd0, value.demap_scale};
      4'h6: return {16'd0, value.idle_cycles};
      4'h8: return {16'd0, (choice == 0) ? records[port] : records_before[port]};
      4'h9: return {16'd0, (choice == 0) ? overruns[port] : overruns_before[port]};
      default: return '0;
    endcase
  endfunction

  task automatic register_write(logic [7:0] address, logic [31:0] data);
    int port;
    port_config_t value;
    port  = address[4];
    value = registers[port];
    if (address[7:5] != 3'd0) begin
      return;
    end
    case (address[3:0])
      4'h0: begin
        value.enable  = data[0];
        value.whiten  = data[1];
        value.channel = data[7:2];
      end
      4'h1: value.access_address = data;
      4'h2: value.crc_init       = data[23:0];
      4'h3: value.sync_threshold = data[9:0];
      4'h4: value.freq_shift     = data[3:0];
      4'h5: value.demap_scale    = data[7:0];
      4'h6: value.idle_cycles    = data[15:0];
      default: return;
    endcase
    registers[port] = value;
    written_at[port] = $realtime;
    remember(port);
    writes_applied++;
    if (!port_idle[port]) begin
      busy_writes++;
    end
  endtask

  // the last register values, any of which a copy in flight may carry
  task automatic remember(int port);
    for (int depth = 3; depth > 0; depth--) begin
      history[port][depth] = history[port][depth - 1];
    end
    history[port][0] = registers[port];
  endtask

  function automatic logic held_recently(int port, port_config_t value);
    for (int depth = 0; depth < 4; depth++) begin
      if (history[port][depth] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic ring_model_clear();
    for (int port = 0; port < 2; port++) begin
      registers[port] = CONFIG_RESET;
      remember(port);
    end
    last_valid = 1'b0;
    last_index = 0;
    for (int stage = 0; stage < 3; stage++) begin
      delay_valid[stage]    = 1'b0;
      delay_data[stage]     = '0;
      delay_replaced[stage] = 1'b0;
    end
  endtask

  // pin values before the edge; the design changes after it
  always @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      ring_model_clear();
    end else begin
      int         index;
      logic [7:0] forwarded;
      logic       replaced;
      forwarded = in_data;
      replaced  = 1'b0;
      if (in_valid) begin
        if (!last_valid) begin
          index = 0;
        end else if (last_index >= 6) begin
          index = 6;
        end else begin
          index = last_index + 1;
        end
        if (index == 0) begin
          frame_to_node = (in_data[6:0] == 7'h31);
          frame_write   = in_data[7];
        end
        if (index == 1) begin
          frame_address  = in_data;
          frame_value[0] = register_value(in_data, 0);
          frame_value[1] = frame_value[0];
          frame_value[2] = frame_value[0];
          // a count that moved in the last four ring cycles may read either way
          if ((in_data[3:0] == 4'h8 || in_data[3:0] == 4'h9) && in_data[7:5] == 3'd0) begin
            realtime changed;
            changed = (in_data[3:0] == 4'h8) ? records_changed[in_data[4]] : overruns_changed[in_data[4]];
            counter_reads++;
            if ($realtime - changed < 4 * RING_PERIOD) begin
              frame_value[1] = register_value(in_data, 1);
            end
          end
        end
        if (index >= 2 && index <= 5) begin
          replaced = frame_to_node & ~frame_write;
        end
        // the design takes its copy one edge after byte 1, where only a count can move
        if (index == 2) begin
          frame_value[2] = register_value(frame_address, 0);
        end
        if (index >= 2 && index <= 4) begin
          frame_data = {in_data, frame_data[23:8]};
        end
        if (index == 5 && frame_to_node && frame_write) begin
          register_write(frame_address, {in_data, frame_data});
        end
        last_index = index;
      end
      last_valid = in_valid;
      delay_valid[2]    = delay_valid[1];
      delay_data[2]     = delay_data[1];
      delay_replaced[2] = delay_replaced[1];
      delay_valid[1]    = delay_valid[0];
      delay_data[1]     = delay_data[0];
      delay_replaced[1] = delay_replaced[0];
      delay_valid[0]    = in_valid;
      delay_data[0]     = forwarded;
      delay_replaced[0] = replaced;
    end
  end

  // the replaced bytes are gathered and judged as one value
  int   answer_index;
  logic [31:0] answer_value [3];

  always @(negedge ring_clk) begin
    if ((^{out_valid, cfg_request, cfg_acknowledge, cfg, cfg_hold}) === 1'bx || (out_valid && (^out_data) === 1'bx)) begin
      fail("a control output is unknown");
    end
    if (!ring_rst_sync_n) begin
      answer_index = 0;
      if (out_valid) begin
        fail("ring output active in reset");
      end
    end else begin
      if (out_valid != delay_valid[2]) begin
        fail($sformatf("out_valid %0b, expected %0b", out_valid, delay_valid[2]));
      end else if (out_valid) begin
        bytes_checked++;
        if (delay_replaced[2]) begin
          if (answer_index == 0) begin
            answer_value[0] = frame_value[0];
            answer_value[1] = frame_value[1];
            answer_value[2] = frame_value[2];
            answer = '0;
          end
          answer[answer_index * 8 +: 8] = out_data;
          answer_index++;
          if (answer_index == 4) begin
            reads_checked++;
            if (answer != answer_value[0] && answer != answer_value[1] && answer != answer_value[2]) begin
              fail($sformatf("read of %02h gave %08h, expected %08h", frame_address, answer, answer_value[0]));
            end
            answer_index = 0;
          end
        end else begin
          answer_index = 0;
          if (out_data != delay_data[2]) begin
            fail($sformatf("forwarded %02h, expected %02h", out_data, delay_data[2]));
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Configuration copy checks
  // ------------------------------------------------------------------------

  // cfg_hold is held data: it settles at an edge before its acknowledge
  port_config_t [1:0] hold_before;
  logic               acknowledge_before;

  always @(posedge ring_clk) begin
    #0.5;
    if (ring_rst_sync_n && ring_core_rst_n && cfg_acknowledge != acknowledge_before && cfg_hold != hold_before) begin
      fail("cfg_hold changed with its acknowledge");
    end
    hold_before        = cfg_hold;
    acknowledge_before = cfg_acknowledge;
  end

  localparam real SETTLE = 12 * RING_PERIOD;

  port_config_t cfg_before [2];
  realtime      idle_since [2];
  realtime      awaited_since [2];
  logic         awaiting [2];
  logic         renewed_after_core_reset [2];
  logic         renewed_after_ring_reset [2];

  always @(posedge core_clk) begin
    #0.5;
    for (int port = 0; port < 2; port++) begin
      logic settled;

      // a busy port keeps its copy, and a ring reset leaves it alone
      if (cfg[port] != cfg_before[port] && core_rst_sync_n) begin
        if (!port_idle[port]) begin
          fail($sformatf("port %0d: copy changed while busy", port));
        end
        if (!core_ring_rst_n) begin
          fail($sformatf("port %0d: copy changed in a ring reset", port));
        end
        if (!held_recently(port, cfg[port])) begin
          fail($sformatf("port %0d: copy took a value the registers did not hold", port));
        end
      end

      // after a core reset the copy is the reset value until a transfer
      if (!core_rst_sync_n && cfg[port] != CONFIG_RESET) begin
        fail($sformatf("port %0d: copy not at its reset value in a core reset", port));
      end

      // an idle port holds the registers 12 ring cycles after a write
      settled = port_idle[port]
                && $realtime - idle_since[port] >= SETTLE
                && $realtime - written_at[port] >= SETTLE
                && $realtime - ring_reset_at >= SETTLE
                && $realtime - core_reset_at >= SETTLE;
      if (settled && cfg[port] != registers[port]) begin
        fail($sformatf("port %0d: idle copy differs from the registers", port));
      end

      // transfer time of each write to an idle port
      if (!port_idle[port]) begin
        awaiting[port] = 1'b0;
        renewed_after_core_reset[port] = 1'b1;
        renewed_after_ring_reset[port] = 1'b1;
      end
      if (written_at[port] > core_reset_at) begin
        renewed_after_core_reset[port] = 1'b1;
      end
      if (written_at[port] > ring_reset_at) begin
        renewed_after_ring_reset[port] = 1'b1;
      end
      if (awaiting[port] && cfg[port] == registers[port]) begin
        real cycles;
        cycles = ($realtime - awaited_since[port]) / RING_PERIOD;
        transfers_measured++;
        if (cycles > worst_transfer) begin
          worst_transfer = cycles;
        end
        awaiting[port] = 1'b0;
      end

      // renewal after each reset, from the rise of its reset port
      if (renewed_after_core_reset[port] == 1'b0 && cfg[port] == registers[port] && core_rst_n) begin
        real cycles;
        cycles = ($realtime - core_reset_at) / RING_PERIOD;
        if (cycles > worst_core_reset_renewal) begin
          worst_core_reset_renewal = cycles;
        end
        renewed_after_core_reset[port] = 1'b1;
      end
      if (renewed_after_ring_reset[port] == 1'b0 && cfg[port] == registers[port] && ring_rst_n) begin
        real cycles;
        cycles = ($realtime - ring_reset_at) / RING_PERIOD;
        if (cycles > worst_ring_reset_renewal) begin
          worst_ring_reset_renewal = cycles;
        end
        renewed_after_ring_reset[port] = 1'b1;
      end

      cfg_before[port] = cfg[port];
    end
  end

  // idle time and the start of each awaited transfer
  always @(posedge core_clk) begin
    for (int port = 0; port < 2; port++) begin
      if (!port_idle[port]) begin
        idle_since[port] = $realtime + 1.0e9;
      end else if (idle_since[port] > $realtime) begin
        idle_since[port] = $realtime;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Ring driver
  // ------------------------------------------------------------------------

  task automatic send_byte(logic [7:0] value);
    @(negedge ring_clk);
    in_valid = 1'b1;
    in_data  = value;
  endtask

  task automatic send_gap(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      in_valid = 1'b0;
      in_data  = 8'($urandom_range(255, 0));
    end
  endtask

  function automatic logic [7:0] random_address();
    case ($urandom_range(5, 0))
      0: return 8'h20;
      1: return 8'($urandom_range(255, 0));
      2: return {4'd0, 4'($urandom_range(9, 0))};
      3: return {4'd1, 4'($urandom_range(9, 0))};
      default: return {3'd0, 1'($urandom_range(1, 0)), 4'($urandom_range(6, 0))};
    endcase
  endfunction

  task automatic send_frame(logic write, logic [6:0] node, logic [7:0] address, logic [31:0] data, int length);
    logic [7:0] frame [6];
    frame[0] = {write, node};
    frame[1] = address;
    frame[2] = data[7:0];
    frame[3] = data[15:8];
    frame[4] = data[23:16];
    frame[5] = data[31:24];
    for (int index = 0; index < length; index++) begin
      if (index < 6) begin
        send_byte(frame[index]);
      end else if (index < 8) begin
        send_byte(8'h31);
      end else begin
        send_byte(8'($urandom_range(255, 0)));
      end
    end
  endtask

  // a write to an idle port starts a transfer measurement
  task automatic send_write(logic [7:0] address, logic [31:0] data);
    int port;
    port = address[4];
    send_frame(1'b1, 7'h31, address, data, 6);
    @(posedge ring_clk);
    if (port_idle[port] && address[7:5] == 3'd0 && address[3:0] <= 4'h6) begin
      awaiting[port]      = 1'b1;
      awaited_since[port] = $realtime;
    end
  endtask

  task automatic random_frames(int count);
    repeat (count) begin
      case ($urandom_range(10, 0))
        0, 1, 2: send_write(random_address(), $urandom());
        3, 4, 5: send_frame(1'b0, 7'h31, random_address(), $urandom(), 6);
        6: send_frame(1'($urandom_range(1, 0)), 7'($urandom_range(127, 50)), random_address(), $urandom(), 6);
        7: begin
          // a second frame without a gap is no frame
          send_frame(1'($urandom_range(1, 0)), 7'h31, random_address(), $urandom(), 6);
          send_frame(1'($urandom_range(1, 0)), 7'h31, random_address(), $urandom(), 6);
        end
        8: send_frame(1'($urandom_range(1, 0)), 7'h31, random_address(), $urandom(), $urandom_range(5, 1));
        9: send_frame(1'($urandom_range(1, 0)), 7'h31, random_address(), $urandom(), $urandom_range(12, 7));
        default: send_frame(1'b0, 7'h31, {3'd0, 1'($urandom_range(1, 0)), 4'($urandom_range(9, 8))}, 0, 6);
      endcase
      send_gap($urandom_range(3, 1));
    end
  endtask

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  task automatic ring_reset(real low_ns);
    #($urandom_range(390, 1) * 0.1 + 0.011);
    ring_rst_n = 1'b0;
    ring_reset_at = 1.0e12;
    #(low_ns);
    ring_rst_n = 1'b1;
    ring_reset_at = $realtime;
    for (int port = 0; port < 2; port++) begin
      renewed_after_ring_reset[port] = !port_idle[port];
      awaiting[port] = 1'b0;
    end
    reset_checks++;
  endtask

  task automatic core_reset(real low_ns);
    #($urandom_range(390, 1) * 0.1 + 0.011);
    core_rst_n = 1'b0;
    core_reset_at = 1.0e12;
    #(low_ns);
    core_rst_n = 1'b1;
    core_reset_at = $realtime;
    for (int port = 0; port < 2; port++) begin
      renewed_after_core_reset[port] = !port_idle[port];
      awaiting[port] = 1'b0;
    end
    reset_checks++;
  endtask

  // bytes at the first two ring edges after the reset port rises are
  // dropped, and the third is forwarded
  task automatic ring_reset_first_bytes();
    int forwarded;
    logic [7:0] first;
    send_gap(2);
    @(negedge ring_clk);
    #1.011;
    ring_rst_n = 1'b0;
    ring_reset_at = 1.0e12;
    #160.0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_reset_at = $realtime;
    for (int port = 0; port < 2; port++) begin
      renewed_after_ring_reset[port] = !port_idle[port];
      awaiting[port] = 1'b0;
    end
    in_valid  = 1'b1;
    in_data   = 8'h01;
    forwarded = 0;
    first     = '0;
    for (int edge_index = 2; edge_index <= 12; edge_index++) begin
      @(negedge ring_clk);
      if (out_valid && forwarded == 0) begin
        first = out_data;
      end
      forwarded += out_valid;
      in_valid = (edge_index <= 3);
      in_data  = 8'(edge_index);
    end
    if (forwarded != 1 || first != 8'h03) begin
      fail($sformatf("after a ring reset %0d bytes were forwarded, the first %02h", forwarded, first));
    end
    reset_checks++;
    send_gap(2);
  endtask

  // counts read zero from the moment the core enters reset: the reset
  // falls just before the edge that takes byte 1
  task automatic core_reset_count_read(logic [7:0] address);
    send_byte(8'h31);
    send_byte(address);
    #1.011;
    core_rst_n = 1'b0;
    core_reset_at = 1.0e12;
    for (int index = 2; index < 6; index++) begin
      send_byte(8'h00);
    end
    send_gap(2);
    core_rst_n = 1'b1;
    core_reset_at = $realtime;
    for (int port = 0; port < 2; port++) begin
      renewed_after_core_reset[port] = !port_idle[port];
      awaiting[port] = 1'b0;
    end
    reset_checks++;
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    ring_model_clear();
    for (int port = 0; port < 2; port++) begin
      records[port]         = 0;
      overruns[port]        = 0;
      records_before[port]  = 0;
      overruns_before[port] = 0;
      records_changed[port]  = 0.0;
      overruns_changed[port] = 0.0;
      idle_left[port]       = 200;
      written_at[port]      = 0.0;
      idle_since[port]      = 0.0;
      history[port][0]      = CONFIG_RESET;
      awaiting[port]        = 1'b0;
      cfg_before[port]      = CONFIG_RESET;
      renewed_after_core_reset[port] = 1'b1;
      renewed_after_ring_reset[port] = 1'b1;
    end
    ring_reset_at = 0.0;
    core_reset_at = 0.0;

    #300.011;
    core_rst_n = 1'b1;
    core_reset_at = $realtime;
    #50.0;
    ring_rst_n = 1'b1;
    ring_reset_at = $realtime;
    send_gap(10);

    // ordinary traffic on mostly idle ports, then on mostly busy ones
    random_frames(1500);
    busy_rate = 10;
    random_frames(1500);
    busy_rate = 3;

    // each reset alone in mid-traffic, then both together
    for (int round = 0; round < 60; round++) begin
      fork
        random_frames(20);
        begin
          #($urandom_range(2000, 10) * 1.0);
          case (round % 3)
            0: ring_reset(160.0 + $urandom_range(3, 0) * 97.0);
            1: core_reset(160.0 + $urandom_range(3, 0) * 97.0);
            default: begin
              fork
                ring_reset(160.0);
                core_reset(160.0);
              join
            end
          endcase
        end
      join
      random_frames(30);
    end

    // count reads in a core reset
    for (int round = 0; round < 8; round++) begin
      random_frames(100);
      core_reset_count_read({3'd0, 1'(round / 2), 3'b100, 1'(round)});
    end

    // a frame in the first cycles after a ring reset
    for (int round = 0; round < 5; round++) begin
      ring_reset_first_bytes();
      random_frames(30);
    end

    send_gap(40);
    for (int port = 0; port < 2; port++) begin
      if (!renewed_after_core_reset[port] || !renewed_after_ring_reset[port]) begin
        fail($sformatf("port %0d: copy not renewed after the last reset", port));
      end
    end

    $display("bytes %0d, reads %0d (counter reads %0d), writes %0d (%0d to busy ports), reset checks %0d",
             bytes_checked, reads_checked, counter_reads, writes_applied, busy_writes, reset_checks);
    $display("FIGURE config_transfer_ring_cycles %0.2f over %0d writes to idle ports, from the edge of byte 5",
             worst_transfer, transfers_measured);
    $display("FIGURE core_reset_renewal_ring_cycles %0.2f, ring_reset_renewal_ring_cycles %0.2f, from the rise of the reset port",
             worst_core_reset_renewal, worst_ring_reset_renewal);
    if (reads_checked < 500 || counter_reads < 100 || writes_applied < 500 || busy_writes < 50 || transfers_measured < 200) begin
      fail("a case was not reached");
    end
    if (worst_transfer > 12.0 || worst_core_reset_renewal > 12.0) begin
      fail("a transfer took more than 12 ring cycles");
    end
    if (errors == 0) begin
      $display("UNIT PASS ring_node");
    end else begin
      $display("UNIT FAIL ring_node: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("UNIT FAIL ring_node: watchdog");
    $finish;
  end

endmodule
