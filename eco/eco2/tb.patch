diff -ruN a/tb/pfx_tb.sv b/tb/pfx_tb.sv
--- a/tb/pfx_tb.sv
+++ b/tb/pfx_tb.sv
@@ -310,6 +310,36 @@
   longint source_blocked = 0;
   longint output_cycles = 0;
 
+  // Missing spans and gaps at the port
+  // Records are counted only while distance 65535 scores nonzero, where the
+  // scores of a missing span or gap differ from the table's.
+  bit missing_tally = 0;
+  int missing_empty = 0;
+  int missing_slot = 0;
+  int span_65535 = 0;
+  int missing_pairs = 0;
+  int gap_65535 = 0;
+  int gap_65534 = 0;
+
+  function automatic void tally_missing(input feature_t got);
+    if (!missing_tally || score(16'hFFFF, table_model) == 16'd0)
+      return;
+    if (got.span == 16'hFFFF) begin
+      if (got.merged == '0)
+        missing_empty++;
+      else if (int'(got.coverage) < $countones(active.slot_enable))
+        missing_slot++;
+      else
+        span_65535++;
+    end
+    if (got.merged != '0 && got.pair_hits == '0)
+      missing_pairs++;
+    else if (got.pair_hits != '0 && got.min_gap == 16'hFFFF)
+      gap_65535++;
+    else if (got.pair_hits != '0 && got.min_gap == 16'hFFFE)
+      gap_65534++;
+  endfunction
+
   // Documents in flight at the ports
   // A document is in flight from its first beat to its last record. IDLE must
   // read low from the IDLE_LAG-th cycle after the oldest one began and in the
@@ -630,6 +660,8 @@
       fail($sformatf("record %0d of document %04h (%0d settings):\n  expected %s\n  got      %s%s",
                      doc.matched, doc.doc_id, doc.candidate_lengths.size(), show(expected), show(got), tables));
     end
+    else
+      tally_missing(got);
     doc.matched++;
     doc.merged_total += int'(got.merged);
     if (!got.last)
@@ -2234,6 +2266,7 @@
     endtask
 
     task automatic test_resets();
+      segment_t entries [SEGMENTS];
       logic [31:0] result;
       bit abandoned;
       shape_t shape;
@@ -2243,6 +2276,8 @@
       feat_ready_percent = 80;
 
       // Known non-reset state
+      realistic_table(entries);
+      write_table(entries);
       settings = '{slot_enable: 8'h7E, pair_enable: 7'h33, gap_limit: 16'h1234};
       commit_settings(settings);
       write_register(ADDRESS_COUNTERS + 12'h014, 32'hCAFE_0001);
@@ -3114,6 +3149,256 @@
       $display("documents in flight at the ports: at most %0d", in_flight_peak);
     endtask
 
+    // MISSING SPANS AND GAPS
+    // Distance 65535 always reads entry 31. Its segment starts at 0xFF00 here
+    // with a slope of one, so distances 65533 to 65535 score apart and above
+    // zero.
+    function automatic void missing_table(ref segment_t entries[SEGMENTS]);
+      realistic_table(entries);
+      entries[SEGMENTS - 1].breakpoint = 16'hFF00;
+      entries[SEGMENTS - 1].slope = 32'h0001_0000;
+      entries[SEGMENTS - 1].offset = 16'($urandom_range(16'h8000, 16'h1000));
+    endfunction
+
+    // Positions coded as {slot, field, offset}
+    function automatic int coded(input int slot, input int field, input int offset);
+      return (slot << 20) | (field << 16) | offset;
+    endfunction
+
+    function automatic void send_positions(input int lane, input int positions[$]);
+      beat_t queue [$];
+      logic [255:0] bits;
+      int key;
+      positions.sort();
+      bits = '0;
+      key = -1;
+      foreach (positions[index]) begin
+        if (positions[index] >> 8 != key && key >= 0) begin
+          queue.push_back(make_beat(lane, key >> 12, (key >> 8) & 15, key & 255, bits, 1'b0));
+          bits = '0;
+        end
+        key = positions[index] >> 8;
+        bits[positions[index] & 255] = 1'b1;
+      end
+      if (key >= 0)
+        queue.push_back(make_beat(lane, key >> 12, (key >> 8) & 15, key & 255, bits, 1'b0));
+      close_document(lane, queue);
+    endfunction
+
+    // Slot 0 at offset 0 and slot 1 at each distance, one field each
+    function automatic void send_distances(input int lane, input int distances[$]);
+      int positions [$];
+      foreach (distances[index]) begin
+        positions.push_back(coded(0, index, 0));
+        positions.push_back(coded(1, index, distances[index]));
+      end
+      send_positions(lane, positions);
+    endfunction
+
+    // Slot s at offsets 8i + s, so every pair hit is a gap of one
+    function automatic void send_pairs(input int lane, input int counts[SLOTS]);
+      int positions [$];
+      for (int slot = 0; slot < SLOTS; slot++)
+        for (int index = 0; index < counts[slot]; index++)
+          positions.push_back(coded(slot, 0, 8 * index + slot));
+      send_positions(lane, positions);
+    endfunction
+
+    // Positions near both ends of the offset range, with some slots absent
+    function automatic void send_far(input int lane);
+      int positions [$];
+      repeat ($urandom_range(3, 1)) begin
+        int field;
+        field = $urandom_range(15, 0);
+        for (int slot = 0; slot < SLOTS; slot++) begin
+          if ($urandom_range(4, 0) == 0)
+            continue;
+          repeat ($urandom_range(3, 1)) begin
+            int offset;
+            case ($urandom_range(4, 0))
+              0:       offset = $urandom_range(2, 0);
+              1:       offset = 65535 - $urandom_range(2, 0);
+              2:       offset = $urandom_range(300, 0);
+              3:       offset = 65535 - $urandom_range(300, 0);
+              default: offset = $urandom_range(65535, 0);
+            endcase
+            positions.push_back(coded(slot, field, offset));
+          end
+        end
+      end
+      send_positions(lane, positions);
+    endfunction
+
+    task automatic use_settings(input logic [7:0] slot_enable, input logic [6:0] pair_enable,
+                                input logic [15:0] gap_limit);
+      wait_quiet(20000);
+      commit_settings('{slot_enable: slot_enable, pair_enable: pair_enable, gap_limit: gap_limit});
+    endtask
+
+    task automatic missing_directed();
+      beat_t queue [$];
+      int positions [$];
+      int counts [SLOTS];
+      int near [$];
+
+      // Four terms, slot 3 absent from fields 0 and 2
+      use_settings(8'h0F, 7'h7F, 16'd16);
+      for (int slot = 0; slot < 3; slot++)
+        positions.push_back(coded(slot, 0, 100 + 3 * slot));
+      for (int slot = 0; slot < 4; slot++)
+        positions.push_back(coded(slot, 1, 40 + 5 * slot));
+      positions.push_back(coded(3, 2, 7));
+      positions.push_back(coded(5, 2, 9));
+      send_positions(1, positions);
+      positions.delete();
+      for (int slot = 0; slot < 3; slot++)
+        positions.push_back(coded(slot, 4, 2000 + slot));
+      send_positions(2, positions);
+      positions.delete();
+
+      // Empty documents: no position, disabled slots only, an order error alone
+      send_positions(3, positions);
+      positions = '{coded(6, 0, 5), coded(7, 3, 60000)};
+      send_positions(4, positions);
+      positions.delete();
+      queue.push_back(make_beat(5, 12, 0, 0, random_bits(6, 256), 1'b1));
+      close_document(5, queue);
+
+      // Pair hits of 256 with every term present
+      counts = '{96, 96, 96, 64, 0, 0, 0, 0};
+      send_pairs(6, counts);
+
+      // No pair hit with every term present
+      use_settings(8'h0F, 7'h00, 16'd16);
+      counts = '{3, 3, 3, 3, 0, 0, 0, 0};
+      send_pairs(7, counts);
+      use_settings(8'h0F, 7'h7F, 16'd0);
+      send_pairs(0, counts);
+
+      // Pair hits of 512, then no slot enabled
+      use_settings(8'h7F, 7'h7F, 16'd16);
+      counts = '{96, 96, 96, 96, 96, 96, 32, 0};
+      send_pairs(1, counts);
+      use_settings(8'h00, 7'h7F, 16'd16);
+      send_document(2, default_shape());
+
+      // Spans and gaps up to 65535 against three gap limits
+      near = '{16'h00FF, 16'h7FFF, 16'hBFFF, 16'hFEFF, 16'hFF00, 16'hFFFD, 16'hFFFE, 16'hFFFF};
+      for (int round = 0; round < 3; round++) begin
+        case (round)
+          0:       use_settings(8'h03, 7'h01, 16'hFFFF);
+          1:       use_settings(8'h03, 7'h01, 16'hFFFE);
+          default: use_settings(8'h03, 7'h7F, 16'd16);
+        endcase
+        send_distances(round + 3, near);
+
+        // Covering span 65535 in reverse slot order, gap 65534 from offset 1,
+        // a gap of 65535 at span 0, and slot 1 absent
+        positions = '{coded(1, 0, 0), coded(0, 0, 65535), coded(0, 1, 1), coded(1, 1, 65535),
+                      coded(0, 2, 0), coded(0, 2, 65535), coded(1, 2, 65535), coded(0, 3, 65535)};
+        send_positions(round + 4, positions);
+      end
+
+      // Three terms over exactly 65535 with two real gaps
+      use_settings(8'h07, 7'h03, 16'hFFFF);
+      positions = '{coded(0, 5, 0), coded(1, 5, 30000), coded(2, 5, 65535)};
+      send_positions(7, positions);
+      wait_quiet(20000);
+    endtask
+
+    // Random settings and traffic, with documents reaching both ends of the range
+    task automatic missing_random(input int rounds);
+      source_random_lane = 1;
+      source_percent = 80;
+      feat_ready_percent = 80;
+      for (int round = 0; round < rounds; round++) begin
+        settings_t settings;
+        settings = random_settings();
+        if (round % 2 == 1)
+          settings.gap_limit = 16'hFFFF;
+        wait_quiet(20000);
+        commit_settings(settings);
+        for (int lane = 0; lane < LANES; lane++) begin
+          send_document(lane, random_shape(20));
+          send_far(lane);
+        end
+      end
+      wait_quiet(20000);
+      source_random_lane = 0;
+      source_percent = 100;
+      feat_ready_percent = 100;
+    endtask
+
+    task automatic missing_traffic();
+      for (int lane = 0; lane < LANES; lane++) begin
+        send_far(lane);
+        send_document(lane, random_shape(20));
+      end
+    endtask
+
+    task automatic test_missing_scores();
+      segment_t entries [SEGMENTS];
+      check_register(ADDRESS_ID);
+      missing_tally = 1;
+      missing_table(entries);
+      write_table(entries);
+      source_obeys = 1;
+      source_enable = 1;
+      missing_directed();
+
+      // Random tables
+      for (int round = 0; round < 3; round++) begin
+        random_table(entries);
+        write_table(entries);
+        missing_random(2);
+      end
+
+      // Core reset in mid-traffic, which clears the table
+      missing_table(entries);
+      write_table(entries);
+      feat_ready_percent = 80;
+      missing_traffic();
+      wait_cycles($urandom_range(400, 100));
+      core_reset(8);
+      check_after_core_reset();
+      missing_traffic();
+      wait_quiet(20000);
+      write_table(entries);
+      commit_settings(random_settings());
+      missing_traffic();
+      wait_quiet(20000);
+
+      // Register reset in mid-traffic, which keeps it
+      missing_traffic();
+      wait_cycles($urandom_range(300, 100));
+      register_reset(4);
+      check_settings_registers();
+      missing_traffic();
+      wait_quiet(20000);
+
+      // Both resets, released together
+      missing_traffic();
+      wait_cycles($urandom_range(400, 100));
+      #(reg_period_ns * ($urandom_range(80, 20) / 100.0));
+      reg_rst_n = 1'b0;
+      #(reg_period_ns * 4 - period_ns * 8);
+      rst_n = 1'b0;
+      #(period_ns * 8);
+      rst_n = 1'b1;
+      reg_rst_n = 1'b1;
+      check_after_core_reset();
+      write_table(entries);
+      missing_directed();
+      feat_ready_percent = 100;
+      check_counters();
+
+      $display("missing scores: %0d empty records, %0d fields with a term absent, %0d covering spans of 65535, %0d fields with no pair hit, %0d gaps of 65535, %0d of 65534",
+               missing_empty, missing_slot, span_65535, missing_pairs, gap_65535, gap_65534);
+      if (missing_empty == 0 || missing_slot == 0 || span_65535 == 0 || missing_pairs == 0 || gap_65535 == 0 ||
+          gap_65534 == 0)
+        fail("bench error: a case of the missing scores did not reach the port");
+    endtask
+
   endclass
 
   // RUN
@@ -3138,6 +3423,7 @@
       "merge":        sequences.test_merge();
       "table_write":  sequences.test_table_write();
       "status":       sequences.test_status();
+      "missing_scores": sequences.test_missing_scores();
       default:        fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ruN a/tb/pfx_tb_pkg.sv b/tb/pfx_tb_pkg.sv
--- a/tb/pfx_tb_pkg.sv
+++ b/tb/pfx_tb_pkg.sv
@@ -7,7 +7,7 @@
   localparam int SLOT_POSITIONS = 96;
   localparam int SEGMENTS       = 32;
 
-  localparam logic [31:0] ID_VALUE     = 32'h5046_5802;
+  localparam logic [31:0] ID_VALUE     = 32'h5046_5803;
   localparam logic [31:0] PARAMS_VALUE = 32'h0000_0808;
 
   // TYPES
@@ -122,8 +122,8 @@
     feature.coverage     = record.coverage;
     feature.drops        = record.drops;
     feature.order_errors = record.order_errors;
-    feature.span_score   = score(span_distance, table_entries);
-    feature.gap_score    = score(gap_distance, table_entries);
+    feature.span_score   = (record.span == 16'hFFFF) ? 16'd0 : score(span_distance, table_entries);
+    feature.gap_score    = (record.pair_hits == '0) ? 16'd0 : score(gap_distance, table_entries);
     return feature;
   endfunction
 
@@ -620,6 +620,13 @@
         table_entries[k].slope = 32'($signed(16'($urandom)));
       table_entries[k].offset = 16'($urandom);
     end
+
+    // Distance 65535 always reads entry 31. A nonzero score there tells a
+    // missing span or gap from a scored one.
+    while (score(16'hFFFF, table_entries) == 16'd0) begin
+      table_entries[SEGMENTS - 1].slope = 32'($signed(16'($urandom)));
+      table_entries[SEGMENTS - 1].offset = 16'($urandom);
+    end
   endfunction
 
 endpackage
