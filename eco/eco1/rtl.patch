diff -ruN a/rtl/pfx_dispatch.sv b/rtl/pfx_dispatch.sv
--- a/rtl/pfx_dispatch.sv
+++ b/rtl/pfx_dispatch.sv
@@ -22,7 +22,10 @@
   output logic [BEAT_BITS-1:0] beat_data,
   output logic [USER_BITS-1:0] beat_user,
   output logic                 beat_last,
-  input  logic [LANES-1:0]     credit_return
+  input  logic [LANES-1:0]     credit_return,
+
+  // DOCUMENT STARTS
+  output logic                 doc_start
 );
 
   // POWER-UP OF THE CHECKS
@@ -147,7 +150,33 @@
   assign beat_user  = head.user;
   assign beat_last  = head.last;
 
+  // DOCUMENT STARTS
+  // An entry turns valid in the cycle after its beat was taken, and holds the
+  // beat while it is valid. The beat opens a document if its lane has none
+  // open, and its last flag closes the document again. No pin reaches these
+  // registers, so they add no input path.
+  logic [1:0]       entry_seen;
+  logic [1:0]       entry_new;
+  logic [LANES-1:0] lane_open;
+  beat_t            taken;
+
+  assign entry_new = entry_valid & ~entry_seen;
+  assign taken     = entry_new[1] ? entry[1] : entry[0];
+
+  always_ff @(posedge clk)
+    if (!reset_n) begin
+      entry_seen <= '0;
+      lane_open  <= '0;
+      doc_start  <= 1'b0;
+    end else begin
+      entry_seen <= entry_valid;
+      if (entry_new != '0)
+        lane_open[taken.lane] <= !taken.last;
+      doc_start <= entry_new != '0 && !lane_open[taken.lane];
+    end
+
   // CHECKS
+  one_new_entry    : assert property (@(posedge clk) disable iff (!reset_acted || reset_n !== 1'b1) entry_new != 2'b11);
   no_beat_in_reset : assert property (@(posedge clk) disable iff (!reset_acted) hit_tvalid && hit_tready |-> reset_n);
   free_entry       : assert property (@(posedge clk) disable iff (!reset_acted || reset_n !== 1'b1) accept |-> !entry_valid[write_pointer]);
 
diff -ruN a/rtl/pfx_out_stage.sv b/rtl/pfx_out_stage.sv
--- a/rtl/pfx_out_stage.sv
+++ b/rtl/pfx_out_stage.sv
@@ -19,7 +19,10 @@
   // FEATURE OUTPUT
   output logic            feat_valid,
   input  logic            feat_ready,
-  output logic [127:0]    feat_data
+  output logic [127:0]    feat_data,
+
+  // DOCUMENT ENDS
+  output logic            doc_end
 );
 
   // A record holds a place from its take at the collector until it leaves the
@@ -139,6 +142,17 @@
     if (load)
       feat_data <= empty ? result : head;
 
+  // DOCUMENT ENDS
+  feature_record_t sent;
+
+  assign sent = feature_record_t'(feat_data);
+
+  always_ff @(posedge clk)
+    if (!reset_n)
+      doc_end <= 1'b0;
+    else
+      doc_end <= feat_valid && feat_ready && sent.last;
+
   // POWER-UP OF THE CHECKS
   // A check is judged from power-up on, once the core reset has been low for
   // eight cycles, the least that the interface asks of rst_n, which defines
diff -ruN a/rtl/pfx_reg_bridge.sv b/rtl/pfx_reg_bridge.sv
--- a/rtl/pfx_reg_bridge.sv
+++ b/rtl/pfx_reg_bridge.sv
@@ -18,7 +18,8 @@
   output logic        access_write,
   output logic [11:2] access_address,
   output logic [31:0] access_write_data,
-  input  logic [31:0] read_data
+  input  logic [31:0] read_data,
+  input  logic        idle
 );
 
   // REGISTER PORT SIDE
@@ -112,9 +113,25 @@
   always_ff @(posedge clk)
     answered <= request_synced && (answered || (phase[1] && port_enable));
 
+  // ID and STATUS are decoded from the registered address in the cycle that
+  // the read multiplexer takes, and join its output register here, so the
+  // multiplexer's path from access_address keeps its length.
+  localparam logic [11:2] ID_WORD     = 10'h000;
+  localparam logic [11:2] STATUS_WORD = 10'h002;
+
+  logic access_identifier;
+  logic access_status;
+
+  always_ff @(posedge clk) begin
+    access_identifier <= !access_write && access_address == ID_WORD;
+    access_status     <= !access_write && access_address == STATUS_WORD;
+  end
+
+  // read_data holds the released identifier, 32'h5046_5801
   always_ff @(posedge clk)
     if (phase[1])
-      held_data <= read_data;
+      held_data <= {read_data[31:2], read_data[1] || access_identifier,
+                    read_data[0] && !access_identifier || access_status && idle};
 
   always_ff @(posedge clk)
     acknowledge <= port_enable && request_synced && (answered || phase[1]);
diff -ruN a/rtl/pfx_status.sv b/rtl/pfx_status.sv
--- a/rtl/pfx_status.sv
+++ b/rtl/pfx_status.sv
@@ -0,0 +1,62 @@
+// Documents in flight between the hit input and the feature output, and the IDLE flag.
+module pfx_status (
+  input  logic clk,
+  input  logic reset_n,
+  input  logic doc_start,          // a document's first beat was taken
+  input  logic doc_end,            // a document's last record was taken
+  output logic idle
+);
+
+  // Starts come from the west end of the spine and ends from the east end.
+  // Each crosses half of the spine in registered stages to the counter beside
+  // the register bridge.
+  localparam int START_STAGES  = 2;
+  localparam int END_STAGES    = 2;
+  localparam int MAX_IN_FLIGHT = 96;
+  localparam int COUNT_BITS    = $clog2(MAX_IN_FLIGHT + 1);
+
+  // STAGES
+  logic [START_STAGES-1:0] start_stage;
+  logic [END_STAGES-1:0]   end_stage;
+
+  always_ff @(posedge clk)
+    if (!reset_n) begin
+      start_stage <= '0;
+      end_stage   <= '0;
+    end else begin
+      start_stage <= {start_stage[START_STAGES-2:0], doc_start};
+      end_stage   <= {end_stage[END_STAGES-2:0], doc_end};
+    end
+
+  // COUNT
+  logic [COUNT_BITS-1:0] in_flight;
+  logic [COUNT_BITS-1:0] in_flight_next;
+
+  assign in_flight_next = in_flight + COUNT_BITS'(start_stage[START_STAGES-1]) - COUNT_BITS'(end_stage[END_STAGES-1]);
+
+  always_ff @(posedge clk)
+    if (!reset_n) begin
+      in_flight <= '0;
+      idle      <= 1'b1;
+    end else begin
+      in_flight <= in_flight_next;
+      idle      <= in_flight_next == '0;
+    end
+
+  // POWER-UP OF THE CHECKS
+  logic [3:0] reset_cycles = '0;
+  logic       reset_acted;
+
+  always_ff @(posedge clk)
+    if (!reset_acted)
+      reset_cycles <= reset_n === 1'b0 ? reset_cycles + 4'd1 : 4'd0;
+
+  assign reset_acted = reset_cycles == 4'd8;
+
+  // CHECKS
+  no_underflow : assert property (@(posedge clk) disable iff (!reset_acted || reset_n !== 1'b1)
+                                  end_stage[END_STAGES-1] && !start_stage[START_STAGES-1] |-> in_flight != '0);
+  in_flight_bound : assert property (@(posedge clk) disable iff (!reset_acted || reset_n !== 1'b1)
+                                     in_flight <= COUNT_BITS'(MAX_IN_FLIGHT));
+
+endmodule
diff -ruN a/rtl/pfx_top.sv b/rtl/pfx_top.sv
--- a/rtl/pfx_top.sv
+++ b/rtl/pfx_top.sv
@@ -62,6 +62,7 @@
   logic [11:2]           access_address;
   logic [31:0]           access_write_data;
   logic [31:0]           read_data;
+  logic                  idle;
   logic [LANES-1:0]      count_valid;
   logic [LANES-1:0][7:0] count_drops;
   logic [LANES-1:0][7:0] count_order_errors;
@@ -88,7 +89,8 @@
     .access_write      (access_write),
     .access_address    (access_address),
     .access_write_data (access_write_data),
-    .read_data         (read_data)
+    .read_data         (read_data),
+    .idle              (idle)
   );
 
   pfx_config u_config (
@@ -112,6 +114,7 @@
   );
 
   // DISPATCH
+  logic                 doc_start;
   logic                 head_valid;
   logic [2:0]           head_lane;
   logic [BEAT_BITS-1:0] head_data;
@@ -147,7 +150,8 @@
     .beat_data      (head_data),
     .beat_user      (head_user),
     .beat_last      (head_last),
-    .credit_return  (column_credit[0])
+    .credit_return  (column_credit[0]),
+    .doc_start      (doc_start)
   );
 
   pfx_dispatch_column #(.COLUMN(0)) u_dispatch_column0 (
@@ -498,6 +502,7 @@
   );
 
   // SCORE AND OUTPUT
+  logic            doc_end;
   logic            result_valid;
   feature_record_t result;
 
@@ -525,7 +530,17 @@
     .result       (result),
     .feat_valid   (feat_valid),
     .feat_ready   (feat_ready),
-    .feat_data    (feat_data)
+    .feat_data    (feat_data),
+    .doc_end      (doc_end)
+  );
+
+  // STATUS
+  pfx_status u_status (
+    .clk       (clk),
+    .reset_n   (core_reset_n),
+    .doc_start (doc_start),
+    .doc_end   (doc_end),
+    .idle      (idle)
   );
 
 endmodule
