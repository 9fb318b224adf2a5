--- a/model/lnk_model.py
+++ b/model/lnk_model.py
@@ -47,6 +47,7 @@
 INSTANCES = 8
 GRANULE_LSB = 6
 GRANULE_MAX = (1 << 58) - 1
+INSTANCE_MASK = (1 << INSTANCES) - 1
 
 # Lanes
 MARKER = 0xA5F0C33C5A0F9669
@@ -347,6 +348,9 @@
         self.instance_block = 0
         self.addr_drops = 0
         self.dropped = []
+        self.drop_instances = 0
+        self.drop_set = 0
+        self.drop_clear = 0
         self.restart_window()
 
     def open_windows(self):
@@ -361,6 +365,23 @@
         granule = address >> GRANULE_LSB
         return any(base <= granule <= limit for base, limit in self.windows[instance])
 
+    # ADDR_DROP_INSTANCES, one step of the model per core edge
+
+    def write_drop_instances(self, value):
+        """A ring write: clears the bits written as 1 at the next edge."""
+        self.drop_clear |= value & INSTANCE_MASK
+
+    def read_drop_instances(self):
+        """A ring read: the register before the edge, bits 31:8 zero."""
+        return self.drop_instances
+
+    def drop_flags_edge(self):
+        """The drops and writes of one step take effect together, and a bit
+        that is set and cleared at one edge ends set."""
+        self.drop_instances = self.drop_set | (self.drop_instances & ~self.drop_clear)
+        self.drop_set = 0
+        self.drop_clear = 0
+
     def restart_window(self):
         self.next_seq = 0
         self.oldest = 0
@@ -523,6 +544,7 @@
                     self.addr_drops += 1
                     self.dropped.append(address)
                     self.pending_returns[queue] += 1
+                    self.drop_set |= 1 << (queue >> 2)
                 elif self.queue_used[queue] + self.pending_returns[queue] >= SLOTS:
                     raise AssertionError(f"{self.name}: queue {queue} overflow")
                 else:
@@ -599,12 +621,14 @@
     return held | {request["payload"] for request in port.staged}
 
 
-def run_link(cycles, error_rate, reset_at, seed, block_at=None):
+def run_link(cycles, error_rate, reset_at, seed, block_at=None, window_at=None):
     """Two ports back to back for a number of cycles. Every request carries a
     unique payload. Raises on a duplicate, a reordering, a loss that no reset
     or address check explains, or a credit count that does not add up.
-    block_at maps a cycle to the INSTANCE_BLOCK value that port B takes then."""
+    block_at maps a cycle to the INSTANCE_BLOCK value that port B takes then,
+    and window_at to an instance and the two windows that port B gives it."""
     block_at = block_at or {}
+    window_at = window_at or {}
     rng = random.Random(seed)
     ports = [Port("A", rng), Port("B", rng)]
     sent = [[], []]
@@ -624,6 +648,9 @@
             wires[1 - side] = [None] * latency
         if cycle in block_at:
             ports[1].instance_block = block_at[cycle]
+        if cycle in window_at:
+            instance, windows = window_at[cycle]
+            ports[1].windows[instance] = windows
         for side, port in enumerate(ports):
             if port.link == "DOWN" and cycle % 50 == 0:
                 port.enter_init()
@@ -663,6 +690,8 @@
             if count:
                 discarded[side] += count
                 may_be_lost[side] |= held - in_port(port)
+        for port in ports:
+            port.drop_flags_edge()
 
         if same_epochs(*ports):
             check_credits(*ports)
@@ -674,7 +703,8 @@
         missing = set(sent[side]) - set(got) - in_port(ports[side]) - set(ports[1 - side].dropped)
         if not missing <= may_be_lost[side]:
             raise AssertionError(f"port {'AB'[side]}: {len(missing - may_be_lost[side])} requests lost")
-    return [len(d) for d in delivered], discarded, [port.addr_drops for port in ports]
+    return ([len(d) for d in delivered], discarded, [port.addr_drops for port in ports],
+            [port.drop_instances for port in ports])
 
 
 # Figures
@@ -771,20 +801,31 @@
     check(unpack_header(pack_header(**fields)) == fields, "header fields overlap")
 
     progress("link: clean run")
-    counts, discarded, _ = run_link(3000, 0.0, {}, seed)
+    counts, discarded, _, _ = run_link(3000, 0.0, {}, seed)
     check(min(counts) > 500 and discarded == [0, 0], f"clean run delivered only {counts}")
     progress(f"link: clean run delivered {counts}")
 
     progress("link: 1% flit errors, NAK, timer and replay")
-    counts, discarded, _ = run_link(6000, 0.01, {}, seed + 1)
+    counts, discarded, _, _ = run_link(6000, 0.01, {}, seed + 1)
     check(min(counts) > 500 and discarded == [0, 0], f"error run delivered only {counts}")
     progress(f"link: error run delivered {counts}")
 
     progress("link: instance 2 blocked at port B from cycle 1500 to 3000")
-    counts, discarded, drops = run_link(4500, 0.002, {}, seed + 3, {1500: 0x04, 3000: 0x00})
+    counts, discarded, drops, flags = run_link(4500, 0.002, {}, seed + 3, {1500: 0x04, 3000: 0x00})
     check(discarded == [0, 0] and min(counts) > 500, f"block run delivered only {counts}")
     check(drops[0] == 0 and drops[1] > 50, f"block run dropped {drops} requests")
-    progress(f"link: block run delivered {counts}, port B dropped {drops[1]} requests of instance 2")
+    check(flags == [0x00, 0x04], f"block run flagged instances {flags[0]:#04x} and {flags[1]:#04x}, not 0x00 and 0x04")
+    progress(f"link: block run delivered {counts}, port B dropped {drops[1]} requests of instance 2 "
+             f"and flagged {flags[1]:#04x}")
+
+    progress("link: window of instance 1 at port B cut to granules 0 to 15 from cycle 1000")
+    window = [(0, 15), (GRANULE_MAX, 0)]
+    counts, discarded, drops, flags = run_link(4500, 0.002, {}, seed + 4, window_at={1000: (1, window)})
+    check(discarded == [0, 0] and min(counts) > 500, f"window run delivered only {counts}")
+    check(drops[0] == 0 and drops[1] > 50, f"window run dropped {drops} requests")
+    check(flags == [0x00, 0x02], f"window run flagged instances {flags[0]:#04x} and {flags[1]:#04x}, not 0x00 and 0x02")
+    progress(f"link: window run delivered {counts}, port B dropped {drops[1]} requests of instance 1 "
+             f"and flagged {flags[1]:#04x}")
 
     progress("address check: block bit against both windows")
     port = Port("C", rng)
@@ -799,8 +840,88 @@
     port.core_reset()
     check(port.instance_block == 0 and not port.address_ok(5, address), "core reset keeps the block or windows")
 
+    progress("drop flags: each instance sets its own bit, one edge after its drop")
+
+    def drop(port, instance, vc=0):
+        header = unpack_header(pack_header(type=REQUEST, instance=instance, vc=vc, seq=port.expected))
+        port.receive_sequenced(header, address << WORD_BITS, lambda queue, payload: None)
+
+    for instance in range(INSTANCES):
+        port = Port("C", rng)
+        port.windows[instance] = [(GRANULE_MAX, 0), (GRANULE_MAX, 0)]
+        drop(port, instance, instance % 4)
+        check(port.read_drop_instances() == 0, f"instance {instance} flagged before the edge")
+        port.drop_flags_edge()
+        check(port.read_drop_instances() == 1 << instance, f"a drop of instance {instance} flags {port.read_drop_instances():#04x}")
+        port.windows[instance] = [(0x100, 0x1FF), (GRANULE_MAX, 0)]
+        drop(port, instance)
+        port.drop_flags_edge()
+        check(port.addr_drops == 1 and port.read_drop_instances() == 1 << instance, "a queued request changes the flags")
+
+    progress("drop flags: a write of 1 clears its bit, a write of 0 and bits 31:8 leave them")
+    port = Port("C", rng)
+    port.windows = [[(GRANULE_MAX, 0), (GRANULE_MAX, 0)] for _ in range(INSTANCES)]
+    for instance in (1, 5, 6):
+        drop(port, instance)
+    port.drop_flags_edge()
+    for _ in range(3):
+        port.drop_flags_edge()
+    check(port.read_drop_instances() == 0x62, "flags do not stay set")
+    port.write_drop_instances(0xFFFFFF00)
+    port.drop_flags_edge()
+    check(port.read_drop_instances() == 0x62, "a write of 0 or of bits 31:8 clears a flag")
+    port.write_drop_instances(0x20)
+    port.drop_flags_edge()
+    check(port.read_drop_instances() == 0x42, "a write of 0x20 clears other bits or keeps bit 5")
+
+    progress("drop flags: a drop and a clear of one bit on one edge leave it set")
+    for offset in (-2, -1, 0, 1, 2):
+        port = Port("C", rng)
+        port.windows[5] = [(GRANULE_MAX, 0), (GRANULE_MAX, 0)]
+        for step in range(-3, 4):
+            if step == offset:
+                drop(port, 5)
+            if step == 0:
+                port.write_drop_instances(0x20)
+            port.drop_flags_edge()
+        expected = 0x20 if offset >= 0 else 0x00
+        check(port.read_drop_instances() == expected,
+              f"a drop {offset:+d} edges from the clear leaves {port.read_drop_instances():#04x}, not {expected:#04x}")
+
+    progress("drop flags: write back what was read, and read again after a ring time-out")
+    port = Port("C", rng)
+    port.windows = [[(GRANULE_MAX, 0), (GRANULE_MAX, 0)] for _ in range(INSTANCES)]
+    drop(port, 5)
+    port.drop_flags_edge()
+    seen = port.read_drop_instances()
+    drop(port, 3)
+    port.drop_flags_edge()
+    port.write_drop_instances(seen)
+    port.drop_flags_edge()
+    check(port.read_drop_instances() == 0x08, "writing back the value read loses a later drop of another instance")
+    drop(port, 5)
+    port.drop_flags_edge()
+    again = port.read_drop_instances()
+    port.write_drop_instances(again)
+    port.drop_flags_edge()
+    check(again == 0x28 and port.read_drop_instances() == 0, "a read again before the write does not show the new drop")
+    drop(port, 5)
+    port.drop_flags_edge()
+    port.write_drop_instances(again)
+    port.drop_flags_edge()
+    check(port.read_drop_instances() == 0, "a repeated write of the old value must clear the new drop unseen")
+
+    progress("drop flags: the core reset clears them, and the first drop after it sets its bit; "
+             "the model has no ring nodes, so the ring reset, which leaves the flags, is not modelled")
+    port.drop_instances = 0xFF
+    port.core_reset()
+    check(port.read_drop_instances() == 0, "core reset keeps the flags")
+    drop(port, 7)
+    port.drop_flags_edge()
+    check(port.read_drop_instances() == 0x80, "the first drop after a core reset is not flagged")
+
     progress("link: partner reset in mid-traffic")
-    counts, discarded, _ = run_link(6000, 0.002, {2500: 1}, seed + 2)
+    counts, discarded, _, _ = run_link(6000, 0.002, {2500: 1}, seed + 2)
     progress(f"link: reset run delivered {counts}, discarded {discarded}")
 
     progress(f"throughput ceiling: {throughput_ceiling():.1f} transmit, "
