diff -ruN a/rtl/pfx_reg_bridge.sv b/rtl/pfx_reg_bridge.sv
--- a/rtl/pfx_reg_bridge.sv
+++ b/rtl/pfx_reg_bridge.sv
@@ -127,11 +127,12 @@
     access_status     <= !access_write && access_address == STATUS_WORD;
   end
 
-  // read_data holds the released identifier, 32'h5046_5801
+  // read_data holds the released identifier, 32'h5046_5801, and bit 1 of
+  // the identifier's read makes it 32'h5046_5803
   always_ff @(posedge clk)
     if (phase[1])
       held_data <= {read_data[31:2], read_data[1] || access_identifier,
-                    read_data[0] && !access_identifier || access_status && idle};
+                    read_data[0] || access_status && idle};
 
   always_ff @(posedge clk)
     acknowledge <= port_enable && request_synced && (answered || phase[1]);
diff -ruN a/rtl/pfx_score.sv b/rtl/pfx_score.sv
--- a/rtl/pfx_score.sv
+++ b/rtl/pfx_score.sv
@@ -144,6 +144,14 @@
   // RESULT
   assign result_valid = valid[4];
 
-  assign result = {features[4], score[SPAN], score[GAP]};
+  // A span of all ones has no covering span (or one of exactly 65535), and a
+  // field without pair hits has no gap, so neither reads the table.
+  logic span_missing;
+  logic gap_missing;
+
+  assign span_missing = features[4].span == '1;
+  assign gap_missing  = features[4].pair_hits == '0;
+
+  assign result = {features[4], span_missing ? 16'd0 : score[SPAN], gap_missing ? 16'd0 : score[GAP]};
 
 endmodule
