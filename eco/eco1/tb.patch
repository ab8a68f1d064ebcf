diff -ruN a/tb/pfx_tb.sv b/tb/pfx_tb.sv
--- a/tb/pfx_tb.sv
+++ b/tb/pfx_tb.sv
@@ -101,6 +101,7 @@
   // REGISTER ADDRESSES
   localparam logic [11:0] ADDRESS_ID          = 12'h000;
   localparam logic [11:0] ADDRESS_PARAMS      = 12'h004;
+  localparam logic [11:0] ADDRESS_STATUS      = 12'h008;
   localparam logic [11:0] ADDRESS_SLOT_ENABLE = 12'h010;
   localparam logic [11:0] ADDRESS_PAIR_ENABLE = 12'h014;
   localparam logic [11:0] ADDRESS_GAP_LIMIT   = 12'h018;
@@ -212,6 +213,12 @@
   int     last_reset_edges = 0;
   bit     checks_on = 0;
 
+  // Register access in progress, seen from the clk domain
+  bit      request_forwarded = 0;
+  realtime forward_time = 0.0;
+  bit      sample_known = 0;
+  longint  sample_cycle = 0;
+
   always @(posedge clk) begin
     cycle++;
     if (!rst_n) begin
@@ -224,6 +231,16 @@
       low_edges = 0;
       high_edges++;
     end
+
+    // The bridge's first synchronizer stage takes the forwarded request at
+    // the first edge after it. The second stage, the command register and the
+    // access cycle follow, and the read data is taken in the fourth cycle
+    // after this one, as cycle counts them (a beat taken at an edge is in the
+    // cycle that the edge ends).
+    if (request_forwarded && !sample_known && $realtime > forward_time) begin
+      sample_known = 1;
+      sample_cycle = cycle + 4;
+    end
   end
 
   // Source and sink settings
@@ -293,6 +310,31 @@
   longint source_blocked = 0;
   longint output_cycles = 0;
 
+  // Documents in flight at the ports
+  // A document is in flight from its first beat to its last record. IDLE must
+  // read low from the IDLE_LAG-th cycle after the oldest one began and in the
+  // cycles before IDLE_RISE_MIN after a last record. IDLE_RISE_MAX is the
+  // bench's own bound on the rise, which the interface note leaves open.
+  localparam int MAX_IN_FLIGHT = 96;
+  localparam int IDLE_LAG = 5;
+  localparam int IDLE_RISE_MIN = 4;
+  localparam int IDLE_RISE_MAX = 8;
+
+  int     docs_in_flight = 0;
+  int     in_flight_peak = 0;
+  longint last_busy_cycle = -1000;
+  longint last_end_cycle = -1000;
+  int     core_flushes = 0;
+
+  // In the sample cycle of the register access in progress
+  bit      sample_taken = 0;
+  document sample_oldest = null;
+  longint  sample_last_end = -1000;
+  int      sample_flushes = 0;
+
+  in_flight_bound : assert property (@(posedge clk) disable iff (!checks_on) docs_in_flight <= MAX_IN_FLIGHT)
+    else fail($sformatf("%0d documents in flight at the ports, more than %0d", docs_in_flight, MAX_IN_FLIGHT));
+
   function automatic bit lane_busy(input int lane);
     return building[lane] != null || expected_docs[lane].size() > 0;
   endfunction
@@ -408,6 +450,10 @@
       building[lane] = new(lane, beat.user[31:16]);
       building[lane].first_time = $realtime - period_ns / 2.0;
       first_beat_cycle[lane] = cycle;
+      building[lane].first_cycle = cycle;
+      docs_in_flight++;
+      if (docs_in_flight > in_flight_peak)
+        in_flight_peak = docs_in_flight;
     end
     building[lane].add_beat(beat);
     if (beat.last) begin
@@ -591,6 +637,10 @@
 
     // Document answered
     void'(expected_docs[lane].pop_front());
+    doc.answered = 1;
+    docs_in_flight--;
+    last_busy_cycle = cycle;
+    last_end_cycle = cycle;
     drop_counter[lane] += longint'(got.drops);
     if (drop_counter[lane] > 64'hFFFF_FFFF)
       drop_counter[lane] = 64'hFFFF_FFFF;
@@ -625,9 +675,30 @@
       last_record_valid[lane] = 0;
     end
     presenting = 0;
+    docs_in_flight = 0;
+    core_flushes++;
+    // IDLE is high as the reset ends, with no rise time after the last document
+    if (last_busy_cycle > cycle - IDLE_RISE_MAX - 1)
+      last_busy_cycle = cycle - IDLE_RISE_MAX - 1;
     reset_registers();
   endfunction
 
+  function automatic document oldest_in_flight();
+    document oldest;
+    oldest = null;
+    for (int lane = 0; lane < LANES; lane++) begin
+      document doc;
+      doc = (expected_docs[lane].size() > 0) ? expected_docs[lane][0] : building[lane];
+      if (doc == null)
+        continue;
+      if (oldest == null)
+        oldest = doc;
+      else if (doc.first_cycle < oldest.first_cycle)
+        oldest = doc;
+    end
+    return oldest;
+  endfunction
+
   function automatic beat_t idle_beat();
     beat_t beat;
     beat.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
@@ -684,6 +755,16 @@
     if (edge_in_reset)
       ready_check = 0;
 
+    // Documents in flight in the sample cycle of a register read
+    if (docs_in_flight > 0)
+      last_busy_cycle = cycle;
+    if (sample_known && !sample_taken && cycle >= sample_cycle) begin
+      sample_taken = 1;
+      sample_oldest = oldest_in_flight();
+      sample_last_end = last_end_cycle;
+      sample_flushes = core_flushes;
+    end
+
     // Obeying source keeps the skid empty
     if (checks_on && ready_check && source_obeys && !edge_in_reset && hit_tready !== 1'b1)
       fail("hit_tready low while the source obeys hit_lane_ready");
@@ -806,6 +887,7 @@
   int          accesses_done = 0;
   logic [31:0] access_result [int];
   bit          access_abandoned [int];
+  longint      access_sample [int];
 
   int      reg_low_edges = 0;
   int      reg_high_edges = 0;
@@ -836,8 +918,41 @@
       reg_low_edges = 0;
       reg_high_edges++;
     end
+
+    // The bridge forwards the request at this edge
+    if (reg_state == REG_REQUEST && !request_forwarded) begin
+      request_forwarded = 1;
+      forward_time = $realtime;
+    end
   end
 
+  // IDLE against the documents in flight around the sample cycle
+  // A core reset in between makes the read run again after it, so only the
+  // rule for a busy read holds then.
+  function automatic void judge_status(input logic [31:0] data);
+    bit held;
+    bit lagging;
+    bit rising;
+    bit may_low;
+    held = sample_taken && sample_flushes == core_flushes;
+    lagging = 0;
+    if (held && sample_oldest != null)
+      lagging = !sample_oldest.answered && sample_oldest.first_cycle <= sample_cycle - IDLE_LAG;
+    rising = held && sample_last_end > sample_cycle - IDLE_RISE_MIN;
+    may_low = last_busy_cycle >= sample_cycle - IDLE_RISE_MAX;
+    if ($isunknown(data) || data[31:1] !== 31'd0)
+      fail($sformatf("STATUS reads %08h", data));
+    else if (data[0] && lagging)
+      fail($sformatf("STATUS reads IDLE in cycle %0d with lane %0d document %04h in flight since cycle %0d",
+                     sample_cycle, sample_oldest.lane, sample_oldest.doc_id, sample_oldest.first_cycle));
+    else if (data[0] && rising)
+      fail($sformatf("STATUS reads IDLE in cycle %0d after a last record in cycle %0d",
+                     sample_cycle, sample_last_end));
+    else if (!data[0] && !may_low)
+      fail($sformatf("STATUS reads busy in cycle %0d with no document in flight since cycle %0d",
+                     sample_cycle, last_busy_cycle));
+  endfunction
+
   always @(negedge rst_n)
     core_reset_time = $realtime;
 
@@ -876,6 +991,9 @@
           reg_wdata = reg_current.data;
           reg_request_time = $realtime;
           access_start_cycle = cycle;
+          request_forwarded = 0;
+          sample_known = 0;
+          sample_taken = 0;
           reg_wait = 0;
           reg_state = REG_REQUEST;
           if (reg_current.write && {reg_current.address[11:2], 2'b00} == ADDRESS_COMMIT) begin
@@ -917,6 +1035,10 @@
           access_cycles = cycle - access_start_cycle;
           if (reg_current.write && table_word(reg_current.address) && table_changes.size() > 0)
             table_changes[table_changes.size() - 1].end_time = $realtime;
+          if (!reg_current.write && {reg_current.address[11:2], 2'b00} == ADDRESS_STATUS) begin
+            access_sample[ticket] = sample_cycle;
+            judge_status(reg_rdata);
+          end
           if (reg_current.write) begin
             if (reg_rdata !== 32'd0)
               fail($sformatf("reg_rdata %08h after a write to %03h", reg_rdata, reg_current.address));
@@ -994,6 +1116,30 @@
       access(1'b0, address, 32'd0, result, abandoned);
     endtask
 
+    task automatic read_status(output logic [31:0] result, output longint sample);
+      int ticket;
+      bit abandoned;
+      ticket = accesses_issued;
+      access(1'b0, jitter(ADDRESS_STATUS), 32'd0, result, abandoned);
+      sample = access_sample.exists(ticket) ? access_sample[ticket] : -1;
+      access_sample.delete(ticket);
+    endtask
+
+    // STATUS is judged against the documents in flight as it is read
+    task automatic check_status();
+      logic [31:0] result;
+      longint sample;
+      read_status(result, sample);
+    endtask
+
+    task automatic expect_status(input bit idle, input string when);
+      logic [31:0] result;
+      longint sample;
+      read_status(result, sample);
+      if (result !== {31'd0, idle})
+        fail($sformatf("STATUS reads %08h %s, expected %08h", result, when, {31'd0, idle}));
+    endtask
+
     task automatic check_register(input logic [11:0] address);
       logic [31:0] result;
       logic [31:0] expected;
@@ -1036,6 +1182,7 @@
     task automatic check_settings_registers();
       check_register(ADDRESS_ID);
       check_register(ADDRESS_PARAMS);
+      check_status();
       check_register(ADDRESS_SLOT_ENABLE);
       check_register(ADDRESS_PAIR_ENABLE);
       check_register(ADDRESS_GAP_LIMIT);
@@ -1166,6 +1313,14 @@
       reg_low_edges = 0;
       reg_high_edges = 0;
       reg_checks_on = 0;
+      docs_in_flight = 0;
+      in_flight_peak = 0;
+      last_busy_cycle = -1000;
+      last_end_cycle = -1000;
+      core_flushes = 0;
+      request_forwarded = 0;
+      sample_known = 0;
+      sample_taken = 0;
       wait_cycles(12);
       @(negedge reg_clk);
       #(reg_period_ns * 0.3);
@@ -2288,6 +2443,7 @@
       write_register(jitter(ADDRESS_GAP_LIMIT), $urandom);
       write_register(jitter(ADDRESS_ID), $urandom);
       write_register(jitter(ADDRESS_PARAMS), $urandom);
+      write_register(jitter(ADDRESS_STATUS), $urandom);
       write_register(jitter(ADDRESS_EPOCH), $urandom);
       write_register(jitter(ADDRESS_ACTIVE_SLOT), $urandom);
       write_register(jitter(ADDRESS_ACTIVE_PAIR), $urandom);
@@ -2307,7 +2463,7 @@
       check_table();
 
       // Unlisted addresses read zero and ignore writes
-      unlisted = '{12'h008, 12'h00C, 12'h030, 12'h034, 12'h03C, 12'h040, 12'h080, 12'h0FC, 12'h140, 12'h144,
+      unlisted = '{12'h00C, 12'h030, 12'h034, 12'h03C, 12'h040, 12'h080, 12'h0FC, 12'h140, 12'h144,
                    12'h180, 12'h200, 12'h3FC, 12'h600, 12'h604, 12'h700, 12'h800, 12'hA00, 12'hC10, 12'hFFC};
       for (int index = 0; index < 6; index++)
         unlisted.push_back(12'h140 + 12'($urandom_range(12'h2BF, 0)) & 12'hFFC);
@@ -2617,6 +2773,347 @@
                table_old_records, table_new_records);
     endtask
 
+    // STATUS
+    // Every queued beat taken, so every open document has its last beat in
+    task automatic wait_sent(input int limit);
+      int waited;
+      bit pending;
+      waited = 0;
+      forever begin
+        pending = presenting;
+        for (int lane = 0; lane < LANES; lane++)
+          pending |= source_queue[lane].size() > 0 || building[lane] != null;
+        if (!pending || waited >= limit)
+          break;
+        wait_cycles(1);
+        waited++;
+      end
+      if (pending)
+        fail($sformatf("queued beats not taken in %0d cycles", limit));
+    endtask
+
+    // Register port free, at a rising reg_clk edge, so that a read asked for
+    // now is requested at the next falling edge
+    task automatic wait_register_free();
+      do
+        @(posedge reg_clk);
+      while (reg_state != REG_IDLE || access_queue.size() > 0);
+    endtask
+
+    task automatic wait_first_beat(input int lane);
+      int waited;
+      waited = 0;
+      while (building[lane] == null && waited < 200) begin
+        wait_cycles(1);
+        waited++;
+      end
+      if (building[lane] == null)
+        fail($sformatf("first beat of lane %0d not taken", lane));
+    endtask
+
+    // First beat and read swept across each other
+    // The document stays open until the read is done, so only the lag can
+    // leave IDLE high. Steps 0 to 11 send the beat after the request, the
+    // later ones before it, and the sweep runs twice.
+    task automatic status_lag();
+      beat_t queue [$];
+      logic [31:0] result;
+      longint sample;
+      int low_from;
+      int high_to;
+      int nearest;
+      int farthest;
+
+      // Read five cycles after the handshake
+      slot_run(0, 1, 0, 0, 1, 6, queue);
+      queue_beats(0, queue);
+      queue.delete();
+      wait_first_beat(0);
+      wait_cycles(IDLE_LAG);
+      expect_status(0, "with a document open for five cycles");
+      queue.push_back(make_beat(0, 2, 0, 0, random_bits(5, 256), 1'b1));
+      close_document(0, queue);
+      wait_quiet(2000);
+      wait_cycles(IDLE_RISE_MAX);
+      expect_status(1, "after the last record");
+
+      // Sweep
+      low_from = 1000;
+      high_to = -1000;
+      nearest = 1000;
+      farthest = -1000;
+      for (int point = 0; point < 40; point++) begin
+        int lane;
+        int step;
+        int distance;
+        lane = point % LANES;
+        step = point % 20;
+        slot_run(lane, 1, 0, 0, 1, 6, queue);
+        wait_register_free();
+        fork
+          begin
+            wait_cycles((step < 12) ? step : 0);
+            queue_beats(lane, queue);
+          end
+          begin
+            wait_cycles((step < 12) ? 0 : step - 11);
+            read_status(result, sample);
+          end
+        join
+        queue.delete();
+        wait_first_beat(lane);
+        if (building[lane] == null)
+          break;
+        distance = int'(sample - building[lane].first_cycle);
+        if (distance < nearest)
+          nearest = distance;
+        if (distance > farthest)
+          farthest = distance;
+        if (result[0] && distance > high_to)
+          high_to = distance;
+        if (!result[0] && distance < low_from)
+          low_from = distance;
+        queue.push_back(make_beat(lane, 2, 0, 0, random_bits(5, 256), 1'b1));
+        close_document(lane, queue);
+        wait_quiet(2000);
+        wait_cycles(IDLE_RISE_MAX);
+        expect_status(1, "after the last record");
+      end
+      $display("IDLE read low from %0d cycles after a first beat and high up to %0d, over %0d to %0d",
+               low_from, high_to, nearest, farthest);
+      if (nearest > 1 || farthest < IDLE_LAG + 2)
+        fail($sformatf("bench error: the sweep covered %0d to %0d cycles", nearest, farthest));
+    endtask
+
+    // Last record and read swept across each other
+    task automatic status_rise();
+      beat_t queue [$];
+      logic [31:0] result;
+      longint sample;
+      int high_from;
+      int low_to;
+      high_from = 1000;
+      low_to = -1000;
+      for (int point = 0; point < 20; point++) begin
+        int lane;
+        int distance;
+        int waited;
+        lane = point % LANES;
+        feat_stall = 1;
+        queue.push_back(make_beat(lane, 3, 0, 0, random_bits(4, 256), 1'b1));
+        close_document(lane, queue);
+        waited = 0;
+        while (feat_valid !== 1'b1 && waited < 500) begin
+          wait_cycles(1);
+          waited++;
+        end
+        wait_register_free();
+        fork
+          begin
+            wait_cycles((point < 12) ? point : 0);
+            feat_stall = 0;
+          end
+          begin
+            wait_cycles((point < 12) ? 0 : point - 11);
+            read_status(result, sample);
+          end
+        join
+        wait_quiet(2000);
+        distance = int'(sample - last_record_cycle[lane]);
+        if (result[0] && distance < high_from)
+          high_from = distance;
+        if (!result[0] && distance > low_to)
+          low_to = distance;
+      end
+      $display("IDLE read high from %0d cycles after the last record and low up to %0d", high_from, low_to);
+    endtask
+
+    // Output held for 1,000 cycles behind complete documents on every lane
+    task automatic status_stall();
+      longint held_until;
+      int reads;
+      feat_stall = 1;
+      for (int lane = 0; lane < LANES; lane++)
+        send_document(lane, random_shape(20));
+      wait_sent(5000);
+      held_until = cycle + 1000;
+      reads = 0;
+      while (cycle < held_until) begin
+        expect_status(0, "while the output is held");
+        reads++;
+      end
+      $display("STATUS read busy %0d times while the output was held for 1000 cycles", reads);
+      feat_stall = 0;
+      wait_quiet(20000);
+      wait_cycles(IDLE_RISE_MAX);
+      expect_status(1, "after the held records left");
+    endtask
+
+    // One-beat documents until the input stops
+    // Every lane is filled while the source obeys hit_lane_ready. The source
+    // then ignores it, so the skid fills too and hit_tready falls. A beat of
+    // slot 8 or above is an order error, which the lane finishes fastest.
+    task automatic status_bound();
+      beat_t queue [$];
+      int low_cycles;
+      int waited;
+      feat_stall = 1;
+      for (int round = 0; round < 24; round++)
+        for (int lane = 0; lane < LANES; lane++) begin
+          queue.push_back(make_beat(lane, $urandom_range(15, 0), 0, 0, random_bits($urandom_range(4, 0), 256), 1'b1));
+          close_document(lane, queue);
+        end
+      low_cycles = 0;
+      waited = 0;
+      while (low_cycles < 100 && waited < 20000) begin
+        wait_cycles(1);
+        waited++;
+        low_cycles = (hit_lane_ready === 8'd0) ? low_cycles + 1 : 0;
+      end
+      source_obeys = 0;
+      source_random_lane = 1;
+      low_cycles = 0;
+      while (low_cycles < 200 && waited < 20000) begin
+        wait_cycles(1);
+        waited++;
+        low_cycles = (hit_tready === 1'b0) ? low_cycles + 1 : 0;
+      end
+      if (low_cycles < 200)
+        fail("hit_tready did not stay low behind the held output");
+      expect_status(0, "with the input and the output held");
+      $display("%0d documents in flight at the ports with hit_tready held low, at most %0d allowed",
+               docs_in_flight, MAX_IN_FLIGHT);
+      feat_stall = 0;
+      wait_quiet(20000);
+      source_obeys = 1;
+      source_random_lane = 0;
+      wait_cycles(IDLE_RISE_MAX);
+      expect_status(1, "after the one-beat documents");
+    endtask
+
+    // Each reset at its minimum length in mid-traffic
+    task automatic status_resets();
+      source_enable = 1;
+      feat_ready_percent = 80;
+
+      // Core reset alone
+      start_traffic(3);
+      wait_cycles($urandom_range(400, 100));
+      core_reset(8);
+      expect_status(1, "in the first cycle after a core reset");
+      check_after_core_reset();
+
+      // Register reset alone, in traffic, with documents held and with none
+      start_traffic(2);
+      wait_cycles($urandom_range(300, 100));
+      register_reset(4);
+      check_status();
+      wait_quiet(20000);
+      wait_cycles(IDLE_RISE_MAX);
+      expect_status(1, "after the documents around a register reset");
+      feat_stall = 1;
+      start_traffic(2);
+      wait_sent(5000);
+      register_reset(4);
+      expect_status(0, "after a register reset with documents held");
+      feat_stall = 0;
+      wait_quiet(20000);
+      wait_cycles(IDLE_RISE_MAX);
+      expect_status(1, "after the held documents");
+      register_reset(4);
+      expect_status(1, "after a register reset with nothing in flight");
+      check_settings_registers();
+
+      // Both resets, released together
+      start_traffic(3);
+      wait_cycles($urandom_range(400, 100));
+      #(reg_period_ns * ($urandom_range(80, 20) / 100.0));
+      reg_rst_n = 1'b0;
+      #(reg_period_ns * 4 - period_ns * 8);
+      rst_n = 1'b0;
+      #(period_ns * 8);
+      rst_n = 1'b1;
+      reg_rst_n = 1'b1;
+      expect_status(1, "in the first cycle after both resets");
+      check_after_core_reset();
+      feat_ready_percent = 100;
+    endtask
+
+    // Documents not yet begun are taken back, and open ones run to their last beat
+    function automatic void stop_source();
+      for (int lane = 0; lane < LANES; lane++) begin
+        bit open;
+        int keep;
+        open = building[lane] != null || (presenting && int'(presented.dest) == lane);
+        if (presenting && int'(presented.dest) == lane && presented.last)
+          open = 0;
+        keep = 0;
+        if (open) begin
+          while (keep < source_queue[lane].size() && !source_queue[lane][keep].last)
+            keep++;
+          keep++;
+        end
+        while (source_queue[lane].size() > keep)
+          void'(source_queue[lane].pop_back());
+      end
+    endfunction
+
+    // Score table written as the interface note asks
+    task automatic status_table_write();
+      segment_t entries [SEGMENTS];
+      logic [31:0] result;
+      longint sample;
+      int polls;
+      source_enable = 1;
+      source_percent = 70;
+      source_random_lane = 1;
+      feat_ready_percent = 70;
+      for (int round = 0; round < 2; round++) begin
+        start_traffic(4);
+        wait_cycles($urandom_range(700, 20));
+        stop_source();
+        wait_sent(5000);
+        wait_cycles(IDLE_LAG);
+        polls = 0;
+        result = '0;
+        while (result[0] !== 1'b1 && polls < 1000) begin
+          read_status(result, sample);
+          polls++;
+        end
+        if (result[0] !== 1'b1)
+          fail("STATUS still busy after 1000 polls");
+        $display("STATUS read IDLE on poll %0d after the source stopped", polls);
+        if (round == 0)
+          realistic_table(entries);
+        else
+          random_table(entries);
+        write_table(entries);
+        commit_settings(random_settings());
+      end
+      start_traffic(2);
+      wait_quiet(20000);
+      source_percent = 100;
+      source_random_lane = 0;
+      feat_ready_percent = 100;
+      check_counters();
+    endtask
+
+    task automatic test_status();
+      segment_t entries [SEGMENTS];
+      expect_status(1, "after power-up");
+      realistic_table(entries);
+      write_table(entries);
+      source_obeys = 1;
+      source_enable = 1;
+      status_lag();
+      status_rise();
+      status_stall();
+      status_bound();
+      status_resets();
+      status_table_write();
+      $display("documents in flight at the ports: at most %0d", in_flight_peak);
+    endtask
+
   endclass
 
   // RUN
@@ -2640,6 +3137,7 @@
       "registers":    sequences.test_registers();
       "merge":        sequences.test_merge();
       "table_write":  sequences.test_table_write();
+      "status":       sequences.test_status();
       default:        fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ruN a/tb/pfx_tb_pkg.sv b/tb/pfx_tb_pkg.sv
--- a/tb/pfx_tb_pkg.sv
+++ b/tb/pfx_tb_pkg.sv
@@ -7,7 +7,7 @@
   localparam int SLOT_POSITIONS = 96;
   localparam int SEGMENTS       = 32;
 
-  localparam logic [31:0] ID_VALUE     = 32'h5046_5801;
+  localparam logic [31:0] ID_VALUE     = 32'h5046_5802;
   localparam logic [31:0] PARAMS_VALUE = 32'h0000_0808;
 
   // TYPES
@@ -144,6 +144,7 @@
     int          beats;
     bit          have_key;
     logic [15:0] last_key;
+    longint      first_cycle;
     longint      last_cycle;
     realtime     last_time;
     realtime     first_time;
@@ -151,6 +152,7 @@
     // Matching against the output
     bit          started;
     int          matched;
+    bit          answered;
     realtime     first_record_time;
     feature_t    candidates [$];
     lane_record_t candidate_records [$];
@@ -167,6 +169,8 @@
       beats = 0;
       have_key = 0;
       last_key = '0;
+      first_cycle = 0;
+      answered = 0;
       started = 0;
       matched = 0;
       merged_total = 0;
