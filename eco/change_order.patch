--- a/rtl/acs_array.sv
+++ b/rtl/acs_array.sv
@@ -12,7 +12,9 @@
   input  logic [1:0][5:0]  closing_metric,
 
   output logic [7:0][1:0]  choice,
-  output logic [1:0]       closing_choice
+  output logic [1:0]       closing_choice,
+  output logic             tie,
+  output logic             closing_tie
 );
 
   localparam logic [9:0] START_METRIC = 10'd96;
@@ -79,6 +81,20 @@
     );
 
     assign path_metric_next[s] = sum[choice[s]];
+
+    // The choice is the lowest of equal least sums, so a tie is a higher
+    // sum equal to the chosen one. The equalities are formed beside the
+    // comparisons and the choice only selects them, because a compare
+    // behind the chosen metric would not meet the cycle.
+    if (s == 0) begin : g_tie
+      logic [3:0] tie_above;
+
+      assign tie_above[0] = sum[0] == sum[1] || sum[0] == sum[2] || sum[0] == sum[3];
+      assign tie_above[1] = sum[1] == sum[2] || sum[1] == sum[3];
+      assign tie_above[2] = sum[2] == sum[3];
+      assign tie_above[3] = 1'b0;
+      assign tie          = tie_above[choice[s]];
+    end
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -121,4 +137,13 @@
     .choice (closing_choice)
   );
 
+  logic [3:0] closing_tie_above;
+
+  assign closing_tie_above[0] = closing_sum[0] == closing_sum[1] || closing_sum[0] == closing_sum[2]
+                             || closing_sum[0] == closing_sum[3];
+  assign closing_tie_above[1] = closing_sum[1] == closing_sum[2] || closing_sum[1] == closing_sum[3];
+  assign closing_tie_above[2] = closing_sum[2] == closing_sum[3];
+  assign closing_tie_above[3] = 1'b0;
+  assign closing_tie          = closing_tie_above[closing_choice];
+
 endmodule
--- a/rtl/analyzer_port.sv
+++ b/rtl/analyzer_port.sv
@@ -46,6 +46,7 @@
   output logic [7:0]          dec_length,
   output logic [31:0]         dec_access_address,
   output logic [23:0]         dec_crc_received,
+  output logic [7:0]          dec_ties,
   output logic                pdu_valid,
   output logic [7:0]          pdu_byte,
 
@@ -196,7 +197,8 @@
     .decoded_address  (dec_access_address),
     .crc_received     (dec_crc_received),
     .pdu_valid        (pdu_valid),
-    .pdu_byte         (pdu_byte)
+    .pdu_byte         (pdu_byte),
+    .ties             (dec_ties)
   );
 
   reencoder u_reencoder (
--- a/rtl/coded_analyzer.sv
+++ b/rtl/coded_analyzer.sv
@@ -177,6 +177,7 @@
   logic [1:0][7:0]       dec_length;
   logic [1:0][31:0]      dec_access_address;
   logic [1:0][23:0]      dec_crc_received;
+  logic [1:0][7:0]       dec_ties;
   logic [1:0]            pdu_valid;
   logic [1:0][7:0]       pdu_byte;
   logic [1:0]            re_start;
@@ -228,6 +229,7 @@
     .dec_length         (dec_length[0]),
     .dec_access_address (dec_access_address[0]),
     .dec_crc_received   (dec_crc_received[0]),
+    .dec_ties           (dec_ties[0]),
     .pdu_valid          (pdu_valid[0]),
     .pdu_byte           (pdu_byte[0]),
     .re_start           (re_start[0]),
@@ -280,6 +282,7 @@
     .dec_length         (dec_length[1]),
     .dec_access_address (dec_access_address[1]),
     .dec_crc_received   (dec_crc_received[1]),
+    .dec_ties           (dec_ties[1]),
     .pdu_valid          (pdu_valid[1]),
     .pdu_byte           (pdu_byte[1]),
     .re_start           (re_start[1]),
@@ -349,6 +352,7 @@
     .dec_length         (dec_length),
     .dec_access_address (dec_access_address),
     .dec_crc_received   (dec_crc_received),
+    .dec_ties           (dec_ties),
     .pdu_valid          (pdu_valid),
     .pdu_byte           (pdu_byte),
     .re_start           (re_start),
--- a/rtl/decoder.sv
+++ b/rtl/decoder.sv
@@ -41,7 +41,8 @@
   output logic [31:0]  decoded_address,
   output logic [23:0]  crc_received,
   output logic         pdu_valid,
-  output logic [7:0]   pdu_byte
+  output logic [7:0]   pdu_byte,
+  output logic [7:0]   ties
 );
 
   localparam int DEPTH = TRACEBACK_DEPTH;
@@ -73,6 +74,7 @@
   logic [10:0]       candidate_offset;
   logic              acs_init;
   logic              acs_step;
+  logic              last_step;
   logic              flush;
   logic [2:0]        keep_path;
   logic              restore_path;
@@ -118,6 +120,7 @@
     .pair_index           (pair_index),
     .acs_init             (acs_init),
     .acs_step             (acs_step),
+    .last_step            (last_step),
     .flush                (flush),
     .keep_path            (keep_path),
     .restore_path         (restore_path),
@@ -176,6 +179,8 @@
 
   logic [7:0][1:0] choice;
   logic [1:0]      closing_choice;
+  logic            tie;
+  logic            closing_tie;
   logic [1:0]      released;
 
   acs_array u_acs (
@@ -186,7 +191,9 @@
     .branch_metric  (branch_metric),
     .closing_metric (closing_metric),
     .choice         (choice),
-    .closing_choice (closing_choice)
+    .closing_choice (closing_choice),
+    .tie            (tie),
+    .closing_tie    (closing_tie)
   );
 
   survivor_exchange #(
@@ -206,6 +213,72 @@
   );
 
   // ------------------------------------------------------------------------
+  // Ties at state 0
+  // ------------------------------------------------------------------------
+
+  // The last pair of a block carries the erasure, so its tie is that of
+  // the closing comparison. The flag is registered first to keep the count
+  // off the add-compare-select loop.
+  logic       tie_seen;
+  logic [7:0] tie_count;
+  logic       restore_ties;
+  logic [7:0] kept_count;
+
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tie_seen  <= 1'b0;
+      tie_count <= '0;
+    end else if (start) begin
+      tie_seen  <= 1'b0;
+      tie_count <= '0;
+    end else begin
+      tie_seen <= acs_step && (last_step ? closing_tie : tie);
+      if (restore_ties) begin
+        tie_count <= kept_count;
+      end else if (tie_seen && tie_count != 8'hff) begin
+        tie_count <= tie_count + 8'd1;
+      end
+    end
+  end
+
+  assign ties = tie_count;
+
+  // Early ends of block 2. The decode runs on past such an end until the
+  // length byte is released, so the count up to each possible end, with
+  // the closing tie of its last pair, is kept beside that end's flush path
+  // and taken back with it.
+  if (EARLY_ENDS > 0) begin : g_early_ties
+    logic                       closing_seen;
+    logic [EARLY_ENDS-1:0][7:0] end_count;
+
+    always_ff @(posedge gated_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        closing_seen <= 1'b0;
+        end_count    <= '0;
+      end else begin
+        closing_seen <= acs_step && closing_tie;
+        for (int i = 0; i < EARLY_ENDS; i++) begin
+          if (keep_path[i]) begin
+            end_count[i] <= tie_count + 8'(closing_seen && tie_count != 8'hff);
+          end
+        end
+      end
+    end
+
+    always_comb begin
+      kept_count = '0;
+      for (int i = 0; i < EARLY_ENDS; i++) begin
+        if (restore_index == 2'(i)) kept_count = end_count[i];
+      end
+    end
+
+    assign restore_ties = restore_path;
+  end else begin : g_no_early_ties
+    assign kept_count   = '0;
+    assign restore_ties = 1'b0;
+  end
+
+  // ------------------------------------------------------------------------
   // Framing
   // ------------------------------------------------------------------------
 
--- a/rtl/decoder_control.sv
+++ b/rtl/decoder_control.sv
@@ -37,6 +37,7 @@
   output logic [1:0]                 pair_index,
   output logic                       acs_init,
   output logic                       acs_step,
+  output logic                       last_step,
   output logic                       flush,
   output logic [2:0]                 keep_path,
   output logic                       restore_path,
@@ -185,6 +186,7 @@
                           && pair_count == 11'(BLOCK1_PAIRS - 1);
   assign block2_last_step  = phase == PHASE_BLOCK2 && acs_step && end_known
                           && pair_count + 11'd1 == end_pair;
+  assign last_step         = block1_last_step || block2_last_step;
 
   // ------------------------------------------------------------------------
   // Phase
--- a/rtl/port_context.sv
+++ b/rtl/port_context.sv
@@ -33,6 +33,7 @@
   input  logic [7:0]        dec_length,
   input  logic [31:0]       dec_access_address,
   input  logic [23:0]       dec_crc_received,
+  input  logic [7:0]        dec_ties,
   input  logic              pdu_valid,
   input  logic [7:0]        pdu_byte,
 
@@ -374,6 +375,11 @@
       4'd14: begin
         record_field = sync_index;
       end
+      4'd15: begin
+        if (have_candidate && (dec_outcome == OUTCOME_PASS || dec_outcome == OUTCOME_CRC)) begin
+          record_field = {24'd0, dec_ties};
+        end
+      end
       default: begin
         record_field = '0;
       end
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -37,6 +37,7 @@
   input  logic [1:0][7:0]       dec_length,
   input  logic [1:0][31:0]      dec_access_address,
   input  logic [1:0][23:0]      dec_crc_received,
+  input  logic [1:0][7:0]       dec_ties,
   input  logic [1:0]            pdu_valid,
   input  logic [1:0][7:0]       pdu_byte,
 
@@ -160,6 +161,7 @@
       .dec_length         (dec_length[p]),
       .dec_access_address (dec_access_address[p]),
       .dec_crc_received   (dec_crc_received[p]),
+      .dec_ties           (dec_ties[p]),
       .pdu_valid          (pdu_valid[p]),
       .pdu_byte           (pdu_byte[p]),
       .re_start           (re_start[p]),
--- a/rtl/tie_rule.sv
+++ b/rtl/tie_rule.sv
@@ -8,10 +8,10 @@
 );
 
   // A kit tie cell rather than a constant, so that synthesis keeps the
-  // carry input of every comparison. The change order swaps this cell for
-  // sg13g2_tielo.
-  sg13g2_tiehi u_cell (
-    .L_HI (carry)
+  // carry input of every comparison. The base revision has sg13g2_tiehi
+  // here.
+  sg13g2_tielo u_cell (
+    .L_LO (carry)
   );
 
 endmodule
