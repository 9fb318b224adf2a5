diff -ru a/tb/lnk_top_bench_pkg.sv b/tb/lnk_top_bench_pkg.sv
--- a/tb/lnk_top_bench_pkg.sv
+++ b/tb/lnk_top_bench_pkg.sv
@@ -47,6 +47,7 @@
   localparam logic [9:0] REG_DESKEW_RETRIES = 10'h008;
   localparam logic [9:0] REG_QUEUE_LOST = 10'h009;
   localparam logic [9:0] REG_INSTANCE_BLOCK = 10'h00A;
+  localparam logic [9:0] REG_ADDR_DROP_INSTANCES = 10'h00B;
   localparam logic [9:0] REG_WINDOW_BASE = 10'h100;
 
   // Lane registers
@@ -446,6 +447,9 @@
   localparam int RING_CHECK = 2;
   localparam int RING_NONZERO = 3;
 
+  // A check whose read frame carries all ones in W1 and W2, which a read must ignore
+  localparam int RING_CHECK_FILLED = 4;
+
   typedef struct {
     int kind;
     int hop;
diff -ru a/tb/lnk_top_ring_master.sv b/tb/lnk_top_ring_master.sv
--- a/tb/lnk_top_ring_master.sv
+++ b/tb/lnk_top_ring_master.sv
@@ -44,11 +44,13 @@
   task automatic send_frame(input ring_request_t request, output logic [31:0] read_data, output int status);
     logic [15:0] frame [4];
     bit write;
+    bit filled;
     int waited;
     write = request.kind == RING_WRITE;
+    filled = request.kind == RING_CHECK_FILLED;
     frame[0] = {1'b0, write, 4'(request.hop), request.address};
-    frame[1] = write ? request.data[15:0] : 16'h0;
-    frame[2] = write ? request.data[31:16] : 16'h0;
+    frame[1] = write ? request.data[15:0] : filled ? 16'hFFFF : 16'h0;
+    frame[2] = write ? request.data[31:16] : filled ? 16'hFFFF : 16'h0;
     frame[3] = '0;
     received.delete();
     busy = 1'b1;
@@ -136,7 +138,7 @@
           $display("bench: %s: %0d", request.name, read_data & request.mask);
         end
       end
-      if (request.kind == RING_CHECK && status == RING_DONE) begin
+      if ((request.kind == RING_CHECK || request.kind == RING_CHECK_FILLED) && status == RING_DONE) begin
         if ((read_data & request.mask) !== request.data) begin
           fail($sformatf("%s: hop %0d register %03h reads %08h, expected %08h", request.name, request.hop,
                          request.address, read_data & request.mask, request.data));
diff -ru a/tb/lnk_top_tb.sv b/tb/lnk_top_tb.sv
--- a/tb/lnk_top_tb.sv
+++ b/tb/lnk_top_tb.sv
@@ -234,6 +234,18 @@
   logic [7:0] block_w3_value;
   int block_edges_after = -1;
 
+  // ADDR_DROP_INSTANCES writes and the access edges of its reads, found and timed in the same
+  // way, because the node starts a read's access exactly as a write's
+  block_access_t flag_accesses[$];
+  longint flag_read_edges[$];
+  realtime flag_w3_time = 0.0;
+  logic [7:0] flag_w3_value;
+  bit flag_w3_write;
+  int flag_edges_after = -1;
+
+  // Drop flags that the scenario before leaves to block_readback, which responses cannot change
+  logic [7:0] drop_flags_left = 8'h00;
+
   // Count core cycles and check the fabric ports in every cycle
   always @(posedge core_clk) begin
     core_cycle++;
@@ -253,6 +265,17 @@
         block_edges_after = -1;
       end
     end
+    if (flag_edges_after >= 0 && $realtime > flag_w3_time) begin
+      flag_edges_after++;
+      if (flag_edges_after == 4) begin
+        if (flag_w3_write) begin
+          flag_accesses.push_back('{core_cycle, flag_w3_value});
+        end else begin
+          flag_read_edges.push_back(core_cycle);
+        end
+        flag_edges_after = -1;
+      end
+    end
     if (checks_armed) begin
       if (!fab_link_up && (fab_tx_valid || fab_rx_credit || fab_rx_qcredit_valid)) begin
         fail("fabric transfer offered while fab_link_up is low");
@@ -310,7 +333,8 @@
     end
   end
 
-  // Find W3 of every INSTANCE_BLOCK write at the ring input, where the top node takes it
+  // Find W3 of every INSTANCE_BLOCK write and every ADDR_DROP_INSTANCES access at the ring
+  // input, where the top node takes it
   always @(posedge ring_clk) begin
     if (ring_in_valid) begin
       if (ring_word_count == 0) begin
@@ -324,6 +348,12 @@
         block_w3_value = ring_frame_low[7:0];
         block_edges_after = 0;
       end
+      if (ring_word_count == 3 && ring_frame_head[15] == 1'b0 && ring_frame_head[13:0] == {4'd0, REG_ADDR_DROP_INSTANCES}) begin
+        flag_w3_time = $realtime;
+        flag_w3_value = ring_frame_low[7:0];
+        flag_w3_write = ring_frame_head[14];
+        flag_edges_after = 0;
+      end
       ring_word_count++;
     end else begin
       ring_word_count = 0;
@@ -482,6 +512,7 @@
     #0.3;
     core_rst_n = 1'b1;
     checks_armed = 1'b1;
+    drop_flags_left = 8'h00;
     $display("bench: resets released, cycle %0d", core_cycle);
     id = windows ? standard_windows() : edge_windows();
     while (ring_done_id < id) begin
@@ -655,10 +686,11 @@
     ring(RING_CHECK, 0, REG_LINK_STATUS, 32'hD, 32'hF, "link status (up, RUN, locked)", 1'b0);
     ring(RING_CHECK, 0, REG_DESKEW_RETRIES, 0, 32'hFFFF, "deskew retries since reset", 1'b0);
 
-    // Unused addresses read 0, also after a write
+    // No instance flagged, and unused addresses read 0, also after a write
     if (scenario == "workload") begin
-      ring(RING_WRITE, 0, 10'h00B, 32'hFFFF_FFFF, '1, "", 1'b0);
-      ring(RING_CHECK, 0, 10'h00B, 0, '1, "unused address 0x00B after a write", 1'b0);
+      ring(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 0, '1, "ADDR_DROP_INSTANCES with no drop", 1'b0);
+      ring(RING_WRITE, 0, 10'h00C, 32'hFFFF_FFFF, '1, "", 1'b0);
+      ring(RING_CHECK, 0, 10'h00C, 0, '1, "unused address 0x00C after a write", 1'b0);
       ring(RING_CHECK, 0, 10'h0FF, 0, '1, "unused address 0x0FF", 1'b0);
     end
     if (partner_bad_flits != bad_at_start) begin
@@ -1117,12 +1149,14 @@
     logic [57:0] granule;
     int queue;
     bit [QUEUES-1:0] spread_queues;
+    bit [7:0] flagged;
 
     // No egress credits: only dropped requests can return credits
     for (int q = 0; q < queue_count; q++) begin
       in_window_count[q] = 0;
       directed[q] = 0;
     end
+    flagged = '0;
     for (int i = 0; i < 8; i++) begin
       for (int w = 0; w < 2; w++) begin
         if (window_set[i][w]) begin
@@ -1135,6 +1169,7 @@
             directed_granule.push_back(granule);
             directed[queue]++;
             in_window_count[queue] += in_window(i, granule) ? 1 : 0;
+            flagged[i] |= !in_window(i, granule);
           end
         end
       end
@@ -1144,6 +1179,7 @@
     directed_queue.push_back(3);
     directed_granule.push_back(window_low[3][0]);
     directed[3]++;
+    flagged[0] |= !in_window(0, window_low[3][0]);
     expected_drops = 0;
     for (int q = 0; q < queue_count; q++) begin
       expected_drops += directed[q] - in_window_count[q];
@@ -1193,6 +1229,10 @@
       @(posedge core_clk);
     end
     $display("bench: instance 5 request blocked inside its window, then passed, cycle %0d", core_cycle);
+
+    // Every instance with a request outside its windows is flagged, and instance 5 for its block
+    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, {24'h0, flagged | 8'h20}, '1,
+                    "ADDR_DROP_INSTANCES after the edge requests", 1'b0));
     cycles(96);
     partner_queues = 32'h1 << 15;
     cycles(204);
@@ -1371,15 +1411,19 @@
 
   task automatic run_bank_conflict();
     longint start;
+    logic [57:0] granule;
 
-    // Requests of every instance without windows: the windows reset to empty
+    // A request of every instance dropped: those without windows, which reset to empty, and one
+    // just above window 0 of each of the others, so that every ADDR_DROP_INSTANCES bit is set
     expected_drops = 0;
     for (int i = 0; i < 8; i++) begin
-      if (!window_set[i][0] && !window_set[i][1]) begin
-        directed_queue.push_back(4 * i);
-        directed_granule.push_back(window_low[1][0] + 58'h10);
-        expected_drops++;
-      end
+      granule = window_set[i][0] ? window_high[i][0] + 58'h1 : window_low[1][0] + 58'h10;
+      if (in_window(i, granule)) begin
+        fail($sformatf("bench: the dropped request of instance %0d lies inside its windows", i));
+      end
+      directed_queue.push_back(4 * i);
+      directed_granule.push_back(granule);
+      expected_drops++;
     end
 
     // All four queues full with heads at slot 0
@@ -1394,6 +1438,17 @@
     cycles(200);
     $display("bench: four queues full, fabric resumes, cycle %0d", core_cycle);
     egress_hold_grants = 1'b0;
+
+    // Every flag set, and a read with ones in its data words leaves them. A write of 0 leaves
+    // them too, a write of 1 clears exactly the bits written, and bits 31:8 read 0 whatever was
+    // written. The accesses run while the fabric drains.
+    void'(ring_post(RING_CHECK_FILLED, 0, REG_ADDR_DROP_INSTANCES, 32'hFF, '1, "ADDR_DROP_INSTANCES with every instance dropped", 1'b0));
+    void'(ring_post(RING_WRITE, 0, REG_ADDR_DROP_INSTANCES, 32'hFFFF_FF00, '1, "", 1'b0));
+    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'hFF, '1, "ADDR_DROP_INSTANCES after writing ffffff00", 1'b0));
+    void'(ring_post(RING_WRITE, 0, REG_ADDR_DROP_INSTANCES, 32'h5A, '1, "", 1'b0));
+    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'hA5, '1, "ADDR_DROP_INSTANCES after writing 0000005a", 1'b0));
+    void'(ring_post(RING_WRITE, 0, REG_ADDR_DROP_INSTANCES, 32'hFFFF_FFFF, '1, "", 1'b0));
+    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 0, '1, "ADDR_DROP_INSTANCES after writing ffffffff", 1'b0));
     cycles(200);
     measure(2048, "restart after a fabric pause");
   endtask
@@ -1467,6 +1522,10 @@
     end
   endtask
 
+  // Build cycle of the first request to get a new INSTANCE_BLOCK value, less the access edge of
+  // its write, for each change between requests built one cycle apart
+  longint block_first_new[$];
+
   // The dropped requests of one instance form one run for each interval in which its bit was
   // set. E3 is not visible, but a flit leaves on fab_tx six cycles after its E3 edge at the
   // earliest (E4, then five cycles from the read), and the latency from its build to E3 stays
@@ -1540,6 +1599,9 @@
         fail($sformatf("instance %0d: the requests at the change were built %0d cycles apart, so a one-cycle shift would go unseen",
                        instance_index, new_side.sent - old_side.sent));
       end
+      if (consecutive) begin
+        block_first_new.push_back(new_side.sent - access_edge);
+      end
 
       // A run decided between two access edges, whatever the latency
       if (i + 1 < changes.size()) begin
@@ -1570,12 +1632,29 @@
   localparam bit [QUEUES-1:0] UNBLOCKED_SET = PARTNER_SET & ~(32'hF << (4 * BLOCKED_INSTANCE));
   localparam int THROUGHPUT_WINDOW = 2048;
 
+  // Wait between a request's build and a read of its flag. The port decides a request about 41
+  // cycles after the partner builds it, and a read posted then makes its access at least 26
+  // cycles later.
+  localparam int FLAG_SETTLE = 64;
+
   task automatic run_block_traffic();
     longint start;
     longint in_start;
     longint flits_before;
     longint flits_after;
     real in_rate;
+
+    // Four instances run. A request of instance 1 above its window flags instance 1 alone while
+    // the requests of instance 4 pass, and a write of 1 clears the flag. The accesses run
+    // while the traffic warms up and is measured.
+    while (ring_done_id < clear_id) begin
+      @(posedge ring_clk);
+    end
+    send_directed(4, window_high[1][0] + 58'h1);
+    cycles(FLAG_SETTLE);
+    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'h02, '1, "ADDR_DROP_INSTANCES after a drop of instance 1", 1'b0));
+    void'(ring_post(RING_WRITE, 0, REG_ADDR_DROP_INSTANCES, 32'h02, '1, "", 1'b0));
+    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'h00, '1, "ADDR_DROP_INSTANCES after its clear", 1'b0));
     warm_up(WARM_UP);
 
     // Four instances, then the same traffic with instance 4 blocked
@@ -1588,6 +1667,8 @@
              BLOCKED_INSTANCE, core_cycle);
     start = queue_flits(UNBLOCKED_SET);
     in_start = fabric_in_flits;
+    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'h1 << BLOCKED_INSTANCE, '1,
+                    "ADDR_DROP_INSTANCES with instance 4 blocked", 1'b0));
     cycles(THROUGHPUT_WINDOW);
     flits_after = queue_flits(UNBLOCKED_SET) - start;
     in_rate = real'(fabric_in_flits - in_start) * 1000.0 / real'(THROUGHPUT_WINDOW);
@@ -1611,7 +1692,8 @@
     check_tracked_outcomes();
     check_block_runs(BLOCKED_INSTANCE, 1'b0);
     dropped = tracked_dropped(8'h1 << BLOCKED_INSTANCE, 0);
-    ring(RING_CHECK, 0, REG_ADDR_DROPS, dropped, 32'hFFFF, "ADDR_DROPS of the blocked instance", 1'b0);
+    ring(RING_CHECK, 0, REG_ADDR_DROPS, dropped + tracked_dropped(8'h02, 0), 32'hFFFF,
+         "ADDR_DROPS of the blocked instance and of instance 1", 1'b0);
     if (dropped == 0) begin
       fail("no request of the blocked instance was dropped");
     end
@@ -1636,6 +1718,227 @@
     check_tracked_outcomes();
     check_block_runs(1, 1'b1);
     ring(RING_CHECK, 0, REG_ADDR_DROPS, tracked_dropped(8'h02, 0), 32'hFFFF, "ADDR_DROPS of the blocked runs", 1'b0);
+    drop_flag_edges();
+  endtask
+
+  // Same-edge rule of ADDR_DROP_INSTANCES. Single requests of instance 4, blocked, are built so
+  // that the edge which sets their flag lies from two cycles before to two after the access edge
+  // of a write of 1 to that flag, and the register is read after each write. E3 is not visible,
+  // but the first request to get a new INSTANCE_BLOCK value is decided at the edge after its
+  // write's access edge, and block_edge's changes of outcome give its build cycle from that
+  // access edge. A request built first_new - 2 + k cycles from an access edge therefore sets its
+  // flag k edges after it.
+  //
+  // The clears alone cannot tell a flag set at D+1, where the set wins, from one set at D+2,
+  // where the clear wins, so single requests are also placed around the access edge of a read.
+  // The read returns the register as it stood before that edge, so only the earlier flag is in it.
+  localparam int FLAG_INSTANCE = 4;
+  localparam real RING_PERIOD_NS = 5.0;
+
+  // Trials in order, each a clear (1) or a read (0) and the flag edge from its access edge. A read
+  // follows a clear that left the flag clear, so that it needs no clear of its own.
+  bit trial_clears [$] = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0};
+  int trial_offsets [$] = '{0, 1, 2, -1, 0, -2, -1};
+
+  // Spacing of the single drops, and the least distance of each from a ring access
+  localparam int SINGLE_SPACING = 16;
+  localparam int RING_QUIET = 16;
+  int flag_same_edge = 0;
+  bit flag_left = 1'b1;
+
+  task automatic flag_edge_trial(input bit clear, input int target, input longint first_new,
+                                 input logic [7:0] others, output int offset);
+    realtime post_edge;
+    realtime w3_time;
+    real phase;
+    longint predicted;
+    longint build;
+    longint built;
+    longint access_edge;
+    int accesses;
+    string access;
+    logic [7:0] expected;
+
+    // A read must find the flag clear before its drop
+    if (!clear && flag_left) begin
+      ring(RING_WRITE, 0, REG_ADDR_DROP_INSTANCES, 32'h1 << FLAG_INSTANCE, '1, "", 1'b0);
+    end
+
+    // Choose the ring edge after which the access is posted, far enough ahead for the request to
+    // be built first. The master starts the frame at the next edge and the node takes W3 four
+    // edges later. That edge must lie well away from a core edge, where the request's
+    // synchronizer could resolve late and move the access edge by one.
+    @(posedge ring_clk);
+    post_edge = $realtime;
+    do begin
+      post_edge += RING_PERIOD_NS;
+      w3_time = post_edge + 5.0 * RING_PERIOD_NS;
+      phase = w3_time / period_ns - $floor(w3_time / period_ns);
+      predicted = longint'($floor(w3_time / period_ns)) + 4;
+      build = predicted + first_new - 2 + longint'(target);
+    end while (build < core_cycle + 2 || phase < 0.15 || phase > 0.85);
+
+    // The partner builds the request in its cycle after core edge build, unless a marker takes
+    // that slot. Its build cycle is the one that it records, as for block_edge's requests.
+    while (core_cycle < build) begin
+      @(posedge core_clk);
+      #0.05;
+    end
+    directed_queue.push_back(4 * FLAG_INSTANCE);
+    directed_granule.push_back(window_low[FLAG_INSTANCE][0] + 58'h9);
+    while (directed_queue.size() > 0) begin
+      @(posedge core_clk);
+      #0.05;
+    end
+    if (tracked.size() == 0 || tracked[$].queue != 4 * FLAG_INSTANCE) begin
+      fail("the directed request of the flag trial was not tracked");
+      offset = -99;
+      return;
+    end
+    built = tracked[$].sent;
+
+    // Clear the flag, then read the register, or read it alone
+    while ($realtime < post_edge - 0.1) begin
+      @(posedge ring_clk);
+    end
+    #0.5;
+    if (clear) begin
+      accesses = flag_accesses.size();
+      ring(RING_WRITE, 0, REG_ADDR_DROP_INSTANCES, 32'h1 << FLAG_INSTANCE, '1, "", 1'b0);
+      if (flag_accesses.size() != accesses + 1) begin
+        fail("ADDR_DROP_INSTANCES write: its W3 was not seen at the ring input");
+        offset = -99;
+        return;
+      end
+      access_edge = flag_accesses[$].access_edge;
+      ring(RING_READ, 0, REG_ADDR_DROP_INSTANCES, 0, '1, "", 1'b0);
+    end else begin
+      accesses = flag_read_edges.size();
+      ring(RING_READ, 0, REG_ADDR_DROP_INSTANCES, 0, '1, "", 1'b0);
+      if (flag_read_edges.size() != accesses + 1) begin
+        fail("ADDR_DROP_INSTANCES read: its W3 was not seen at the ring input");
+        offset = -99;
+        return;
+      end
+      access_edge = flag_read_edges[$];
+    end
+    offset = int'(built - access_edge - first_new + 2);
+
+    // A clear leaves a flag set at its access edge or later, and a read sees one set before it
+    expected = others | ((clear ? offset >= 0 : offset < 0) ? 8'h1 << FLAG_INSTANCE : 8'h00);
+    flag_left = ring_last_data[FLAG_INSTANCE] || !clear;
+    if (clear) begin
+      access = "clear";
+    end else begin
+      access = "read";
+    end
+    $display("bench: request built at cycle %0d sets its flag %0d edges from the access edge %0d of the %s (predicted %0d): reads %02h, expected %02h",
+             built, offset, access_edge, access, predicted, ring_last_data[7:0], expected);
+    if (ring_last_data != {24'h0, expected}) begin
+      fail($sformatf("ADDR_DROP_INSTANCES reads %08h after a drop that sets the flag %0d edges from the %s's access edge, expected %08h",
+                     ring_last_data, offset, access, {24'h0, expected}));
+    end
+    if (clear && offset == 0) begin
+      flag_same_edge++;
+    end
+  endtask
+
+  task automatic drop_flag_edges();
+    longint first_new;
+    logic [7:0] others;
+    longint set_edge;
+    longint nearest;
+    int first_single;
+    int offset;
+    bit [4:0] clear_covered;
+    bit [4:0] read_covered;
+    logic [57:0] granule;
+
+    // The build offset of the first request with a new INSTANCE_BLOCK value, the same at every change
+    if (block_first_new.size() == 0) begin
+      fail("no INSTANCE_BLOCK change fell between consecutive requests, so no flag edge can be placed");
+      return;
+    end
+    first_new = block_first_new[0];
+    foreach (block_first_new[k]) begin
+      if (block_first_new[k] != first_new) begin
+        fail($sformatf("the first requests with a new INSTANCE_BLOCK value were built %0d and %0d cycles from the access edges",
+                       first_new, block_first_new[k]));
+        return;
+      end
+    end
+    $display("bench: the first request to get a new INSTANCE_BLOCK value is built %0d cycles from the access edge", first_new);
+
+    // Instance 4 blocked and tracked, and the partner sends only these requests. Instance 1
+    // keeps its flag.
+    others = tracked_dropped(8'h02, 0) > 0 ? 8'h02 : 8'h00;
+    ring(RING_WRITE, 0, REG_INSTANCE_BLOCK, 32'h1 << FLAG_INSTANCE, '1, "", 1'b0);
+    instance_block = 8'h1 << FLAG_INSTANCE;
+    track_instances |= 8'h1 << FLAG_INSTANCE;
+    partner_queues = '0;
+    partner_enable = 1'b1;
+
+    // Flag edges from two before to two after a clear's access edge, and at the edge before and
+    // at a read's, each tried again if a marker moved its request
+    clear_covered = '0;
+    read_covered = '0;
+    foreach (trial_offsets[n]) begin
+      for (int attempt = 0; attempt < 3; attempt++) begin
+        if (trial_clears[n] ? clear_covered[trial_offsets[n] + 2] : read_covered[trial_offsets[n] + 2]) begin
+          break;
+        end
+        flag_edge_trial(trial_clears[n], trial_offsets[n], first_new, others, offset);
+        if (offset >= -2 && offset <= 2 && trial_clears[n]) begin
+          clear_covered[offset + 2] = 1'b1;
+        end
+        if (offset >= -2 && offset <= 2 && !trial_clears[n]) begin
+          read_covered[offset + 2] = 1'b1;
+        end
+      end
+    end
+    $display("bench: cover: set and clear of one flag on one edge %0d times", flag_same_edge);
+    if (clear_covered != 5'b11111) begin
+      fail($sformatf("flag edges at %05b of the offsets -2 to +2 from a clear's access edge", clear_covered));
+    end
+    if (read_covered[2:1] != 2'b11) begin
+      fail($sformatf("flag edges at %02b of the offsets -1 and 0 from a read's access edge", read_covered[2:1]));
+    end
+
+    // One single drop of every instance, with no ring access near it, sets its flag. Instance 4
+    // is blocked, instance 1 misses its window, and the others have none. Each flag's edge must
+    // lie clear of the access edges of the write before and the read after.
+    ring(RING_WRITE, 0, REG_ADDR_DROP_INSTANCES, 32'hFF, '1, "", 1'b0);
+    track_instances = 8'hFF;
+    cycles(SINGLE_SPACING);
+    first_single = tracked.size();
+    for (int i = 0; i < 8; i++) begin
+      granule = i == FLAG_INSTANCE ? window_low[i][0] + 58'h9 :
+                i == 1 ? window_high[1][0] + 58'h1 : window_low[1][0];
+      send_directed(4 * i, granule);
+      cycles(SINGLE_SPACING);
+    end
+    cycles(FLAG_SETTLE);
+    ring(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'hFF, '1,
+         "ADDR_DROP_INSTANCES after a single drop of each instance with the ring idle", 1'b0);
+    if (tracked.size() != first_single + 8) begin
+      fail($sformatf("%0d single drops tracked, 8 expected", tracked.size() - first_single));
+    end else begin
+      nearest = flag_read_edges[$] - flag_accesses[$].access_edge;
+      for (int j = first_single; j < tracked.size(); j++) begin
+        set_edge = tracked[j].sent - first_new + 2;
+        if (set_edge - flag_accesses[$].access_edge < nearest) begin
+          nearest = set_edge - flag_accesses[$].access_edge;
+        end
+        if (flag_read_edges[$] - set_edge < nearest) begin
+          nearest = flag_read_edges[$] - set_edge;
+        end
+      end
+      $display("bench: single drops set their flags at least %0d cycles from a ring access", nearest);
+      if (nearest < RING_QUIET) begin
+        fail($sformatf("a single drop set its flag %0d cycles from a ring access, fewer than %0d", nearest, RING_QUIET));
+      end
+    end
+    partner_enable = 1'b0;
   endtask
 
   // Directed requests against the windows of instances 1 and 4 with instance 1 blocked
@@ -1673,12 +1976,16 @@
     $display("bench: instance 1 blocked, cycle %0d", core_cycle);
 
     // A blocked instance inside its window, an instance without windows and one whose window
-    // misses, all dropped, and a request inside instance 4's window that passes
+    // misses, all dropped and each flagged, and a request inside instance 4's window that passes
     send_directed(4, covered);
+    cycles(FLAG_SETTLE);
+    ring(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'h02, '1, "ADDR_DROP_INSTANCES after the blocked request", 1'b0);
     send_directed(12, covered);
     send_directed(17, covered);
     send_directed(16, window_low[4][0] + 58'h7);
     expected_drops = 3;
+    cycles(FLAG_SETTLE);
+    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'h1A, '1, "ADDR_DROP_INSTANCES after the window cases", 1'b0));
 
     // Responses of the blocked instance still pass
     partner_queues = 32'h1 << 5;
@@ -1723,7 +2030,12 @@
     int id;
     warm_up(400);
     write_block(8'h12);
-    cycles(400);
+
+    // Instance 7, which sends nothing else, is flagged by one drop beside the blocked instances
+    send_directed(28, window_low[1][0]);
+    cycles(FLAG_SETTLE);
+    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'h92, '1, "ADDR_DROP_INSTANCES before the core reset", 1'b0));
+    cycles(400 - FLAG_SETTLE);
     void'(ring_post(RING_NONZERO, 0, REG_ADDR_DROPS, 0, 32'hFFFF, "ADDR_DROPS before the core reset", 1'b0));
     while (ring_requests.size() > 0) begin
       @(posedge ring_clk);
@@ -1759,16 +2071,26 @@
 
     // Windows again. The partner keeps its old epoch until its lanes have lost the old marker
     // schedule, so it sends again only once the port is up, and its first flit of the new
-    // epoch is a request of instance 4.
+    // epoch is a request of instance 4. The next, of instance 7, is the first drop after the
+    // reset. The flags read 0 until then.
     id = standard_windows();
     while (ring_done_id < id) begin
       @(posedge ring_clk);
     end
+    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 0, '1, "ADDR_DROP_INSTANCES after the core reset", 1'b0));
     directed_queue.push_back(4 * BLOCKED_INSTANCE);
     directed_granule.push_back(window_low[BLOCKED_INSTANCE][0] + 58'h3);
+    directed_queue.push_back(28);
+    directed_granule.push_back(window_low[1][0]);
     wait_link_up("after core reset");
     partner_enable = 1'b1;
-    cycles(600);
+    while (directed_queue.size() > 0) begin
+      @(posedge core_clk);
+    end
+    cycles(FLAG_SETTLE);
+    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'h80, '1,
+                    "ADDR_DROP_INSTANCES after the first drop after the core reset", 1'b0));
+    cycles(600 - FLAG_SETTLE);
   endtask
 
   task automatic after_block_reset_core();
@@ -1789,8 +2111,18 @@
         fail("the first request of a formerly blocked instance after the core reset was dropped");
       end
     end
-    ring(RING_CHECK, 0, REG_ADDR_DROPS, tracked_dropped(8'h12, reset_release_cycle), 32'hFFFF,
-         "ADDR_DROPS after the core reset", 1'b0);
+
+    // The next request, of instance 7, is the first drop after the reset
+    if (first >= 0 && (first + 1 >= tracked.size() || tracked[first + 1].queue != 28 ||
+                       tracked[first + 1].delivered >= 0)) begin
+      fail("the request after the first one after the core reset was not the dropped one of instance 7");
+    end else if (first >= 0) begin
+      $display("bench: first drop after the core reset built at cycle %0d, %0d cycles after the first request",
+               tracked[first + 1].sent, tracked[first + 1].sent - tracked[first].sent);
+    end
+    ring(RING_CHECK, 0, REG_ADDR_DROPS, tracked_dropped(8'h92, reset_release_cycle), 32'hFFFF,
+         "ADDR_DROPS after the core reset, instance 7 included", 1'b0);
+    drop_flags_left = 8'h80;
   endtask
 
   // Ring reset with instances 1 and 4 blocked; INSTANCE_BLOCK keeps its value
@@ -1798,7 +2130,12 @@
     int around;
     warm_up(400);
     write_block(8'h12);
-    cycles(300);
+
+    // Instance 7, which sends nothing else, is flagged by one drop, so that only the register
+    // keeps that flag across the reset
+    send_directed(28, window_low[1][0]);
+    cycles(FLAG_SETTLE);
+    ring(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'h92, '1, "ADDR_DROP_INSTANCES before the ring reset", 1'b0);
 
     // A frame in flight is lost; the reset is held until the master has given it up
     fork
@@ -1832,6 +2169,7 @@
       fail($sformatf("first frame after the ring reset returned status %0d", ring_last_status));
     end
     ring(RING_CHECK, 0, REG_INSTANCE_BLOCK, 32'h12, '1, "INSTANCE_BLOCK after the ring reset", 1'b0);
+    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'h92, '1, "ADDR_DROP_INSTANCES after the ring reset", 1'b0));
 
     // The requests built around the release were all dropped
     around = 0;
@@ -1856,7 +2194,7 @@
     check_block_runs(1, 1'b0);
     check_block_runs(BLOCKED_INSTANCE, 1'b0);
     dropped = tracked_dropped(8'h12, 0);
-    ring(RING_CHECK, 0, REG_ADDR_DROPS, dropped, 32'hFFFF, "ADDR_DROPS over the ring reset", 1'b0);
+    ring(RING_CHECK, 0, REG_ADDR_DROPS, dropped + 1, 32'hFFFF, "ADDR_DROPS over the ring reset, instance 7 included", 1'b0);
     if (lost_to_fabric != 0 || lost_to_partner != 0 || link_up_falls != 0) begin
       fail("flits lost or the link restarted at the ring reset");
     end
@@ -1890,7 +2228,8 @@
     // The write leaves its neighbours alone
     ring(RING_CHECK, 0, REG_LINK_CONTROL, 32'h1, '1, "LINK_CONTROL beside INSTANCE_BLOCK", 1'b0);
     ring(RING_CHECK, 0, REG_QUEUE_LOST, queue_lost_start, '1, "QUEUE_LOST beside INSTANCE_BLOCK", 1'b0);
-    ring(RING_CHECK, 0, 10'h00B, 0, '1, "unused address 0x00B beside INSTANCE_BLOCK", 1'b0);
+    ring(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, {24'h0, drop_flags_left}, '1, "ADDR_DROP_INSTANCES beside INSTANCE_BLOCK", 1'b0);
+    ring(RING_CHECK, 0, 10'h00C, 0, '1, "unused address 0x00C beside INSTANCE_BLOCK", 1'b0);
     ring(RING_CHECK, 0, window_address(1, 0, 0), window_low[1][0][31:0], '1, "window 1 base beside INSTANCE_BLOCK", 1'b0);
     ring(RING_CHECK, 0, window_address(4, 0, 3), {6'b0, window_high[4][0][57:32]}, '1,
          "window 4 limit beside INSTANCE_BLOCK", 1'b0);
@@ -1949,6 +2288,9 @@
     tracked.delete();
     tracked_index.delete();
     block_accesses.delete();
+    flag_accesses.delete();
+    flag_read_edges.delete();
+    block_first_new.delete();
     tracked_lossy_until = -1;
     lost_to_fabric = 0;
     lost_to_partner = 0;
@@ -1978,6 +2320,11 @@
     if (name.substr(0, 5) == "block_") begin
       clear_id = ring_post(RING_WRITE, 0, REG_ADDR_DROPS, 0, '1, "", 1'b0);
     end
+
+    // Clear the drop flags too, which a write of 1 clears; block_readback checks those left to it
+    if (name.substr(0, 5) == "block_" && name != "block_readback") begin
+      clear_id = ring_post(RING_WRITE, 0, REG_ADDR_DROP_INSTANCES, 32'hFF, '1, "", 1'b0);
+    end
   endtask
 
   task automatic run_scenario(input string name, input bit fresh);
@@ -2035,9 +2382,11 @@
       join_none
     end
 
-    // Requests of the instances whose INSTANCE_BLOCK bit a scenario changes
+    // Requests of the instances whose INSTANCE_BLOCK bit a scenario changes, and in
+    // block_reset_core those of instance 7, whose drop is the first after the reset
     case (name)
-      "block_traffic", "block_reset_core", "block_reset_ring": track_instances = 8'h5A;
+      "block_traffic", "block_reset_ring": track_instances = 8'h5A;
+      "block_reset_core": track_instances = 8'hDA;
       "block_edge": track_instances = 8'h02;
       "block_window": track_instances = 8'h1A;
       default: track_instances = 8'h00;
@@ -2097,7 +2446,7 @@
         ring(RING_CHECK, 0, REG_DESKEW_RETRIES, GROW_EPISODES, 32'hFFFF, "DESKEW_RETRIES after the grown channels", 1'b0);
       end
       "bank_conflict": ring(RING_CHECK, 0, REG_ADDR_DROPS, expected_drops, 32'hFFFF,
-                            "ADDR_DROPS of the instances without windows", 1'b0);
+                            "ADDR_DROPS of the requests outside every window", 1'b0);
       "corrupt": after_corrupt();
       "init_loss": after_discard("partner link restart");
       "block_traffic": after_block_traffic();
