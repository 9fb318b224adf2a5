diff --git a/tb/lnk_top_bench_pkg.sv b/tb/lnk_top_bench_pkg.sv
index 2296a28..bf039aa 100644
--- a/tb/lnk_top_bench_pkg.sv
+++ b/tb/lnk_top_bench_pkg.sv
@@ -46,6 +46,7 @@ package lnk_top_bench_pkg;
   localparam logic [9:0] REG_REPLAY_DISCARDED = 10'h007;
   localparam logic [9:0] REG_DESKEW_RETRIES = 10'h008;
   localparam logic [9:0] REG_QUEUE_LOST = 10'h009;
+  localparam logic [9:0] REG_INSTANCE_BLOCK = 10'h00A;
   localparam logic [9:0] REG_WINDOW_BASE = 10'h100;
 
   // Lane registers
@@ -270,6 +271,7 @@ package lnk_top_bench_pkg;
     bit maybe_lost;
     longint sent_cycle;
     longint order;
+    bit blockable;
   } expect_t;
 
   // Partner to port to fabric, and fabric to port to partner
@@ -279,6 +281,7 @@ package lnk_top_bench_pkg;
   // Loss accounting; an entry older than the mark of its side may be lost
   int lost_to_fabric = 0;
   int lost_to_partner = 0;
+  int block_open_dropped = 0;
   longint next_order [2] = '{default: 0};
   longint maybe_below [2] = '{default: 0};
 
@@ -338,9 +341,49 @@ package lnk_top_bench_pkg;
   logic [57:0] directed_granule[$];
   int directed_queue[$];
 
+  // INSTANCE_BLOCK as the partner expects it for the requests that it builds now. Requests of
+  // an instance in block_open are built close to a write of its bit, so their outcome is left
+  // open and decided from the tracked requests afterwards.
+  bit [7:0] instance_block = '0;
+  bit [7:0] block_open = '0;
+
+  // Requests and responses of the tracked instances: build cycle and the cycle in which they
+  // left on fab_tx
+  localparam int OUTCOME_PASS = 0;
+  localparam int OUTCOME_DROP = 1;
+  localparam int OUTCOME_OPEN = 2;
+
+  typedef struct {
+    int unsigned tag;
+    int queue;
+    bit request;
+    logic [57:0] granule;
+    longint sent;
+    longint delivered;
+    int outcome;
+  } tracked_t;
+
+  bit [7:0] track_instances = '0;
+  tracked_t tracked[$];
+  int tracked_index[int unsigned];
+
+  function automatic void track_flit(input logic [511:0] flit, input int queue, input int outcome);
+    tracked_t entry;
+    entry.tag = flit[159:128];
+    entry.queue = queue;
+    entry.request = flit[2:0] == TYPE_REQUEST;
+    entry.granule = flit[127:70];
+    entry.sent = core_cycle;
+    entry.delivered = -1;
+    entry.outcome = outcome;
+    tracked_index[entry.tag] = tracked.size();
+    tracked.push_back(entry);
+  endfunction
+
   // Counters of the fabric models
   longint fabric_in_flits = 0;
   longint fabric_out_flits = 0;
+  longint fabric_out_by_queue[QUEUES] = '{default: 0};
   longint partner_accepted_by_queue[QUEUES] = '{default: 0};
 
   // Partner requests
@@ -387,6 +430,7 @@ package lnk_top_bench_pkg;
   int partner_stale_flits = 0;
   int port_outstanding_max = 0;
   int partner_directed_drops = 0;
+  int partner_blocked_drops = 0;
   int partner_corrupted_sent = 0;
   int partner_corrupted_received = 0;
   int partner_alignments = 0;
@@ -464,6 +508,7 @@ package lnk_top_bench_pkg;
     entry.tag = flit[159:128];
     entry.maybe_lost = 1'b0;
     entry.sent_cycle = core_cycle;
+    entry.blockable = 1'b0;
     entry.order = next_order[partner_side];
     next_order[partner_side]++;
     if (partner_side) begin
@@ -473,6 +518,27 @@ package lnk_top_bench_pkg;
     end
   endfunction
 
+  // Leave the outcome of the flit just expected in a queue open
+  function automatic void expect_open(input int queue);
+    to_fabric[queue][to_fabric[queue].size() - 1].maybe_lost = 1'b1;
+    to_fabric[queue][to_fabric[queue].size() - 1].blockable = 1'b1;
+  endfunction
+
+  // Forget the open flits that never arrived; returns their number
+  function automatic int forget_open();
+    int count;
+    count = 0;
+    for (int q = 0; q < queue_count; q++) begin
+      for (int i = to_fabric[q].size() - 1; i >= 0; i--) begin
+        if (to_fabric[q][i].blockable) begin
+          to_fabric[q].delete(i);
+          count++;
+        end
+      end
+    end
+    return count;
+  endfunction
+
   // Count the flits still expected on one side, all or only those that must arrive
   function automatic int pending_entries(input bit partner_side, input bit firm_only);
     int count;
@@ -533,7 +599,11 @@ package lnk_top_bench_pkg;
         lost_to_partner++;
       end else begin
         void'(to_fabric[queue].pop_front());
-        lost_to_fabric++;
+        if (head.blockable) begin
+          block_open_dropped++;
+        end else begin
+          lost_to_fabric++;
+        end
       end
     end
   endfunction
diff --git a/tb/lnk_top_fabric_out.sv b/tb/lnk_top_fabric_out.sv
index 76003b8..50a0ed4 100644
--- a/tb/lnk_top_fabric_out.sv
+++ b/tb/lnk_top_fabric_out.sv
@@ -90,6 +90,7 @@ module lnk_top_fabric_out
       match_delivery(1'b0, queue, fab_tx_flit);
       buffered[queue]++;
       fabric_out_flits++;
+      fabric_out_by_queue[queue]++;
     end
 
     // Drain the buffers that are not stalled
diff --git a/tb/lnk_top_partner.sv b/tb/lnk_top_partner.sv
index 738c53b..4f9b0f8 100644
--- a/tb/lnk_top_partner.sv
+++ b/tb/lnk_top_partner.sv
@@ -537,6 +537,8 @@ module lnk_top_partner
     logic [511:0] flit;
     int instance_index;
     bit request;
+    bit covered;
+    bit undecided;
     logic [57:0] span;
     for (int i = 0; i < 16; i++) begin
       flit[32 * i +: 32] = $urandom();
@@ -556,11 +558,24 @@ module lnk_top_partner
     end
     tag_count[queue]++;
     flit[159:128] = {1'b0, 5'(queue), 26'(tag_count[queue])};
-    if (!request || in_window(instance_index, granule)) begin
+
+    // A covered request passes unless its instance is blocked, and is left open near a write
+    covered = request && in_window(instance_index, granule);
+    undecided = covered && block_open[instance_index];
+    if (!request || (covered && !instance_block[instance_index]) || undecided) begin
       expect_flit(1'b0, queue, flit);
+      if (undecided) begin
+        expect_open(queue);
+      end
+    end else if (covered && !directed) begin
+      partner_blocked_drops++;
     end else begin
       partner_directed_drops++;
     end
+    if (track_instances[instance_index]) begin
+      track_flit(flit, queue, !request ? OUTCOME_PASS : undecided ? OUTCOME_OPEN :
+                    !covered || instance_block[instance_index] ? OUTCOME_DROP : OUTCOME_PASS);
+    end
     return flit;
   endfunction
 
diff --git a/tb/lnk_top_tb.sv b/tb/lnk_top_tb.sv
index 477cd13..21b5999 100644
--- a/tb/lnk_top_tb.sv
+++ b/tb/lnk_top_tb.sv
@@ -216,10 +216,39 @@ module lnk_top_tb;
     .ring_out_data  (ring_out_data)
   );
 
+  // INSTANCE_BLOCK writes, each with the fourth core edge after the ring edge that took its W3
+  typedef struct {
+    longint access_edge;
+    logic [7:0] value;
+  } block_access_t;
+
+  block_access_t block_accesses[$];
+  int ring_word_count = 0;
+  logic [15:0] ring_frame_head;
+  logic [15:0] ring_frame_low;
+  realtime block_w3_time = 0.0;
+  logic [7:0] block_w3_value;
+  int block_edges_after = -1;
+
   // Count core cycles and check the fabric ports in every cycle
   always @(posedge core_clk) begin
     core_cycle++;
     core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
+
+    // Note when a tracked request left on fab_tx, in the cycle that this edge ends
+    if (checks_armed && fab_tx_valid && tracked_index.exists(flit_tag(fab_tx_flit))) begin
+      tracked[tracked_index[flit_tag(fab_tx_flit)]].delivered = core_cycle - 1;
+    end
+
+    // Count core edges after the ring edge that took W3 of an INSTANCE_BLOCK write; a core
+    // edge at the same instant is not after it
+    if (block_edges_after >= 0 && $realtime > block_w3_time) begin
+      block_edges_after++;
+      if (block_edges_after == 4) begin
+        block_accesses.push_back('{core_cycle, block_w3_value});
+        block_edges_after = -1;
+      end
+    end
     if (checks_armed) begin
       if (!fab_link_up && (fab_tx_valid || fab_rx_credit || fab_rx_qcredit_valid)) begin
         fail("fabric transfer offered while fab_link_up is low");
@@ -277,6 +306,26 @@ module lnk_top_tb;
     end
   end
 
+  // Find W3 of every INSTANCE_BLOCK write at the ring input, where the top node takes it
+  always @(posedge ring_clk) begin
+    if (ring_in_valid) begin
+      if (ring_word_count == 0) begin
+        ring_frame_head = ring_in_data;
+      end
+      if (ring_word_count == 1) begin
+        ring_frame_low = ring_in_data;
+      end
+      if (ring_word_count == 3 && ring_frame_head == {2'b01, 4'd0, REG_INSTANCE_BLOCK}) begin
+        block_w3_time = $realtime;
+        block_w3_value = ring_frame_low[7:0];
+        block_edges_after = 0;
+      end
+      ring_word_count++;
+    end else begin
+      ring_word_count = 0;
+    end
+  end
+
   // Stop a run that hangs
   initial begin
     int limit;
@@ -488,6 +537,7 @@ module lnk_top_tb;
     if (pending_entries(1'b1, 1'b1) != 0) begin
       fail($sformatf("%0d flits sent by the fabric never reached the partner", pending_entries(1'b1, 1'b1)));
     end
+    block_open_dropped += forget_open();
     lost_to_fabric += pending_entries(1'b0, 1'b0);
     lost_to_partner += pending_entries(1'b1, 1'b0);
     if (fabric_staging_credits != STAGING_CREDITS) begin
@@ -583,8 +633,8 @@ module lnk_top_tb;
 
     // Unused addresses read 0, also after a write
     if (test_name == "workload") begin
-      ring(RING_WRITE, 0, 10'h00A, 32'hFFFF_FFFF, '1, "", 1'b0);
-      ring(RING_CHECK, 0, 10'h00A, 0, '1, "unused address 0x00A after a write", 1'b0);
+      ring(RING_WRITE, 0, 10'h00B, 32'hFFFF_FFFF, '1, "", 1'b0);
+      ring(RING_CHECK, 0, 10'h00B, 0, '1, "unused address 0x00B after a write", 1'b0);
       ring(RING_CHECK, 0, 10'h0FF, 0, '1, "unused address 0x0FF", 1'b0);
     end
     if (partner_bad_flits != bad_at_start) begin
@@ -1023,6 +1073,8 @@ module lnk_top_tb;
     end
   endtask
 
+  localparam int BLOCK_EDGE_QUEUE = 21;
+
   task automatic run_window_edges();
     int in_window_count [QUEUES];
     int directed [QUEUES];
@@ -1083,6 +1135,30 @@ module lnk_top_tb;
     while (directed_queue.size() > 0) begin
       @(posedge core_clk);
     end
+
+    // Instance 5 blocked: a request inside its window 0 is dropped, and passes once cleared.
+    // The write completes before the request is built and the clear starts only after the
+    // request has been decided.
+    cycles(64);
+    ring(RING_WRITE, 0, REG_INSTANCE_BLOCK, 32'h20, '1, "", 1'b0);
+    instance_block = 8'h20;
+    directed_queue.push_back(BLOCK_EDGE_QUEUE);
+    directed_granule.push_back(window_low[5][0] + 58'h5);
+    while (directed_queue.size() > 0) begin
+      @(posedge core_clk);
+    end
+    cycles(100);
+    ring(RING_WRITE, 0, REG_INSTANCE_BLOCK, 32'h0, '1, "", 1'b0);
+    instance_block = 8'h00;
+    directed_queue.push_back(BLOCK_EDGE_QUEUE);
+    directed_granule.push_back(window_high[5][0] - 58'h5);
+    directed[BLOCK_EDGE_QUEUE] += 2;
+    in_window_count[BLOCK_EDGE_QUEUE]++;
+    expected_drops++;
+    while (directed_queue.size() > 0) begin
+      @(posedge core_clk);
+    end
+    $display("bench: instance 5 request blocked inside its window, then passed, cycle %0d", core_cycle);
     cycles(96);
     partner_queues = 32'h1 << 15;
     cycles(204);
@@ -1284,6 +1360,502 @@ module lnk_top_tb;
     measure(2048, "restart after a fabric pause");
   endtask
 
+  // Writes of INSTANCE_BLOCK while requests run. The partner leaves open the outcome of the
+  // requests that it builds from BLOCK_MARGIN cycles before a write until the write has
+  // returned, because those can be decided on either side of its access edge.
+  localparam int BLOCK_MARGIN = 120;
+
+  task automatic write_block(input logic [7:0] value);
+    logic [7:0] changed;
+    int accesses;
+    changed = value ^ instance_block;
+    block_open |= changed;
+    cycles(BLOCK_MARGIN);
+    accesses = block_accesses.size();
+    ring(RING_WRITE, 0, REG_INSTANCE_BLOCK, {24'h0, value}, '1, "", 1'b0);
+    instance_block = value;
+    block_open &= ~changed;
+    if (block_accesses.size() == accesses) begin
+      fail("INSTANCE_BLOCK write: its W3 was not seen at the ring input");
+    end else begin
+      $display("bench: INSTANCE_BLOCK %02h written, access edge %0d or %0d, cycle %0d", value,
+               block_accesses[$].access_edge, block_accesses[$].access_edge + 1, core_cycle);
+    end
+  endtask
+
+  // Tracked requests of a set of instances built from a cycle on that never reached the fabric
+  function automatic int tracked_dropped(input bit [7:0] instances, input longint from_cycle);
+    int count;
+    count = 0;
+    foreach (tracked[j]) begin
+      if (tracked[j].request && instances[tracked[j].queue / 4] && tracked[j].sent >= from_cycle &&
+          tracked[j].delivered < 0) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // Every tracked flit with a fixed outcome had it. Flits built before a core reset ends may
+  // be lost with it.
+  longint tracked_lossy_until = -1;
+
+  task automatic check_tracked_outcomes();
+    int counts [3][2];
+    for (int outcome = 0; outcome < 3; outcome++) begin
+      counts[outcome] = '{0, 0};
+    end
+    foreach (tracked[j]) begin
+      counts[tracked[j].outcome][tracked[j].delivered >= 0]++;
+      if (tracked[j].outcome == OUTCOME_PASS && tracked[j].delivered < 0 && tracked[j].sent >= tracked_lossy_until) begin
+        fail($sformatf("queue %0d flit tag %08h granule %h built at cycle %0d was dropped", tracked[j].queue,
+                       tracked[j].tag, tracked[j].granule, tracked[j].sent));
+      end
+      if (tracked[j].outcome == OUTCOME_DROP && tracked[j].delivered >= 0) begin
+        fail($sformatf("queue %0d request tag %08h granule %h built at cycle %0d reached the fabric", tracked[j].queue,
+                       tracked[j].tag, tracked[j].granule, tracked[j].sent));
+      end
+    end
+    $display("bench: tracked flits: %0d to pass (%0d delivered), %0d to drop (%0d delivered), %0d open (%0d delivered)",
+             counts[0][0] + counts[0][1], counts[0][1], counts[1][0] + counts[1][1], counts[1][1],
+             counts[2][0] + counts[2][1], counts[2][1]);
+    $display("bench: the partner expected %0d requests dropped for a block and %0d left open", partner_blocked_drops,
+             block_open_dropped + counts[2][1]);
+
+    // The scoreboard skipped or forgot exactly the open flits that never arrived
+    if (block_open_dropped != counts[2][0]) begin
+      fail($sformatf("scoreboard gave up %0d open flits, the tracked ones show %0d dropped", block_open_dropped,
+                     counts[2][0]));
+    end
+  endtask
+
+  // The dropped requests of one instance form one run for each interval in which its bit was
+  // set. E3 is not visible, but a flit leaves on fab_tx six cycles after its E3 edge at the
+  // earliest (E4, then five cycles from the read), and the latency from its build to E3 stays
+  // constant while the lanes run. The fastest tracked delivery therefore bounds the E3 edge of
+  // every request, and a change of outcome must not come before the edge after the access edge.
+  // With consecutive set, the two requests at each change are built in consecutive cycles.
+  task automatic check_block_runs(input int instance_index, input bit consecutive);
+    int order [$];
+    int changes [$];
+    int writes [$];
+    bit state;
+    longint bound;
+    longint access_edge;
+    longint span;
+    tracked_t old_side;
+    tracked_t new_side;
+    tracked_t run_end;
+    tracked_t run_next;
+    bound = -1;
+    foreach (tracked[j]) begin
+      if (tracked[j].request && tracked[j].queue / 4 == instance_index) begin
+        order.push_back(j);
+      end
+      if (tracked[j].delivered >= 0 && (bound < 0 || tracked[j].delivered - 6 - tracked[j].sent < bound)) begin
+        bound = tracked[j].delivered - 6 - tracked[j].sent;
+      end
+    end
+    if (order.size() == 0 || bound < 0) begin
+      fail($sformatf("instance %0d: no tracked request reached the fabric, so no boundary can be judged", instance_index));
+      return;
+    end
+    $display("bench: instance %0d: %0d requests tracked, each decided at most %0d cycles after its build",
+             instance_index, order.size(), bound);
+
+    // Writes that change this instance's bit
+    state = 1'b0;
+    foreach (block_accesses[k]) begin
+      if (block_accesses[k].value[instance_index] != state) begin
+        writes.push_back(k);
+        state = !state;
+      end
+    end
+
+    // Changes of outcome in build order
+    if (tracked[order[0]].delivered < 0) begin
+      fail($sformatf("instance %0d: its first request was dropped before any block", instance_index));
+    end
+    for (int n = 1; n < order.size(); n++) begin
+      if ((tracked[order[n]].delivered < 0) != (tracked[order[n - 1]].delivered < 0)) begin
+        changes.push_back(n);
+      end
+    end
+    if (changes.size() != writes.size()) begin
+      fail($sformatf("instance %0d: the outcome of its requests changes %0d times, its INSTANCE_BLOCK bit %0d times",
+                     instance_index, changes.size(), writes.size()));
+      return;
+    end
+
+    for (int i = 0; i < changes.size(); i++) begin
+      old_side = tracked[order[changes[i] - 1]];
+      new_side = tracked[order[changes[i]]];
+      access_edge = block_accesses[writes[i]].access_edge;
+      $display("bench: instance %0d %s: requests built at cycles %0d and %0d on either side, the second decided by edge %0d; access edge %0d or %0d",
+               instance_index, new_side.delivered < 0 ? "blocked" : "cleared", old_side.sent, new_side.sent, new_side.sent + bound,
+               access_edge, access_edge + 1);
+      if (new_side.sent + bound < access_edge + 1) begin
+        fail($sformatf("instance %0d: the request built at cycle %0d was decided by edge %0d with the new INSTANCE_BLOCK, before the edge after the access edge (%0d at the earliest)",
+                       instance_index, new_side.sent, new_side.sent + bound, access_edge + 1));
+      end
+      if (consecutive && new_side.sent - old_side.sent != 1) begin
+        fail($sformatf("instance %0d: the requests at the change were built %0d cycles apart, so a one-cycle shift would go unseen",
+                       instance_index, new_side.sent - old_side.sent));
+      end
+
+      // A run decided between two access edges, whatever the latency
+      if (i + 1 < changes.size()) begin
+        run_end = tracked[order[changes[i + 1] - 1]];
+        run_next = tracked[order[changes[i + 1]]];
+        span = block_accesses[writes[i + 1]].access_edge - access_edge;
+        $display("bench: instance %0d: run from cycle %0d to %0d between access edges %0d apart", instance_index,
+                 new_side.sent, run_end.sent, span);
+        if (run_end.sent - new_side.sent > span || run_next.sent - old_side.sent < span) begin
+          fail($sformatf("instance %0d: requests built from cycle %0d to %0d share one outcome, but the access edges lie %0d apart",
+                         instance_index, new_side.sent, run_end.sent, span));
+        end
+      end
+    end
+  endtask
+
+  // Flits that the fabric took from a set of queues
+  function automatic longint queue_flits(input bit [QUEUES-1:0] queues);
+    longint count;
+    count = 0;
+    for (int q = 0; q < queue_count; q++) begin
+      count += queues[q] ? fabric_out_by_queue[q] : 0;
+    end
+    return count;
+  endfunction
+
+  localparam int BLOCKED_INSTANCE = 4;
+  localparam bit [QUEUES-1:0] UNBLOCKED_SET = PARTNER_SET & ~(32'hF << (4 * BLOCKED_INSTANCE));
+  localparam int THROUGHPUT_WINDOW = 2048;
+
+  task automatic run_block_traffic();
+    longint start;
+    longint in_start;
+    longint flits_before;
+    longint flits_after;
+    real in_rate;
+    cycles(WARM_UP);
+
+    // Four instances, then the same traffic with instance 4 blocked
+    start = queue_flits(UNBLOCKED_SET);
+    measure(THROUGHPUT_WINDOW, "four instances before the block");
+    flits_before = queue_flits(UNBLOCKED_SET) - start;
+    write_block(8'h1 << BLOCKED_INSTANCE);
+    cycles(256);
+    $display("bench: measuring %0d cycles with instance %0d blocked from cycle %0d", THROUGHPUT_WINDOW,
+             BLOCKED_INSTANCE, core_cycle);
+    start = queue_flits(UNBLOCKED_SET);
+    in_start = fabric_in_flits;
+    cycles(THROUGHPUT_WINDOW);
+    flits_after = queue_flits(UNBLOCKED_SET) - start;
+    in_rate = real'(fabric_in_flits - in_start) * 1000.0 / real'(THROUGHPUT_WINDOW);
+    $display("bench: unblocked instances delivered %0d flits before the block and %0d with it, in %0d cycles each",
+             flits_before, flits_after, THROUGHPUT_WINDOW);
+    $display("FIGURE unblocked_out_flits_per_kcycle %0.1f", real'(flits_after) * 1000.0 / real'(THROUGHPUT_WINDOW));
+    $display("FIGURE blocked_fabric_in_flits_per_kcycle %0.1f", in_rate);
+
+    // The marker slot may fall into either window, which moves one flit
+    if (flits_after < flits_before - 1) begin
+      fail($sformatf("the three unblocked instances fell from %0d to %0d flits per %0d cycles", flits_before, flits_after,
+                     THROUGHPUT_WINDOW));
+    end
+    if (in_rate < 999.0) begin
+      fail($sformatf("fabric in %0.1f flits per kcycle with an instance blocked, below 999", in_rate));
+    end
+  endtask
+
+  task automatic after_block_traffic();
+    int dropped;
+    check_tracked_outcomes();
+    check_block_runs(BLOCKED_INSTANCE, 1'b0);
+    dropped = tracked_dropped(8'h1 << BLOCKED_INSTANCE, 0);
+    ring(RING_CHECK, 0, REG_ADDR_DROPS, dropped, 32'hFFFF, "ADDR_DROPS of the blocked instance", 1'b0);
+    if (dropped == 0) begin
+      fail("no request of the blocked instance was dropped");
+    end
+    if (lost_to_fabric != 0 || lost_to_partner != 0 || link_up_falls != 0) begin
+      fail("flits lost or the link restarted while an instance was blocked");
+    end
+  endtask
+
+  // Instance 1 sends a request in every partner slot, over its four queues, while its bit is
+  // set and cleared twice at two ring phases
+  task automatic run_block_edge();
+    cycles(400);
+    for (int pass = 0; pass < 2; pass++) begin
+      write_block(8'h02);
+      cycles(200 + 37 * pass);
+      write_block(8'h00);
+      cycles(200);
+    end
+  endtask
+
+  task automatic after_block_edge();
+    check_tracked_outcomes();
+    check_block_runs(1, 1'b1);
+    ring(RING_CHECK, 0, REG_ADDR_DROPS, tracked_dropped(8'h02, 0), 32'hFFFF, "ADDR_DROPS of the blocked runs", 1'b0);
+  endtask
+
+  // Directed requests against the windows of instances 1 and 4 with instance 1 blocked
+  localparam int HELD_QUEUE = 6;
+  localparam int HELD_FLITS = 12;
+
+  task automatic send_directed(input int queue, input logic [57:0] granule);
+    directed_queue.push_back(queue);
+    directed_granule.push_back(granule);
+    while (directed_queue.size() > 0) begin
+      @(posedge core_clk);
+    end
+  endtask
+
+  task automatic run_block_window();
+    logic [57:0] covered;
+    covered = window_low[1][0] + 58'h40;
+
+    // Hold flits of instance 1 in the port: the stalled fabric takes eight of queue 6
+    egress_stall[HELD_QUEUE] = 1'b1;
+    for (int i = 0; i < HELD_FLITS; i++) begin
+      send_directed(HELD_QUEUE, covered + 58'(i));
+    end
+    cycles(200);
+    $display("bench: queue %0d holds %0d flits in the port, cycle %0d", HELD_QUEUE,
+             HELD_FLITS - fabric_out_by_queue[HELD_QUEUE], core_cycle);
+    if (fabric_out_by_queue[HELD_QUEUE] >= HELD_FLITS) begin
+      fail($sformatf("queue %0d holds no flit in the port, so their delivery under the block is untested", HELD_QUEUE));
+    end
+
+    // Block instance 1
+    ring(RING_WRITE, 0, REG_INSTANCE_BLOCK, 32'h02, '1, "", 1'b0);
+    instance_block = 8'h02;
+    $display("bench: instance 1 blocked, cycle %0d", core_cycle);
+
+    // A blocked instance inside its window, an instance without windows and one whose window
+    // misses, all dropped, and a request inside instance 4's window that passes
+    send_directed(4, covered);
+    send_directed(12, covered);
+    send_directed(17, covered);
+    send_directed(16, window_low[4][0] + 58'h7);
+    expected_drops = 3;
+
+    // Responses of the blocked instance still pass
+    partner_queues = 32'h1 << 5;
+    cycles(64);
+    partner_queues = '0;
+    cycles(200);
+    if (fabric_out_by_queue[5] == 0) begin
+      fail("no response of the blocked instance reached the fabric");
+    end
+
+    // Flits queued before the block still reach the fabric
+    egress_stall[HELD_QUEUE] = 1'b0;
+    cycles(200);
+    $display("bench: queue %0d delivered %0d of %0d flits after the block, cycle %0d", HELD_QUEUE,
+             fabric_out_by_queue[HELD_QUEUE], HELD_FLITS, core_cycle);
+    if (fabric_out_by_queue[HELD_QUEUE] != HELD_FLITS) begin
+      fail($sformatf("queue %0d delivered %0d of the %0d flits queued before the block", HELD_QUEUE,
+                     fabric_out_by_queue[HELD_QUEUE], HELD_FLITS));
+    end
+
+    // Cleared, instance 1 passes again
+    ring(RING_WRITE, 0, REG_INSTANCE_BLOCK, 32'h0, '1, "", 1'b0);
+    instance_block = 8'h00;
+    send_directed(4, covered);
+    cycles(200);
+  endtask
+
+  task automatic after_block_window();
+    check_tracked_outcomes();
+    ring(RING_CHECK, 0, REG_ADDR_DROPS, expected_drops, 32'hFFFF, "ADDR_DROPS of the window cases", 1'b0);
+    ring(RING_CHECK, 0, REG_INSTANCE_BLOCK, 0, '1, "INSTANCE_BLOCK after the clear", 1'b0);
+    if (partner_directed_drops != expected_drops) begin
+      fail($sformatf("%0d directed requests dropped by the bench's model, %0d expected", partner_directed_drops,
+                     expected_drops));
+    end
+  endtask
+
+  // Core reset with instances 1 and 4 blocked; the first request after it is one of theirs
+  longint reset_release_cycle;
+
+  task automatic run_block_reset_core();
+    int id;
+    cycles(400);
+    write_block(8'h12);
+    cycles(400);
+    void'(ring_post(RING_NONZERO, 0, REG_ADDR_DROPS, 0, 32'hFFFF, "ADDR_DROPS before the core reset", 1'b0));
+    while (ring_requests.size() > 0) begin
+      @(posedge ring_clk);
+    end
+
+    // Core reset in mid-traffic; a write during it is refused
+    @(posedge core_clk);
+    #0.3;
+    core_rst_n = 1'b0;
+    mark_all_maybe(1'b0);
+    mark_all_maybe(1'b1);
+    partner_enable = 1'b0;
+    instance_block = 8'h00;
+    for (int i = 0; i < 8; i++) begin
+      window_set[i][0] = 1'b0;
+      window_set[i][1] = 1'b0;
+    end
+    $display("bench: core reset asserted with INSTANCE_BLOCK 12, cycle %0d", core_cycle);
+    cycles(8);
+    ring(RING_WRITE, 0, REG_INSTANCE_BLOCK, 32'hFF, '1, "", 1'b1);
+    if (ring_last_status != RING_REFUSED) begin
+      fail($sformatf("INSTANCE_BLOCK write during the core reset returned status %0d", ring_last_status));
+    end
+
+    // Release; the first access that the node serves reads the reset value
+    @(posedge core_clk);
+    #0.3;
+    core_rst_n = 1'b1;
+    reset_release_cycle = core_cycle;
+    tracked_lossy_until = core_cycle;
+    $display("bench: core reset released, cycle %0d", core_cycle);
+    ring(RING_CHECK, 0, REG_INSTANCE_BLOCK, 0, '1, "INSTANCE_BLOCK after the core reset", 1'b0);
+
+    // Windows again. The partner keeps its old epoch until its lanes have lost the old marker
+    // schedule, so it sends again only once the port is up, and its first flit of the new
+    // epoch is a request of instance 4.
+    id = standard_windows();
+    while (ring_done_id < id) begin
+      @(posedge ring_clk);
+    end
+    directed_queue.push_back(4 * BLOCKED_INSTANCE);
+    directed_granule.push_back(window_low[BLOCKED_INSTANCE][0] + 58'h3);
+    wait_link_up("after core reset");
+    partner_enable = 1'b1;
+    cycles(600);
+  endtask
+
+  task automatic after_block_reset_core();
+    int first;
+    check_tracked_outcomes();
+    first = -1;
+    foreach (tracked[j]) begin
+      if (first < 0 && tracked[j].sent > reset_release_cycle) begin
+        first = j;
+      end
+    end
+    if (first < 0 || tracked[first].queue != 4 * BLOCKED_INSTANCE) begin
+      fail("the first tracked request after the core reset was not the directed one");
+    end else begin
+      $display("bench: first request after the core reset built at cycle %0d, %s", tracked[first].sent,
+               tracked[first].delivered >= 0 ? $sformatf("delivered in cycle %0d", tracked[first].delivered) : "dropped");
+      if (tracked[first].delivered < 0) begin
+        fail("the first request of a formerly blocked instance after the core reset was dropped");
+      end
+    end
+    ring(RING_CHECK, 0, REG_ADDR_DROPS, tracked_dropped(8'h12, reset_release_cycle), 32'hFFFF,
+         "ADDR_DROPS after the core reset", 1'b0);
+  endtask
+
+  // Ring reset with instances 1 and 4 blocked; INSTANCE_BLOCK keeps its value
+  task automatic run_block_reset_ring();
+    int around;
+    cycles(400);
+    write_block(8'h12);
+    cycles(300);
+
+    // A frame in flight is lost; the reset is held until the master has given it up
+    fork
+      begin
+        ring(RING_READ, 8, REG_LANE_CONTROL, 0, '1, "", 1'b1);
+        $display("bench: frame caught by the ring reset returned status %0d", ring_last_status);
+      end
+      begin
+        repeat (6) @(posedge ring_clk);
+        #1.0;
+        ring_rst_n = 1'b0;
+        $display("bench: ring reset asserted with INSTANCE_BLOCK 12, cycle %0d", core_cycle);
+      end
+    join
+    @(posedge ring_clk);
+    #1.0;
+    ring_rst_n = 1'b1;
+    reset_release_cycle = core_cycle;
+    $display("bench: ring reset released, cycle %0d", core_cycle);
+
+    // First ring cycle after the release: the frame is served or lost, and never clears the bits
+    ring(RING_READ, 0, REG_INSTANCE_BLOCK, 0, '1, "", 1'b1);
+    $display("bench: first frame after the ring reset returned status %0d, data %08h", ring_last_status, ring_last_data);
+    if (ring_last_status == RING_DONE && ring_last_data != 32'h12) begin
+      fail($sformatf("INSTANCE_BLOCK reads %08h in the first frame after the ring reset", ring_last_data));
+    end
+    if (ring_last_status != RING_DONE && ring_last_status != RING_TIMEOUT) begin
+      fail($sformatf("first frame after the ring reset returned status %0d", ring_last_status));
+    end
+    ring(RING_CHECK, 0, REG_INSTANCE_BLOCK, 32'h12, '1, "INSTANCE_BLOCK after the ring reset", 1'b0);
+
+    // The requests built around the release were all dropped
+    around = 0;
+    foreach (tracked[j]) begin
+      if (tracked[j].request && tracked[j].sent >= reset_release_cycle - 64 &&
+          tracked[j].sent <= reset_release_cycle + 64) begin
+        around++;
+      end
+    end
+    $display("bench: %0d blocked requests built within 64 cycles of the ring reset release", around);
+    if (around == 0) begin
+      fail("no blocked request was built around the ring reset release");
+    end
+    cycles(200);
+    write_block(8'h00);
+    cycles(400);
+  endtask
+
+  task automatic after_block_reset_ring();
+    int dropped;
+    check_tracked_outcomes();
+    check_block_runs(1, 1'b0);
+    check_block_runs(BLOCKED_INSTANCE, 1'b0);
+    dropped = tracked_dropped(8'h12, 0);
+    ring(RING_CHECK, 0, REG_ADDR_DROPS, dropped, 32'hFFFF, "ADDR_DROPS over the ring reset", 1'b0);
+    if (lost_to_fabric != 0 || lost_to_partner != 0 || link_up_falls != 0) begin
+      fail("flits lost or the link restarted at the ring reset");
+    end
+  endtask
+
+  // Readback of INSTANCE_BLOCK. The partner sends responses only, which no bit blocks.
+  task automatic block_readback(input logic [31:0] value);
+    longint start;
+    start = fabric_out_flits;
+    ring(RING_WRITE, 0, REG_INSTANCE_BLOCK, value, '1, "", 1'b0);
+    ring(RING_CHECK, 0, REG_INSTANCE_BLOCK, {24'h0, value[7:0]}, '1,
+         $sformatf("INSTANCE_BLOCK after writing %08h", value), 1'b0);
+    if (fabric_out_flits == start) begin
+      fail($sformatf("no response reached the fabric with INSTANCE_BLOCK %02h", value[7:0]));
+    end
+  endtask
+
+  task automatic run_block_readback();
+    cycles(200);
+    ring(RING_CHECK, 0, REG_INSTANCE_BLOCK, 0, '1, "INSTANCE_BLOCK after reset", 1'b0);
+    block_readback(32'hFFFF_FFFF);
+    block_readback(32'hFFFF_FF5A);
+    block_readback(32'h8000_01A5);
+
+    // The write leaves its neighbours alone
+    ring(RING_CHECK, 0, REG_LINK_CONTROL, 32'h1, '1, "LINK_CONTROL beside INSTANCE_BLOCK", 1'b0);
+    ring(RING_CHECK, 0, REG_QUEUE_LOST, 0, '1, "QUEUE_LOST beside INSTANCE_BLOCK", 1'b0);
+    ring(RING_CHECK, 0, 10'h00B, 0, '1, "unused address 0x00B beside INSTANCE_BLOCK", 1'b0);
+    ring(RING_CHECK, 0, window_address(1, 0, 0), window_low[1][0][31:0], '1, "window 1 base beside INSTANCE_BLOCK", 1'b0);
+    ring(RING_CHECK, 0, window_address(4, 0, 3), {6'b0, window_high[4][0][57:32]}, '1,
+         "window 4 limit beside INSTANCE_BLOCK", 1'b0);
+    block_readback(32'h0000_0000);
+  endtask
+
+  task automatic after_block_readback();
+    ring(RING_CHECK, 0, REG_ADDR_DROPS, 0, 32'hFFFF, "ADDR_DROPS with responses only", 1'b0);
+    if (lost_to_fabric != 0 || lost_to_partner != 0 || link_up_falls != 0) begin
+      fail("flits lost or the link restarted while INSTANCE_BLOCK was written");
+    end
+  endtask
+
   // Keep the design's assertions off until the resets have acted. From a random start state
   // a reset synchronizer can read released for some cycles while the state behind it is
   // still random, so no check is valid before then.
@@ -1352,8 +1924,22 @@ module lnk_top_tb;
         end
       join_none
     end
+    // Requests of the instances whose INSTANCE_BLOCK bit a run changes
+    case (test_name)
+      "block_traffic", "block_reset_core", "block_reset_ring": track_instances = 8'h5A;
+      "block_edge": track_instances = 8'h02;
+      "block_window": track_instances = 8'h1A;
+      default: track_instances = 8'h00;
+    endcase
+
     bring_up(test_name != "window_edges");
-    if (test_name == "stall_instance") begin
+    if (test_name == "block_edge") begin
+      start_traffic(INGRESS_SET, 32'hF << 4, 32'hF << 4);
+    end else if (test_name == "block_window") begin
+      start_traffic(INGRESS_SET, '0, '0);
+    end else if (test_name == "block_readback") begin
+      start_traffic(INGRESS_SET, PARTNER_SET, '0);
+    end else if (test_name == "stall_instance") begin
       start_traffic(INGRESS_SET, (32'hF << (4 * STALLED_INSTANCE)) | (32'h1 << 7) | (32'h1 << 17) | (32'h1 << 24),
                     PARTNER_REQUESTS);
     end else if (test_name == "window_edges") begin
@@ -1375,6 +1961,12 @@ module lnk_top_tb;
       "corrupt": run_corrupt();
       "init_loss": run_init_loss();
       "bank_conflict": run_bank_conflict();
+      "block_traffic": run_block_traffic();
+      "block_edge": run_block_edge();
+      "block_window": run_block_window();
+      "block_reset_core": run_block_reset_core();
+      "block_reset_ring": run_block_reset_ring();
+      "block_readback": run_block_readback();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -1395,6 +1987,12 @@ module lnk_top_tb;
                             "ADDR_DROPS of the instances without windows", 1'b0);
       "corrupt": after_corrupt();
       "init_loss": after_discard("partner link restart");
+      "block_traffic": after_block_traffic();
+      "block_edge": after_block_edge();
+      "block_window": after_block_window();
+      "block_reset_core": after_block_reset_core();
+      "block_reset_ring": after_block_reset_ring();
+      "block_readback": after_block_readback();
       default: ;
     endcase
 
