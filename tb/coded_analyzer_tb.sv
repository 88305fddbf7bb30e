// ==========================================================================
// coded_analyzer_tb.sv
// Self-checking top-level testbench of the analyzer
// ==========================================================================

`timescale 1ns/1ps

module coded_analyzer_tb;

  // ------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------

  localparam real HOST_PERIOD     = 10.0;
  localparam real RING_PERIOD     = 40.0;
  localparam real CORE_PHASE      = 3.003;
  localparam real HOST_PHASE      = 1.707;
  localparam real RING_PHASE      = 6.301;
  localparam real DRIVE_DELAY     = 1.0;
  localparam real RESET_MINIMUM   = 160.0;
  localparam real POWER_ON_RESET  = 200.0;
  localparam real POWER_ON_RUN    = 100.0;
  localparam real NEVER           = 1.0e12;

  // a hand-over reaches the host list, and a count the ring, within these
  localparam real HANDOVER_WINDOW = 8.0 * HOST_PERIOD;
  localparam real COUNT_WINDOW    = 4.0 * RING_PERIOD + 60.0;

  // Read data and forwarded bytes change two cycles after the edge that takes
  // the request or byte, so they are sampled at the third edge.
  localparam int  HOST_LATENCY     = 3;
  localparam int  RING_LATENCY     = 3;

  // status_done is seen at the third edge after the edge that changes the
  // hand-over toggle. The core sees a host reset at the third edge after it
  // begins, or the fourth when its synchronizer resolves late, and sends the
  // record again when that is within ten edges of the toggle.
  localparam int  DONE_EDGES       = 3;
  localparam int  RESEND_LEAD      = 6;

  localparam int  SYNC_LATENCY     = 11;
  localparam int  SYNC_LATE_LIMIT  = 24;
  localparam int  RECORD_WORDS     = 16;
  localparam int  PDU_BYTES        = 257;
  localparam int  MAX_RECORDS      = 4096;
  localparam int  MAX_ERRORS       = 10;
  localparam int  DRAIN_EDGES      = 2000;
  localparam int  OWN_FRAME_GAP    = 40;
  localparam int  IDLE_RELEASE_GAP = 997;

  localparam logic [6:0]  RING_NODE = 7'h31;
  localparam logic [31:0] RING_ID   = 32'hC0DE_0001;

  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_HOST = 1;
  localparam int DOMAIN_RING = 2;

  localparam int RECORD_WAITING = 0;
  localparam int RECORD_HANDED  = 1;
  localparam int RECORD_READ    = 2;
  localparam int RECORD_LOST    = 3;

  localparam int HOST_IDLE    = 0;
  localparam int HOST_READ    = 1;
  localparam int HOST_DRAIN   = 2;
  localparam int HOST_RELEASE = 3;

  localparam int READ_EXACT    = 0;
  localparam int READ_RECORDS  = 1;
  localparam int READ_OVERRUNS = 2;

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  real  core_period = 8.51;
  logic core_clk    = 1'b0;
  logic host_clk    = 1'b0;
  logic ring_clk    = 1'b0;

  // start phases in odd picoseconds, so that no two clocks ever share an edge
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.51;
    #(CORE_PHASE);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(HOST_PHASE);
    forever begin
      host_clk = 1'b1;
      #(HOST_PERIOD / 2.0);
      host_clk = 1'b0;
      #(HOST_PERIOD / 2.0);
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------

  logic        core_rst_n      = 1'b1;
  logic        host_rst_n      = 1'b1;
  logic        ring_rst_n      = 1'b1;
  logic [11:0] p0_sample_i     = '0;
  logic [11:0] p0_sample_q     = '0;
  logic        p0_sample_valid = 1'b0;
  logic        p0_sample_last  = 1'b0;
  logic [11:0] p1_sample_i     = '0;
  logic [11:0] p1_sample_q     = '0;
  logic        p1_sample_valid = 1'b0;
  logic        p1_sample_last  = 1'b0;
  logic        host_rd_en      = 1'b0;
  logic [8:0]  host_rd_addr    = '0;
  logic [1:0]  host_rd_release = '0;
  logic [31:0] host_rd_data;
  logic        host_rd_valid;
  logic [1:0]  host_rd_ready;
  logic [1:0]  host_rd_slot;
  logic        ring_in_valid   = 1'b0;
  logic [7:0]  ring_in_data    = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [1:0]  status_sync;
  logic [1:0]  status_busy;
  logic [1:0]  status_done;
  logic [1:0]  status_crc_ok;
  logic [9:0]  scan_out;

  coded_analyzer dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .host_clk        (host_clk),
    .host_rst_n      (host_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .p0_sample_i     (p0_sample_i),
    .p0_sample_q     (p0_sample_q),
    .p0_sample_valid (p0_sample_valid),
    .p0_sample_last  (p0_sample_last),
    .p1_sample_i     (p1_sample_i),
    .p1_sample_q     (p1_sample_q),
    .p1_sample_valid (p1_sample_valid),
    .p1_sample_last  (p1_sample_last),
    .host_rd_en      (host_rd_en),
    .host_rd_addr    (host_rd_addr),
    .host_rd_release (host_rd_release),
    .host_rd_data    (host_rd_data),
    .host_rd_valid   (host_rd_valid),
    .host_rd_ready   (host_rd_ready),
    .host_rd_slot    (host_rd_slot),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .status_sync     (status_sync),
    .status_busy     (status_busy),
    .status_done     (status_done),
    .status_crc_ok   (status_crc_ok),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (10'd0),
    .scan_out        (scan_out)
  );

  // ------------------------------------------------------------------------
  // Case contents
  // ------------------------------------------------------------------------

  typedef struct packed {
    int          edge_number;
    logic        port;
    logic [11:0] i;
    logic [11:0] q;
    logic        last;
  } sample_t;

  typedef struct packed {
    int          edge_number;
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
  } frame_t;

  typedef struct packed {
    int domain;
    int from_edge;
    int to_edge;
  } reset_t;

  typedef struct packed {
    logic        active;
    logic        probe;
    logic        dont_care;
    int          taken_edge;
    int          record;
    int          word;
    logic [31:0] expected;
    logic [31:0] mask;
  } request_t;

  typedef struct packed {
    logic        active;
    int          edge_number;
    logic        answer;
    logic [7:0]  data;
    int          read;
    int          lane;
  } ring_expect_t;

  string       test_name     = "workload";
  string       case_folder   = "build/cases";
  bit          verbose       = 1'b0;

  // stimulus
  sample_t     samples [$];
  frame_t      frames [$];
  reset_t      resets [$];
  int          hold_from [2][$];
  int          hold_to   [2][$];
  int          twin_from [$];
  int          twin_to   [$];
  int          end_edge      = -1;

  // expected results; a port's items are record indices, or -K for K lost records
  int          sync_edges [2][$];
  int          port_items [2][$];
  int          lost_expected [2] = '{0, 0};
  int          record_total      = 0;
  int          record_port    [MAX_RECORDS];
  int          record_edge    [MAX_RECORDS];
  int          record_ordinal [MAX_RECORDS];
  logic [31:0] record_word    [MAX_RECORDS][RECORD_WORDS];
  int          record_bytes   [MAX_RECORDS];
  logic [7:0]  record_pdu     [MAX_RECORDS][PDU_BYTES];

  // ------------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------------

  // verdict and figures
  int          errors             = 0;
  bit          finished           = 1'b0;
  int          max_sync_latency   = -1;
  int          max_overhead       = 0;
  int          overhead_records   = 0;
  int          overhead_waited    = 0;
  int          syncs_seen         = 0;
  int          records_handed     = 0;
  int          records_read       = 0;
  int          host_requests      = 0;
  int          host_probes        = 0;
  int          idle_releases      = 0;
  int          ring_bytes         = 0;
  int          ring_probes        = 0;
  int          ring_reads_checked = 0;
  int          own_frames         = 0;
  int          frames_cut         = 0;
  int          sample_probes      = 0;
  int          slot_checks        = 0;
  int          twin_edges         = 0;

  // core domain
  int          cycle             = -1000000;
  bit          counting          = 1'b0;
  real         core_edge_time    = 0.0;
  real         core_reset_time   = -NEVER;
  real         host_reset_time   = -NEVER;
  real         ring_reset_time   = -NEVER;
  real         host_release_time = 0.0;
  real         ring_release_time = 0.0;
  int          core_release_edge = -1000000;
  int          sample_position   = 0;
  int          drain_edges       = 0;
  bit          expected_busy  [2] = '{1'b0, 1'b0};
  bit          busy_seen      [2] = '{1'b0, 1'b0};
  int          done_position  [2] = '{0, 0};
  real         last_done_time [2] = '{-NEVER, -NEVER};

  // counts that the ring registers follow
  real         count_time  [2][$];
  int          count_value [2][$];

  // records as the host sees them
  int          record_state    [MAX_RECORDS];
  real         record_handover [MAX_RECORDS];
  int          handover_edge   [MAX_RECORDS];
  real         record_due      [MAX_RECORDS];
  real         record_release  [MAX_RECORDS];
  int          record_slot     [MAX_RECORDS];
  int          host_list  [2][$];
  int          epoch_list [2][$];
  int          lost_count        [2] = '{0, 0};
  int          records_counted   [2] = '{0, 0};
  real         port_full_until   [2] = '{-NEVER, -NEVER};
  real         slot_change_time  [2] = '{-2.0 * NEVER, -2.0 * NEVER};
  real         previous_handover [2] = '{-NEVER, -NEVER};

  // host domain
  request_t    requests [8];
  request_t    empty_request;
  int          host_edge                     = 0;
  int          host_edges_after_host_release = 1000;
  int          host_edges_after_core_release = 1000;
  int          host_state                    = HOST_IDLE;
  int          host_port                     = 0;
  int          host_slot                     = 0;
  int          host_record                   = 0;
  int          host_word                     = 0;
  int          host_words                    = 0;
  int          host_last_taken               = 0;
  int          next_port                     = 0;
  bit          gather_all                    = 1'b1;
  int          batch_port   [4];
  int          batch_record [4];
  int          batch_slot   [4];
  int          batch_count                   = 0;
  int          batch_position                = 0;
  int          releases_left   [2]           = '{0, 0};
  bit          release_sampled [2]           = '{1'b0, 1'b0};
  int          batches                       = 0;
  int          back_to_back_releases         = 0;
  int          paired_releases               = 0;
  int          idle_release_wait             = 0;
  bit          next_enable                   = 1'b0;
  logic [8:0]  next_address                  = '0;
  logic [1:0]  next_release                  = '0;

  // ring domain
  logic [31:0]  register_copy [2][8];
  ring_expect_t ring_expect [8];
  ring_expect_t empty_expect;
  int           read_kind    [4];
  logic [7:0]   read_address [4];
  logic [31:0]  read_value   [4];
  logic [31:0]  read_answer  [4];
  real          read_time    [4];
  int           read_count               = 0;
  logic [7:0]   frame_bytes [6];
  int           frame_length             = 0;
  int           frame_sent               = 0;
  bit           frame_own                = 1'b0;
  int           frame_position           = 0;
  bit           taken_to_node            = 1'b0;
  bit           taken_write              = 1'b0;
  logic [7:0]   taken_register           = '0;
  logic [31:0]  taken_data               = '0;
  int           taken_read               = 0;
  int           ring_edge                = 0;
  int           ring_edges_after_release = 1000;
  int           ring_dont_care_until     = 0;
  bit           ring_started             = 1'b0;
  int           own_wait                 = 0;
  int           own_number               = 0;
  bit           driven_valid             = 1'b0;
  logic [7:0]   driven_data              = '0;
  bit           driven_probe             = 1'b0;
  int           driven_index             = 0;
  bit           next_ring_valid          = 1'b0;
  logic [7:0]   next_ring_data           = '0;

  initial begin
    for (int index = 0; index < MAX_RECORDS; index++) begin
      record_state[index]    = RECORD_WAITING;
      record_handover[index] = 0.0;
      handover_edge[index]   = 0;
      record_due[index]      = 0.0;
      record_release[index]  = NEVER;
      record_slot[index]     = -1;
    end
    empty_request = '0;
    empty_expect  = '0;
    foreach (requests[slot]) requests[slot] = '0;
    foreach (ring_expect[slot]) ring_expect[slot] = '0;
    for (int read = 0; read < 4; read++) begin
      read_kind[read]    = READ_EXACT;
      read_address[read] = '0;
      read_value[read]   = '0;
      read_answer[read]  = '0;
      read_time[read]    = 0.0;
    end
    for (int index = 0; index < 6; index++) frame_bytes[index] = '0;
    registers_to_reset();
  end

  // ------------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------------

  task automatic report_error(input string message);
    errors = errors + 1;
    $display("ERROR at %0.3f ns, core edge %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("summary: %0d syncs, %0d records handed over, %0d read, %0d lost, %0d host reads, %0d host probes, %0d idle releases, %0d slot choices checked",
             syncs_seen, records_handed, records_read, lost_count[0] + lost_count[1], host_requests, host_probes, idle_releases, slot_checks);
    $display("summary: %0d reads of several records before their releases, %0d releases right after one of the same port, %0d releases of both ports at one edge",
             batches, back_to_back_releases, paired_releases);
    $display("summary: %0d ring bytes forwarded, %0d register reads checked, %0d own frames, %0d frames cut by reset, %0d ring probes, %0d sample probes",
             ring_bytes, ring_reads_checked, own_frames, frames_cut, ring_probes, sample_probes);
    if (twin_edges > 0) begin
      $display("summary: %0d core edges with the same samples on both ports, whose outputs were compared", twin_edges);
    end
    if (overhead_waited > 0) begin
      $display("summary: %0d records waited for a free slot and stay out of the analysis figure", overhead_waited);
    end
    if (max_sync_latency >= 0) $display("FIGURE sync_latency_cycles %0d", max_sync_latency);
    if (overhead_records > 0) $display("FIGURE analysis_overhead_cycles %0d", max_overhead);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endtask

  // ------------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------------

  task automatic case_error(input string path, input string message);
    $display("ERROR in case file %s: %s", path, message);
    errors = errors + 1;
  endtask

  task automatic load_stimulus(input string path);
    int          file;
    int          code;
    string       kind;
    string       text;
    string       domain;
    int          edge_number;
    int          port;
    int          value_i;
    int          value_q;
    int          last;
    int          to_edge;
    logic [31:0] address;
    logic [31:0] data;
    sample_t     sample;
    frame_t      frame;
    reset_t      reset;

    file = $fopen(path, "r");
    if (file == 0) begin
      case_error(path, "cannot be opened");
      return;
    end

    forever begin
      code = $fscanf(file, "%s", kind);
      if (code != 1) break;

      if (kind.substr(0, 0) == "#") begin
        code = $fgets(text, file);
      end else if (kind == "s") begin
        code = $fscanf(file, "%d %d %d %d %d", edge_number, port, value_i, value_q, last);
        if (code != 5 || port < 0 || port > 1) case_error(path, $sformatf("bad sample line at edge %0d", edge_number));
        sample.edge_number = edge_number;
        sample.port        = port[0];
        sample.i           = value_i[11:0];
        sample.q           = value_q[11:0];
        sample.last        = last[0];
        samples.push_back(sample);
      end else if (kind == "w") begin
        code = $fscanf(file, "%d %h %h", edge_number, address, data);
        if (code != 3) case_error(path, $sformatf("bad write line at edge %0d", edge_number));
        frame.edge_number = edge_number;
        frame.write       = 1'b1;
        frame.address     = address[7:0];
        frame.data        = data;
        frames.push_back(frame);
      end else if (kind == "r") begin
        code = $fscanf(file, "%d %h", edge_number, address);
        if (code != 2) case_error(path, $sformatf("bad read line at edge %0d", edge_number));
        frame.edge_number = edge_number;
        frame.write       = 1'b0;
        frame.address     = address[7:0];
        frame.data        = '0;
        frames.push_back(frame);
      end else if (kind == "reset") begin
        code = $fscanf(file, "%s %d %d", domain, edge_number, to_edge);
        reset.from_edge = edge_number;
        reset.to_edge   = to_edge;
        if (domain == "core") reset.domain = DOMAIN_CORE;
        else if (domain == "host") reset.domain = DOMAIN_HOST;
        else if (domain == "ring") reset.domain = DOMAIN_RING;
        else case_error(path, {"unknown reset domain ", domain});
        if (code != 3 || to_edge <= edge_number) case_error(path, "bad reset line");
        if ((to_edge - edge_number) * core_period < RESET_MINIMUM) begin
          case_error(path, $sformatf("%s reset from edge %0d to %0d is shorter than %0.0f ns", domain, edge_number, to_edge, RESET_MINIMUM));
        end
        resets.push_back(reset);
      end else if (kind == "hold") begin
        code = $fscanf(file, "%d %d %d", port, edge_number, to_edge);
        if (code != 3 || port < 0 || port > 1 || to_edge <= edge_number) begin
          case_error(path, "bad hold line");
        end else begin
          hold_from[port].push_back(edge_number);
          hold_to[port].push_back(to_edge);
        end
      end else if (kind == "twin") begin
        code = $fscanf(file, "%d %d", edge_number, to_edge);
        if (code != 2 || to_edge <= edge_number) begin
          case_error(path, "bad twin line");
        end else begin
          twin_from.push_back(edge_number);
          twin_to.push_back(to_edge);
        end
      end else if (kind == "end") begin
        code = $fscanf(file, "%d", end_edge);
      end else begin
        case_error(path, {"unknown line ", kind});
        code = $fgets(text, file);
      end
    end
    $fclose(file);

    // order of cycles
    for (int index = 1; index < samples.size(); index++) begin
      if (samples[index].edge_number < samples[index - 1].edge_number) begin
        case_error(path, $sformatf("sample at edge %0d out of order", samples[index].edge_number));
        break;
      end
      if (samples[index].edge_number == samples[index - 1].edge_number && samples[index].port == samples[index - 1].port) begin
        case_error(path, $sformatf("two samples of one port at edge %0d", samples[index].edge_number));
        break;
      end
    end
    for (int index = 1; index < frames.size(); index++) begin
      if (frames[index].edge_number < frames[index - 1].edge_number) begin
        case_error(path, "ring lines out of order");
        break;
      end
    end
    if (end_edge < 0) case_error(path, "has no end line");
  endtask

  task automatic load_expected(input string path);
    int          file;
    int          code;
    string       kind;
    string       text;
    int          port;
    int          edge_number;
    int          count;
    int          ordinal [2];
    logic [31:0] value;

    ordinal = '{0, 0};
    file = $fopen(path, "r");
    if (file == 0) begin
      case_error(path, "cannot be opened");
      return;
    end

    forever begin
      code = $fscanf(file, "%s", kind);
      if (code != 1) break;

      if (kind.substr(0, 0) == "#") begin
        code = $fgets(text, file);
      end else if (kind == "sync") begin
        code = $fscanf(file, "%d %d", port, edge_number);
        if (code != 2 || port < 0 || port > 1) case_error(path, "bad sync line");
        else sync_edges[port].push_back(edge_number);
      end else if (kind == "record") begin
        code = $fscanf(file, "%d %d", port, edge_number);
        if (code != 2 || port < 0 || port > 1 || record_total >= MAX_RECORDS) begin
          case_error(path, "bad record line");
          break;
        end
        record_port[record_total]    = port;
        record_edge[record_total]    = edge_number;
        record_ordinal[record_total] = ordinal[port];
        ordinal[port] = ordinal[port] + 1;
        for (int word = 0; word < RECORD_WORDS; word++) begin
          code = $fscanf(file, "%h", value);
          record_word[record_total][word] = value;
        end
        code = $fscanf(file, "%d", count);
        if (code != 1 || count < 0 || count > PDU_BYTES) begin
          case_error(path, $sformatf("bad PDU byte count in the record at edge %0d", edge_number));
          break;
        end
        record_bytes[record_total] = count;
        for (int index = 0; index < count; index++) begin
          code = $fscanf(file, "%h", value);
          record_pdu[record_total][index] = value[7:0];
        end
        port_items[port].push_back(record_total);
        record_total = record_total + 1;
      end else if (kind == "lost") begin
        code = $fscanf(file, "%d %d", port, count);
        if (code != 2 || port < 0 || port > 1 || count < 0) begin
          case_error(path, "bad lost line");
        end else if (count > 0) begin
          port_items[port].push_back(-count);
          lost_expected[port] = lost_expected[port] + count;
        end
      end else begin
        case_error(path, {"unknown line ", kind});
        code = $fgets(text, file);
      end
    end
    $fclose(file);
  endtask

  // ------------------------------------------------------------------------
  // Start-up and watchdog
  // ------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    verbose = $test$plusargs("verbose");
    load_stimulus({case_folder, "/", test_name, ".stim"});
    load_expected({case_folder, "/", test_name, ".expect"});
    $display("run %s: %0d samples, %0d ring frames, %0d resets, %0d syncs and %0d records expected, end at edge %0d",
             test_name, samples.size(), frames.size(), resets.size(),
             sync_edges[0].size() + sync_edges[1].size(), record_total, end_edge);
    if (errors > 0) finish_run();

    // Every synchronized reset must fall once, because a flop on a clock that
    // is gated off sees no clock edge and takes its reset only from that fall.
    #(POWER_ON_RUN);
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // ring and host leave reset ahead of the core, so that both take traffic from edge 0
    #(POWER_ON_RESET);
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
    ring_edges_after_release = 0;
    ring_started = 1'b1;
    @(posedge host_clk);
    #(DRIVE_DELAY);
    host_rst_n = 1'b1;
    host_release_time = $realtime;
    host_edges_after_host_release = 0;
    #(POWER_ON_RESET);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    host_edges_after_core_release = 0;
    cycle = -10;
    core_release_edge = -10;
    counting = 1'b1;
  end

  initial begin
    real limit;

    if (!$value$plusargs("timeout_ns=%f", limit)) limit = 0.0;
    #(DRIVE_DELAY);
    if (limit <= 0.0) limit = POWER_ON_RUN + 3.0 * POWER_ON_RESET + (end_edge + DRAIN_EDGES + 100) * core_period;
    #(limit);
    report_error($sformatf("watchdog: the run did not end within %0.0f ns", limit));
    finish_run();
  end

  // ------------------------------------------------------------------------
  // Core domain
  // ------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (counting && !finished) begin
      cycle = cycle + 1;
      core_edge_time = $realtime;
      for (int port = 0; port < 2; port++) begin
        check_sync(port);
        check_done(port);
        check_busy(port);
      end
      check_twin_status();
      if (cycle >= end_edge) end_of_case();
    end
    #(DRIVE_DELAY);
    if (counting && !finished) begin
      apply_resets();
      drive_samples(cycle + 1);
    end
  end

  function automatic real time_of_edge(input int edge_number);
    return core_edge_time + (edge_number - cycle) * core_period;
  endfunction

  // the host takes no record of a port inside any of its holds
  function automatic bit held(input int port);
    foreach (hold_from[port][index]) begin
      if (cycle >= hold_from[port][index] && cycle < hold_to[port][index]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // both ports get the same samples and host actions inside a twin window
  function automatic bit twinned();
    foreach (twin_from[index]) begin
      if (cycle >= twin_from[index] && cycle < twin_to[index]) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic apply_resets();
    foreach (resets[index]) begin
      if (resets[index].from_edge == cycle) assert_reset(resets[index].domain);
      if (resets[index].to_edge == cycle) release_reset(resets[index].domain);
    end
  endtask

  task automatic assert_reset(input int domain);
    if (domain == DOMAIN_CORE) begin
      core_rst_n = 1'b0;
      core_reset_time = $realtime;
      expected_busy = '{1'b0, 1'b0};
      records_counted = '{0, 0};
      count_change(0, 0, $realtime);
      count_change(1, 0, $realtime);
      host_lose_all(1'b0);
    end else if (domain == DOMAIN_HOST) begin
      host_rst_n = 1'b0;
      host_reset_time = $realtime;
      host_lose_all(1'b1);
    end else begin
      ring_rst_n = 1'b0;
      ring_reset_time = $realtime;
      ring_lose_all();
    end
  endtask

  task automatic release_reset(input int domain);
    if (domain == DOMAIN_CORE) begin
      core_rst_n = 1'b1;
      core_release_edge = cycle;
      host_edges_after_core_release = 0;
    end else if (domain == DOMAIN_HOST) begin
      host_rst_n = 1'b1;
      host_release_time = $realtime;
      host_edges_after_host_release = 0;
    end else begin
      ring_rst_n = 1'b1;
      ring_release_time = $realtime;
      ring_edges_after_release = 0;
    end
  endtask

  // time at which a host reset in force now ends
  function automatic real host_reset_end();
    foreach (resets[index]) begin
      if (resets[index].domain == DOMAIN_HOST && resets[index].from_edge <= cycle && resets[index].to_edge >= cycle) begin
        return time_of_edge(resets[index].to_edge) + DRIVE_DELAY;
      end
    end
    return $realtime;
  endfunction

  function automatic bit core_reset_between(input real from_time, input real to_time);
    foreach (resets[index]) begin
      if (resets[index].domain == DOMAIN_CORE
          && time_of_edge(resets[index].from_edge) > from_time
          && time_of_edge(resets[index].from_edge) < to_time) return 1'b1;
    end
    return 1'b0;
  endfunction

  // samples at the first two edges after a core reset must not be taken
  task automatic drive_samples(input int edge_number);
    bit driven [2];

    driven = '{1'b0, 1'b0};
    p0_sample_valid = 1'b0;
    p0_sample_last  = 1'b0;
    p0_sample_i     = '0;
    p0_sample_q     = '0;
    p1_sample_valid = 1'b0;
    p1_sample_last  = 1'b0;
    p1_sample_i     = '0;
    p1_sample_q     = '0;

    while (sample_position < samples.size() && samples[sample_position].edge_number <= edge_number) begin
      if (samples[sample_position].edge_number == edge_number) begin
        driven[samples[sample_position].port] = 1'b1;
        if (samples[sample_position].port == 1'b0) begin
          p0_sample_valid = 1'b1;
          p0_sample_last  = samples[sample_position].last;
          p0_sample_i     = samples[sample_position].i;
          p0_sample_q     = samples[sample_position].q;
        end else begin
          p1_sample_valid = 1'b1;
          p1_sample_last  = samples[sample_position].last;
          p1_sample_i     = samples[sample_position].i;
          p1_sample_q     = samples[sample_position].q;
        end
      end
      sample_position = sample_position + 1;
    end

    if (twinned() && {p0_sample_valid, p0_sample_last, p0_sample_i, p0_sample_q}
                     != {p1_sample_valid, p1_sample_last, p1_sample_i, p1_sample_q}) begin
      report_error($sformatf("case file: the ports differ in their samples at edge %0d inside a twin window", edge_number));
    end

    if (core_rst_n && edge_number - core_release_edge <= 2) begin
      if (!driven[0]) begin
        p0_sample_valid = 1'b1;
        p0_sample_i     = 12'h5A3;
        p0_sample_q     = 12'h1C7;
        sample_probes   = sample_probes + 1;
      end
      if (!driven[1]) begin
        p1_sample_valid = 1'b1;
        p1_sample_i     = 12'h2B9;
        p1_sample_q     = 12'hA61;
        sample_probes   = sample_probes + 1;
      end
    end
  endtask

  // status_sync exactly SYNC_LATENCY edges after the edge that took n0
  task automatic check_sync(input int port);
    int n0_edge;

    if (sync_edges[port].size() == 0) begin
      if (status_sync[port]) report_error($sformatf("port %0d: status_sync with no sync expected", port));
      return;
    end

    n0_edge = sync_edges[port][0];
    if (status_sync[port]) begin
      if (cycle <= n0_edge) begin
        report_error($sformatf("port %0d: status_sync ahead of the sync whose n0 is taken at edge %0d", port, n0_edge));
        return;
      end
      if (cycle - n0_edge > max_sync_latency) max_sync_latency = cycle - n0_edge;
      if (cycle - n0_edge != SYNC_LATENCY) begin
        report_error($sformatf("port %0d: status_sync %0d edges after n0 at edge %0d, expected %0d",
                               port, cycle - n0_edge, n0_edge, SYNC_LATENCY));
      end
      syncs_seen = syncs_seen + 1;
      if (verbose) $display("edge %0d: port %0d sync, n0 at edge %0d", cycle, port, n0_edge);
      void'(sync_edges[port].pop_front());
    end else if (cycle - n0_edge == SYNC_LATE_LIMIT) begin
      report_error($sformatf("port %0d: no status_sync for the sync whose n0 is taken at edge %0d", port, n0_edge));
      void'(sync_edges[port].pop_front());
    end
  endtask

  // status_done and status_crc_ok belong to the next record of the port
  task automatic check_done(input int port);
    int index;
    int length;
    int overhead;

    if (!status_done[port]) begin
      if (status_crc_ok[port]) report_error($sformatf("port %0d: status_crc_ok without status_done", port));
      return;
    end

    while (done_position[port] < port_items[port].size() && port_items[port][done_position[port]] < 0) begin
      done_position[port] = done_position[port] + 1;
    end
    if (done_position[port] >= port_items[port].size()) begin
      report_error($sformatf("port %0d: status_done with no record expected", port));
      return;
    end
    index = port_items[port][done_position[port]];
    done_position[port] = done_position[port] + 1;
    records_handed = records_handed + 1;
    if (verbose) $display("edge %0d: port %0d record %0d done, last sample at edge %0d", cycle, port, record_ordinal[index], record_edge[index]);

    if (twinned() && record_word[index][0][2:0] == 3'd0) begin
      report_error($sformatf("case file: port %0d record %0d passes inside a twin window", port, record_ordinal[index]));
    end
    if (status_crc_ok[port] != (record_word[index][0][2:0] == 3'd0)) begin
      report_error($sformatf("port %0d record %0d (last sample at edge %0d): status_crc_ok %0b with outcome %0d",
                             port, record_ordinal[index], record_edge[index], status_crc_ok[port], record_word[index][0][2:0]));
    end

    // analysis figure, over bursts closed by their last flag that found a free slot
    if (record_word[index][0][5:4] == 2'd0) begin
      length = int'(record_word[index][0][23:16]);
      overhead = cycle - record_edge[index] - 24 * length;
      if (port_full_until[port] > time_of_edge(record_edge[index])) begin
        overhead_waited = overhead_waited + 1;
      end else begin
        if (overhead_records == 0 || overhead > max_overhead) max_overhead = overhead;
        overhead_records = overhead_records + 1;
      end
    end

    last_done_time[port] = $realtime;
    host_handover(port, index, $realtime - 2.0 * core_period);
  endtask

  // The ports share only the arithmetic unit, which a twin window's failing
  // packets never reach, so the same samples give the same status.
  task automatic check_twin_status();
    if (!twinned()) return;
    twin_edges = twin_edges + 1;
    if ({status_sync[0], status_busy[0], status_done[0], status_crc_ok[0]}
        != {status_sync[1], status_busy[1], status_done[1], status_crc_ok[1]}) begin
      report_error($sformatf("twin ports: status sync, busy, done and crc_ok %0b%0b%0b%0b on port 0, %0b%0b%0b%0b on port 1",
                             status_sync[0], status_busy[0], status_done[0], status_crc_ok[0],
                             status_sync[1], status_busy[1], status_done[1], status_crc_ok[1]));
    end
  endtask

  // status_busy rises with status_sync and is low again with status_done
  task automatic check_busy(input int port);
    if (status_sync[port]) expected_busy[port] = 1'b1;
    if (status_done[port]) expected_busy[port] = 1'b0;
    busy_seen[port] = status_busy[port];
    if (status_busy[port] != expected_busy[port]) begin
      report_error($sformatf("port %0d: status_busy %0b, expected %0b", port, status_busy[port], expected_busy[port]));
      expected_busy[port] = status_busy[port];
    end
  endtask

  // ------------------------------------------------------------------------
  // Record and overrun counts
  // ------------------------------------------------------------------------

  task automatic count_change(input int port, input int value, input real moment);
    count_time[port].push_back(moment);
    count_value[port].push_back(value);
  endtask

  function automatic int count_at(input int port, input real moment);
    int value = 0;

    foreach (count_time[port][index]) begin
      if (count_time[port][index] <= moment) value = count_value[port][index];
    end
    return value;
  endfunction

  // RECORDS follows the count of hand-overs within four ring cycles
  function automatic bit records_allowed(input int port, input int value, input real moment);
    real earliest = moment - COUNT_WINDOW;
    real latest   = moment + 2.0 * core_period;

    if (value == count_at(port, earliest)) return 1'b1;
    foreach (count_time[port][index]) begin
      if (count_time[port][index] > earliest && count_time[port][index] <= latest && count_value[port][index] == value) return 1'b1;
    end
    return value == 0 && moment - ring_release_time < COUNT_WINDOW + 2.0 * RING_PERIOD;
  endfunction

  // OVERRUNS lies between the counts in the records written before and after the read
  function automatic bit overruns_allowed(input int port, input int value, input real moment);
    int  lowest   = 0;
    int  highest  = 65535;
    int  index;
    real earliest = moment - COUNT_WINDOW;

    if (value == 0 && moment - ring_release_time < COUNT_WINDOW + 2.0 * RING_PERIOD) return 1'b1;

    foreach (port_items[port][position]) begin
      index = port_items[port][position];
      if (index < 0) continue;
      if (record_state[index] == RECORD_WAITING) begin
        if (time_of_edge(record_edge[index]) > moment + 2.0 * core_period) begin
          if (!core_reset_between(moment, time_of_edge(record_edge[index]))) highest = int'(record_word[index][2][31:16]);
          break;
        end
      end else if (record_handover[index] < earliest && record_handover[index] > core_reset_time) begin
        if (int'(record_word[index][2][31:16]) > lowest) lowest = int'(record_word[index][2][31:16]);
      end
    end
    if (core_reset_time > earliest) lowest = 0;
    return value >= lowest && value <= highest;
  endfunction

  // ------------------------------------------------------------------------
  // Host domain: full slots
  // ------------------------------------------------------------------------

  // The core hands a record over two edges ahead of status_done. A host
  // reset that began since then gets the record after it ends.
  task automatic host_handover(input int port, input int index, input real moment);
    real host_ready_time;

    records_counted[port] = records_counted[port] + 1;
    count_change(port, records_counted[port] % 65536, moment);
    record_handover[index] = moment;
    handover_edge[index]   = cycle - DONE_EDGES;

    if (host_list[port].size() >= 2) begin
      report_error($sformatf("port %0d: record %0d handed over while both slots were full", port, record_ordinal[index]));
    end

    host_ready_time = host_rst_n ? host_release_time : host_reset_end();
    host_ready_time = host_ready_time + 3.0 * HOST_PERIOD;
    record_due[index]   = (moment > host_ready_time ? moment : host_ready_time) + HANDOVER_WINDOW;
    record_state[index] = RECORD_HANDED;
    host_list[port].push_back(index);
    epoch_list[port].push_back(index);
  endtask

  // A reset of the core or of the host drops every full slot and any read in
  // flight. A host reset keeps a record handed over just before it, which the
  // host lists again once the reset ends.
  task automatic host_lose_all(input bit host_only);
    int index;
    int lead;
    int kept [$];

    for (int port = 0; port < 2; port++) begin
      kept.delete();
      foreach (host_list[port][position]) begin
        index = host_list[port][position];
        lead  = cycle - handover_edge[index];
        if (host_only && lead <= RESEND_LEAD) begin
          record_due[index] = host_reset_end() + 3.0 * HOST_PERIOD + HANDOVER_WINDOW;
          kept.push_back(index);
          continue;
        end
        if (host_only && lead == RESEND_LEAD + 1) begin
          report_error($sformatf("case file: the host reset begins %0d edges after the hand-over of port %0d record %0d, where the synchronizer decides whether it is sent again",
                                 lead, port, record_ordinal[index]));
        end
        record_state[index] = RECORD_LOST;
        lost_count[port] = lost_count[port] + 1;
      end
      host_list[port]  = kept;
      epoch_list[port] = kept;
      slot_change_time[port] = $realtime;
    end
    host_state      = HOST_IDLE;
    next_enable     = 1'b0;
    next_release    = '0;
    batch_count     = 0;
    releases_left   = '{0, 0};
    release_sampled = '{1'b0, 1'b0};
    foreach (requests[slot]) begin
      if (requests[slot].active) requests[slot].dont_care = 1'b1;
    end
  endtask

  // the host list takes a release at the edge that samples it
  task automatic host_apply_release(input int port);
    int index;

    if (host_list[port].size() == 0) return;
    if (host_list[port].size() == 2) port_full_until[port] = $realtime + 20.0 * core_period;
    index = host_list[port].pop_front();
    if (verbose) $display("edge %0d: port %0d record %0d read and released from slot %0d", cycle, port, record_ordinal[index], record_slot[index]);
    record_state[index]    = RECORD_READ;
    record_release[index]  = $realtime;
    records_read           = records_read + 1;
    slot_change_time[port] = $realtime;
  endtask

  // host_rd_ready and host_rd_slot against the hand-overs that may have arrived
  task automatic check_slots();
    int possible;
    int certain;
    int head;

    if (twinned() && (host_rd_ready[0] != host_rd_ready[1] || (host_rd_ready[0] && host_rd_slot[0] != host_rd_slot[1]))) begin
      report_error($sformatf("twin ports: host_rd_ready %0b and host_rd_slot %0b on port 0, %0b and %0b on port 1",
                             host_rd_ready[0], host_rd_slot[0], host_rd_ready[1], host_rd_slot[1]));
    end

    for (int port = 0; port < 2; port++) begin
      possible = host_list[port].size();
      certain  = 0;
      foreach (host_list[port][position]) begin
        if (record_due[host_list[port][position]] < $realtime) certain = certain + 1;
      end
      if (host_rd_ready[port] && possible == 0) begin
        report_error($sformatf("port %0d: host_rd_ready high with no full slot", port));
      end
      if (!host_rd_ready[port] && certain > 0) begin
        report_error($sformatf("port %0d: host_rd_ready still low %0.1f ns after a hand-over", port,
                               $realtime - record_handover[host_list[port][0]]));
      end
      if (host_rd_ready[port] && possible > 0) begin
        head = host_list[port][0];
        if (record_slot[head] >= 0 && host_rd_slot[port] != record_slot[head][0]) begin
          report_error($sformatf("port %0d: host_rd_slot %0d, the oldest full slot is %0d", port, host_rd_slot[port], record_slot[head]));
        end
      end
    end
  endtask

  // the core writes no slot still full, and with nothing released lately the lowest free one
  task automatic learn_slot(input int port, input int index, input int slot);
    bit occupied [2];
    int other;

    record_slot[index] = slot;
    occupied = '{1'b0, 1'b0};
    foreach (epoch_list[port][position]) begin
      other = epoch_list[port][position];
      if (other == index || record_slot[other] < 0) continue;
      if (record_handover[other] < record_handover[index] && record_release[other] > record_handover[index]) begin
        occupied[record_slot[other]] = 1'b1;
      end
    end
    slot_checks = slot_checks + 1;
    if (occupied[slot]) begin
      report_error($sformatf("port %0d record %0d: written to slot %0d, which the host had not released", port, record_ordinal[index], slot));
    end else if (slot_change_time[port] < previous_handover[port] - 100.0 && slot != (occupied[0] ? 1 : 0)) begin
      report_error($sformatf("port %0d record %0d: written to slot %0d, the lowest free slot was %0d",
                             port, record_ordinal[index], slot, occupied[0] ? 1 : 0));
    end
    previous_handover[port] = record_handover[index];
  endtask

  // ------------------------------------------------------------------------
  // Host domain: reads and releases
  // ------------------------------------------------------------------------

  always @(posedge host_clk) begin
    if (!finished) begin
      host_edge = host_edge + 1;
      if (host_edges_after_host_release < 1000) host_edges_after_host_release = host_edges_after_host_release + 1;
      if (host_edges_after_core_release < 1000) host_edges_after_core_release = host_edges_after_core_release + 1;
      if (counting) begin
        check_read_data();
        check_slots();
      end
      step_host();
    end
    #(DRIVE_DELAY);
    host_rd_en      = next_enable;
    host_rd_addr    = next_address;
    host_rd_release = next_release;
  end

  // read data three edges after each taken request, and never otherwise
  task automatic check_read_data();
    request_t request;
    int       slot;

    slot = (host_edge + 8 - HOST_LATENCY) % 8;
    request = requests[slot];
    if (!(request.active && request.taken_edge == host_edge - HOST_LATENCY)) begin
      if (host_rd_valid) report_error("host_rd_valid with no request taken three edges before");
      return;
    end

    requests[slot] = empty_request;
    if (request.dont_care) return;
    if (request.probe) begin
      if (host_rd_valid) report_error("a host request in reset or just after it was taken");
      return;
    end
    if (!host_rd_valid) begin
      report_error($sformatf("port %0d record %0d word %0d: no host_rd_valid for the request",
                             record_port[request.record], record_ordinal[request.record], request.word));
    end else if ((host_rd_data & request.mask) != (request.expected & request.mask)) begin
      report_error($sformatf("port %0d record %0d (last sample at edge %0d) word %0d: read %08h, expected %08h under mask %08h",
                             record_port[request.record], record_ordinal[request.record], record_edge[request.record],
                             request.word, host_rd_data, request.expected, request.mask));
    end
  endtask

  // words 0 to 15 are the record, then the PDU with its first byte in bits 7 to 0
  function automatic logic [31:0] expected_word(input int index, input int word, output logic [31:0] mask);
    logic [31:0] value;
    int          first;

    mask = '1;
    if (word < RECORD_WORDS) return record_word[index][word];
    value = '0;
    mask  = '0;
    first = 4 * (word - RECORD_WORDS);
    for (int lane = 0; lane < 4; lane++) begin
      if (first + lane < record_bytes[index]) begin
        value[8 * lane +: 8] = record_pdu[index][first + lane];
        mask[8 * lane +: 8]  = 8'hFF;
      end
    end
    return value;
  endfunction

  task automatic issue_request(input bit probe, input int port, input int slot, input int word);
    request_t    request;
    logic [31:0] mask;

    request = '0;
    request.active     = 1'b1;
    request.probe      = probe;
    request.taken_edge = host_edge + 1;
    request.record     = host_record;
    request.word       = word;
    if (!probe) begin
      request.expected = expected_word(host_record, word, mask);
      request.mask     = mask;
    end
    requests[(host_edge + 1) % 8] = request;
    next_enable  = 1'b1;
    next_address = {port[0], slot[0], word[6:0]};
    if (probe) host_probes = host_probes + 1;
    else host_requests = host_requests + 1;
  endtask

  // When it knows of more than one full slot, the host reads on every other
  // turn all of them, on both ports, before it releases any. Releases of one
  // port then come on successive edges and those of both ports at one edge.
  // Inside a twin window every turn takes both ports alike.
  function automatic bit takes_record(input int port);
    return host_rd_ready[port] && !held(port) && host_list[port].size() > 0;
  endfunction

  function automatic bit newer_known(input int port);
    return host_list[port].size() == 2 && record_due[host_list[port][1]] < $realtime;
  endfunction

  task automatic add_to_batch(input int port, input int index, input int slot);
    batch_port[batch_count]   = port;
    batch_record[batch_count] = index;
    batch_slot[batch_count]   = slot;
    batch_count = batch_count + 1;
  endtask

  task automatic gather_records();
    int port;
    int known;
    bit all;

    known = 0;
    for (port = 0; port < 2; port++) begin
      if (takes_record(port)) known = known + 1 + int'(newer_known(port));
    end
    all = known > 1 && gather_all;
    if (known > 1) gather_all = !gather_all;

    batch_count = 0;
    for (int offset = 0; offset < 2; offset++) begin
      port = (next_port + offset) % 2;
      if (!takes_record(port)) continue;
      add_to_batch(port, host_list[port][0], int'(host_rd_slot[port]));
      if (!all && !twinned()) break;
      if (all && newer_known(port)) add_to_batch(port, host_list[port][1], 1 - int'(host_rd_slot[port]));
    end
    if (batch_count == 0) return;
    next_port = 1 - batch_port[0];
    if (batch_count > 1) batches = batches + 1;
  endtask

  task automatic start_record(input int position);
    batch_position = position;
    host_port      = batch_port[position];
    host_record    = batch_record[position];
    host_slot      = batch_slot[position];
    host_words     = RECORD_WORDS + (record_bytes[host_record] + 3) / 4;
    if (record_slot[host_record] < 0) learn_slot(host_port, host_record, host_slot);
    issue_request(1'b0, host_port, host_slot, 0);
    host_last_taken = host_edge + 1;
    host_word  = 1;
    host_state = HOST_READ;
  endtask

  // one release pulse a port, taken at the next edge
  task automatic drive_releases();
    for (int port = 0; port < 2; port++) begin
      if (releases_left[port] > 0) begin
        next_release[port]    = 1'b1;
        releases_left[port]   = releases_left[port] - 1;
        release_sampled[port] = 1'b1;
      end
    end
    if (next_release == 2'b11) paired_releases = paired_releases + 1;
  endtask

  function automatic bit idle_release_allowed(input int port);
    return host_list[port].size() == 0 && !host_rd_ready[port] && !busy_seen[port]
           && $realtime - last_done_time[port] > 50.0 * HOST_PERIOD;
  endfunction

  task automatic step_host();
    int port;

    next_enable  = 1'b0;
    next_release = '0;

    // requests in reset and at the first edges after it must not be taken
    if (!host_rst_n || !core_rst_n || host_edges_after_host_release < 2 || host_edges_after_core_release < 1) begin
      host_state = HOST_IDLE;
      issue_request(1'b1, host_edge % 2, host_edge % 2, host_edge % 96);
      return;
    end

    case (host_state)
      HOST_READ: begin
        issue_request(1'b0, host_port, host_slot, host_word);
        host_last_taken = host_edge + 1;
        host_word = host_word + 1;
        if (host_word == host_words) host_state = HOST_DRAIN;
      end

      HOST_DRAIN: begin
        if (batch_position + 1 < batch_count) begin
          start_record(batch_position + 1);
        end else if (host_edge >= host_last_taken + HOST_LATENCY) begin
          for (int index = 0; index < batch_count; index++) begin
            releases_left[batch_port[index]] = releases_left[batch_port[index]] + 1;
          end
          drive_releases();
          host_state = HOST_RELEASE;
        end
      end

      // the poll for the next record comes in the cycle after the last release
      HOST_RELEASE: begin
        for (port = 0; port < 2; port++) begin
          if (release_sampled[port]) begin
            host_apply_release(port);
            release_sampled[port] = 1'b0;
            if (releases_left[port] > 0) back_to_back_releases = back_to_back_releases + 1;
          end
        end
        if (releases_left[0] == 0 && releases_left[1] == 0) host_state = HOST_IDLE;
        else drive_releases();
      end

      default: begin
        if (!counting || host_edges_after_host_release < 3 || host_edges_after_core_release < 3) return;
        gather_records();
        if (batch_count > 0) begin
          start_record(0);
          return;
        end

        // now and then a release with no full slot, which must be ignored
        idle_release_wait = idle_release_wait + 1;
        port = host_edge % 2;
        if (idle_release_wait >= IDLE_RELEASE_GAP && cycle >= 0 && idle_release_allowed(port)
            && (!twinned() || idle_release_allowed(1 - port))) begin
          next_release[port] = 1'b1;
          if (twinned()) next_release[1 - port] = 1'b1;
          idle_release_wait  = 0;
          idle_releases      = idle_releases + 1;
        end
      end
    endcase
  endtask

  // ------------------------------------------------------------------------
  // Ring domain: registers
  // ------------------------------------------------------------------------

  function automatic logic [31:0] register_mask(input int offset);
    case (offset)
      0:       return 32'h0000_00FF;
      1:       return 32'hFFFF_FFFF;
      2:       return 32'h00FF_FFFF;
      3:       return 32'h0000_03FF;
      4:       return 32'h0000_000F;
      5:       return 32'h0000_00FF;
      6:       return 32'h0000_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  task automatic registers_to_reset();
    for (int port = 0; port < 2; port++) begin
      register_copy[port][0] = {24'd0, 6'd37, 1'b1, 1'b0};
      register_copy[port][1] = 32'h8E89_BED6;
      register_copy[port][2] = 32'h0055_5555;
      register_copy[port][3] = 32'd540;
      register_copy[port][4] = 32'd8;
      register_copy[port][5] = 32'd16;
      register_copy[port][6] = 32'd4096;
      register_copy[port][7] = 32'd0;
    end
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    if (address < 8'h20 && address[3:0] <= 4'd6) begin
      register_copy[address[4]][address[2:0]] = data & register_mask(int'(address[2:0]));
    end
  endtask

  function automatic int register_kind(input logic [7:0] address);
    if (address < 8'h20 && address[3:0] == 4'd8) return READ_RECORDS;
    if (address < 8'h20 && address[3:0] == 4'd9) return READ_OVERRUNS;
    return READ_EXACT;
  endfunction

  function automatic logic [31:0] register_value(input logic [7:0] address);
    if (address == 8'h20) return RING_ID;
    if (address < 8'h20 && address[3:0] <= 4'd6) return register_copy[address[4]][address[2:0]];
    return 32'd0;
  endfunction

  task automatic check_register_read(input int read);
    logic [31:0] answer;
    int          port;
    bit          good;

    answer = read_answer[read];
    port   = int'(read_address[read][4]);
    ring_reads_checked = ring_reads_checked + 1;
    if (read_kind[read] == READ_EXACT) good = (answer == read_value[read]);
    else if (answer[31:16] != 16'd0) good = 1'b0;
    else if (read_kind[read] == READ_RECORDS) good = records_allowed(port, answer, read_time[read]);
    else good = overruns_allowed(port, answer, read_time[read]);

    if (good) return;
    if (read_kind[read] == READ_EXACT) begin
      report_error($sformatf("ring read of register %02h gave %08h, expected %08h", read_address[read], answer, read_value[read]));
    end else begin
      report_error($sformatf("ring read of register %02h gave %0d, which is no count of port %0d around the read",
                             read_address[read], answer, port));
    end
  endtask

  // ------------------------------------------------------------------------
  // Ring domain: frames
  // ------------------------------------------------------------------------

  always @(posedge ring_clk) begin
    if (!finished) begin
      ring_edge = ring_edge + 1;
      if (ring_edges_after_release < 1000) ring_edges_after_release = ring_edges_after_release + 1;
      if (ring_started) check_ring_output();
      take_ring_byte();
      step_ring();
    end
    #(DRIVE_DELAY);
    ring_in_valid = next_ring_valid;
    ring_in_data  = next_ring_data;
  end

  task automatic ring_lose_all();
    registers_to_reset();
    foreach (ring_expect[slot]) ring_expect[slot] = empty_expect;
    ring_dont_care_until = ring_edge + RING_LATENCY + 1;
    if (frame_sent < frame_length && !frame_own) frames_cut = frames_cut + 1;
    frame_length = 0;
    frame_sent   = 0;
  endtask

  // every taken byte comes out three edges later, and nothing else does
  task automatic check_ring_output();
    ring_expect_t expect_now;
    int           slot;

    slot = ring_edge % 8;
    expect_now = ring_expect[slot];
    ring_expect[slot] = empty_expect;
    if (ring_edge <= ring_dont_care_until) return;

    if (!(expect_now.active && expect_now.edge_number == ring_edge)) begin
      if (ring_out_valid) report_error($sformatf("ring_out_valid with no byte taken %0d edges before (data %02h)", RING_LATENCY, ring_out_data));
      return;
    end
    if (!ring_out_valid) begin
      report_error($sformatf("ring byte %02h taken at ring edge %0d was not forwarded", expect_now.data, ring_edge - RING_LATENCY));
      return;
    end
    ring_bytes = ring_bytes + 1;
    if (!expect_now.answer) begin
      if (ring_out_data != expect_now.data) report_error($sformatf("ring byte %02h forwarded as %02h", expect_now.data, ring_out_data));
      return;
    end
    read_answer[expect_now.read][8 * expect_now.lane +: 8] = ring_out_data;
    if (expect_now.lane == 3) check_register_read(expect_now.read);
  endtask

  // the byte driven after the previous edge, as the node takes it at this one
  task automatic take_ring_byte();
    ring_expect_t expect_next;

    if (!driven_valid) return;
    if (driven_probe) begin
      ring_probes = ring_probes + 1;
      return;
    end
    if (!ring_rst_n || ring_edges_after_release < 3) return;

    expect_next = '0;
    expect_next.active      = 1'b1;
    expect_next.edge_number = ring_edge + RING_LATENCY;
    expect_next.data        = driven_data;

    if (driven_index == 0) begin
      taken_to_node = (driven_data[6:0] == RING_NODE);
      taken_write   = driven_data[7];
      taken_data    = '0;
    end else if (driven_index == 1) begin
      taken_register = driven_data;
      if (taken_to_node && !taken_write) begin
        taken_read = read_count % 4;
        read_count = read_count + 1;
        read_address[taken_read] = driven_data;
        read_kind[taken_read]    = register_kind(driven_data);
        read_value[taken_read]   = register_value(driven_data);
        read_answer[taken_read]  = '0;
        read_time[taken_read]    = $realtime;
      end
    end else begin
      taken_data[8 * (driven_index - 2) +: 8] = driven_data;
      if (taken_to_node && !taken_write) begin
        expect_next.answer = 1'b1;
        expect_next.read   = taken_read;
        expect_next.lane   = driven_index - 2;
      end
      if (taken_to_node && taken_write && driven_index == 5) register_write(taken_register, taken_data);
    end
    ring_expect[expect_next.edge_number % 8] = expect_next;
  endtask

  // own frames: every register, other nodes, read-only and unlisted writes, a cut write
  task automatic own_frame(input int number);
    logic [7:0] addresses [12];
    int         step;
    int         turn;

    addresses = '{8'h00, 8'h10, 8'h08, 8'h19, 8'h18, 8'h09, 8'h20, 8'h07, 8'h0A, 8'h1F, 8'h21, 8'hFF};
    step = number % 16;
    turn = number / 16;
    frame_length = 6;

    if (step < 12) begin
      frame_bytes = '{{1'b0, RING_NODE}, addresses[step], 8'h00, 8'h00, 8'h00, 8'h00};
      if (step < 2) frame_bytes[1] = addresses[step] + 8'(turn % 7);
    end else if (step == 12) begin
      frame_bytes = '{{1'b1, 7'h30}, 8'h00, 8'hFF, 8'hFF, 8'hFF, 8'hFF};
    end else if (step == 13) begin
      frame_bytes = '{{1'b0, 7'h12}, 8'h03, {1'b1, RING_NODE}, 8'h00, 8'h01, 8'h02};
    end else if (step == 14) begin
      case (turn % 4)
        0:       frame_bytes = '{{1'b1, RING_NODE}, 8'h20, 8'h78, 8'h56, 8'h34, 8'h12};
        1:       frame_bytes = '{{1'b1, RING_NODE}, 8'h07, 8'hFF, 8'hFF, 8'hFF, 8'hFF};
        2:       frame_bytes = '{{1'b1, RING_NODE}, 8'h08, 8'hFF, 8'hFF, 8'h00, 8'h00};
        default: frame_bytes = '{{1'b1, RING_NODE}, 8'h19, 8'h34, 8'h12, 8'h00, 8'h00};
      endcase
    end else begin
      // a write cut after four bytes never takes effect
      frame_bytes  = '{{1'b1, RING_NODE}, 8'h03, 8'h01, 8'h00, 8'h00, 8'h00};
      frame_length = 4;
    end
  endtask

  // own frames only where they delay no frame of the case and meet no ring reset
  function automatic bit own_frame_allowed();
    real quiet_until;

    if (!counting || cycle < 0 || !ring_rst_n || ring_edges_after_release < 8 || own_wait > 0) return 1'b0;
    quiet_until = $realtime + 10.0 * RING_PERIOD;
    if (time_of_edge(end_edge) < quiet_until + 10.0 * RING_PERIOD) return 1'b0;
    if (frame_position < frames.size() && time_of_edge(frames[frame_position].edge_number) < quiet_until) return 1'b0;
    foreach (resets[index]) begin
      if (resets[index].domain == DOMAIN_RING
          && time_of_edge(resets[index].from_edge) > $realtime - RING_PERIOD
          && time_of_edge(resets[index].from_edge) < quiet_until) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic step_ring();
    next_ring_valid = 1'b0;
    next_ring_data  = '0;
    driven_probe    = 1'b0;
    if (own_wait > 0) own_wait = own_wait - 1;

    // bytes in reset and at the first two edges after it must not be taken
    if (!ring_rst_n || ring_edges_after_release < 2) begin
      frame_length    = 0;
      frame_sent      = 0;
      next_ring_valid = 1'b1;
      next_ring_data  = {1'b1, RING_NODE};
      driven_probe    = 1'b1;
    end else if (frame_sent < frame_length) begin
      next_ring_valid = 1'b1;
      next_ring_data  = frame_bytes[frame_sent];
      driven_index    = frame_sent;
      frame_sent      = frame_sent + 1;
    end else if (driven_valid) begin
      frame_length = 0;
      frame_sent   = 0;
    end else if (counting && frame_position < frames.size() && frames[frame_position].edge_number <= cycle) begin
      frame_bytes[0] = {frames[frame_position].write, RING_NODE};
      frame_bytes[1] = frames[frame_position].address;
      frame_bytes[2] = frames[frame_position].data[7:0];
      frame_bytes[3] = frames[frame_position].data[15:8];
      frame_bytes[4] = frames[frame_position].data[23:16];
      frame_bytes[5] = frames[frame_position].data[31:24];
      frame_length    = 6;
      frame_own       = 1'b0;
      frame_position  = frame_position + 1;
      next_ring_valid = 1'b1;
      next_ring_data  = frame_bytes[0];
      driven_index    = 0;
      frame_sent      = 1;
    end else if (own_frame_allowed()) begin
      own_frame(own_number);
      own_number      = own_number + 1;
      own_frames      = own_frames + 1;
      own_wait        = OWN_FRAME_GAP;
      frame_own       = 1'b1;
      next_ring_valid = 1'b1;
      next_ring_data  = frame_bytes[0];
      driven_index    = 0;
      frame_sent      = 1;
    end
    driven_valid = next_ring_valid;
    driven_data  = next_ring_data;
  endtask

  // ------------------------------------------------------------------------
  // End of the case
  // ------------------------------------------------------------------------

  function automatic bit work_pending();
    for (int port = 0; port < 2; port++) begin
      if (host_list[port].size() > 0 && !held(port)) return 1'b1;
    end
    return host_state != HOST_IDLE || frame_length > 0 || frame_position < frames.size();
  endfunction

  task automatic end_of_case();
    int waiting;

    if (work_pending() && drain_edges < DRAIN_EDGES) begin
      drain_edges = drain_edges + 1;
      return;
    end
    if (drain_edges > 0) $display("note: the run went %0d core edges past its end to finish reads and frames", drain_edges);

    for (int port = 0; port < 2; port++) begin
      if (sync_edges[port].size() > 0) begin
        report_error($sformatf("port %0d: %0d expected syncs never seen, the first with n0 at edge %0d",
                               port, sync_edges[port].size(), sync_edges[port][0]));
      end
      waiting = 0;
      for (int position = done_position[port]; position < port_items[port].size(); position++) begin
        if (port_items[port][position] >= 0) waiting = waiting + 1;
      end
      if (waiting > 0) report_error($sformatf("port %0d: %0d expected records never handed over", port, waiting));
      if (host_list[port].size() > 0) report_error($sformatf("port %0d: %0d handed-over records never read", port, host_list[port].size()));
      if (lost_count[port] != lost_expected[port]) begin
        report_error($sformatf("port %0d: %0d records lost to resets, %0d expected", port, lost_count[port], lost_expected[port]));
      end
    end
    if (frame_position < frames.size()) report_error($sformatf("%0d ring frames never sent", frames.size() - frame_position));
    finish_run();
  endtask

endmodule
