diff -ru ma/model/lnk_model.py mb/model/lnk_model.py
--- ma/model/lnk_model.py	2026-12-21 17:21:27.900287263 +0000
+++ mb/model/lnk_model.py	2026-12-21 17:21:51.349162610 +0000
@@ -43,6 +43,11 @@
 SLOTS = 32
 BANKS = 4
 
+# Address check
+INSTANCES = 8
+GRANULE_LSB = 6
+GRANULE_MAX = (1 << 58) - 1
+
 # Lanes
 MARKER = 0xA5F0C33C5A0F9669
 MARKER_PERIOD = 2048
@@ -328,6 +333,7 @@
         self.queue_used = [0] * QUEUES
         self.staged = []
         self.core_reset()
+        self.open_windows()
 
     def core_reset(self):
         self.link = "DOWN"
@@ -337,8 +343,24 @@
         self.staged = []
         self.fabric_credits = [0] * QUEUES
         self.deficit = [0] * QUEUES
+        self.windows = [[(GRANULE_MAX, 0), (GRANULE_MAX, 0)] for _ in range(INSTANCES)]
+        self.instance_block = 0
+        self.addr_drops = 0
+        self.dropped = []
         self.restart_window()
 
+    def open_windows(self):
+        """Configuration after a core reset: every instance sees all addresses."""
+        self.windows = [[(0, GRANULE_MAX), (GRANULE_MAX, 0)] for _ in range(INSTANCES)]
+
+    def address_ok(self, instance, address):
+        """The address check of one request: not blocked, and inside either
+        window of its instance."""
+        if self.instance_block >> instance & 1:
+            return False
+        granule = address >> GRANULE_LSB
+        return any(base <= granule <= limit for base, limit in self.windows[instance])
+
     def restart_window(self):
         self.next_seq = 0
         self.oldest = 0
@@ -495,10 +517,17 @@
             self.nak_episode = False
             if header["type"] != CREDIT:
                 queue = header["instance"] * 4 + header["vc"]
-                if self.queue_used[queue] + self.pending_returns[queue] >= SLOTS:
+                address = lane_word(flit, 1)
+                if header["type"] == REQUEST and not self.address_ok(header["instance"], address):
+                    # Dropped requests return their slot credit at once
+                    self.addr_drops += 1
+                    self.dropped.append(address)
+                    self.pending_returns[queue] += 1
+                elif self.queue_used[queue] + self.pending_returns[queue] >= SLOTS:
                     raise AssertionError(f"{self.name}: queue {queue} overflow")
-                self.queue_used[queue] += 1
-                deliver(queue, lane_word(flit, 1))
+                else:
+                    self.queue_used[queue] += 1
+                    deliver(queue, address)
             if header["credit_valid"]:
                 self.apply_return(header["credit_queue"], header["credit_count"])
         elif ahead < SEQ_MOD // 2:
@@ -570,10 +599,12 @@
     return held | {request["payload"] for request in port.staged}
 
 
-def run_link(cycles, error_rate, reset_at, seed):
+def run_link(cycles, error_rate, reset_at, seed, block_at=None):
     """Two ports back to back for a number of cycles. Every request carries a
     unique payload. Raises on a duplicate, a reordering, a loss that no reset
-    explains, or a credit count that does not add up."""
+    or address check explains, or a credit count that does not add up.
+    block_at maps a cycle to the INSTANCE_BLOCK value that port B takes then."""
+    block_at = block_at or {}
     rng = random.Random(seed)
     ports = [Port("A", rng), Port("B", rng)]
     sent = [[], []]
@@ -589,7 +620,10 @@
             side = reset_at[cycle]
             may_be_lost[side] |= in_port(ports[side])
             ports[side].core_reset()
+            ports[side].open_windows()
             wires[1 - side] = [None] * latency
+        if cycle in block_at:
+            ports[1].instance_block = block_at[cycle]
         for side, port in enumerate(ports):
             if port.link == "DOWN" and cycle % 50 == 0:
                 port.enter_init()
@@ -618,8 +652,14 @@
             if flit is None:
                 continue
             held = in_port(port)
-            count = port.receive(flit, lambda queue, payload, side=side:
-                                 delivered[1 - side].append(payload))
+            blocked = port.instance_block
+
+            def deliver(queue, payload, side=side, blocked=blocked):
+                if blocked >> (queue // 4) & 1:
+                    raise AssertionError(f"port {'AB'[side]}: request of blocked instance {queue // 4} queued")
+                delivered[1 - side].append(payload)
+
+            count = port.receive(flit, deliver)
             if count:
                 discarded[side] += count
                 may_be_lost[side] |= held - in_port(port)
@@ -631,10 +671,10 @@
         got = delivered[side]
         if any(later <= earlier for earlier, later in zip(got, got[1:])):
             raise AssertionError(f"port {'AB'[side]}: request repeated or out of order")
-        missing = set(sent[side]) - set(got) - in_port(ports[side])
+        missing = set(sent[side]) - set(got) - in_port(ports[side]) - set(ports[1 - side].dropped)
         if not missing <= may_be_lost[side]:
             raise AssertionError(f"port {'AB'[side]}: {len(missing - may_be_lost[side])} requests lost")
-    return [len(d) for d in delivered], discarded
+    return [len(d) for d in delivered], discarded, [port.addr_drops for port in ports]
 
 
 # Figures
@@ -731,17 +771,36 @@
     check(unpack_header(pack_header(**fields)) == fields, "header fields overlap")
 
     progress("link: clean run")
-    counts, discarded = run_link(3000, 0.0, {}, seed)
+    counts, discarded, _ = run_link(3000, 0.0, {}, seed)
     check(min(counts) > 500 and discarded == [0, 0], f"clean run delivered only {counts}")
     progress(f"link: clean run delivered {counts}")
 
     progress("link: 1% flit errors, NAK, timer and replay")
-    counts, discarded = run_link(6000, 0.01, {}, seed + 1)
+    counts, discarded, _ = run_link(6000, 0.01, {}, seed + 1)
     check(min(counts) > 500 and discarded == [0, 0], f"error run delivered only {counts}")
     progress(f"link: error run delivered {counts}")
 
+    progress("link: instance 2 blocked at port B from cycle 1500 to 3000")
+    counts, discarded, drops = run_link(4500, 0.002, {}, seed + 3, {1500: 0x04, 3000: 0x00})
+    check(discarded == [0, 0] and min(counts) > 500, f"block run delivered only {counts}")
+    check(drops[0] == 0 and drops[1] > 50, f"block run dropped {drops} requests")
+    progress(f"link: block run delivered {counts}, port B dropped {drops[1]} requests of instance 2")
+
+    progress("address check: block bit against both windows")
+    port = Port("C", rng)
+    port.windows[4] = [(GRANULE_MAX, 0), (GRANULE_MAX, 0)]
+    port.windows[5] = [(0x100, 0x1FF), (GRANULE_MAX, 0)]
+    address = 0x180 << GRANULE_LSB
+    check(port.address_ok(5, address) and not port.address_ok(4, address), "window of instance 5")
+    port.instance_block = 1 << 5
+    check(not port.address_ok(5, address), "a blocked instance passes its window")
+    port.instance_block = 0xFF & ~(1 << 5)
+    check(port.address_ok(5, address), "another instance's block bit blocks instance 5")
+    port.core_reset()
+    check(port.instance_block == 0 and not port.address_ok(5, address), "core reset keeps the block or windows")
+
     progress("link: partner reset in mid-traffic")
-    counts, discarded = run_link(6000, 0.002, {2500: 1}, seed + 2)
+    counts, discarded, _ = run_link(6000, 0.002, {2500: 1}, seed + 2)
     progress(f"link: reset run delivered {counts}, discarded {discarded}")
 
     progress(f"throughput ceiling: {throughput_ceiling():.1f} transmit, "
