diff -ru a/rtl/lnk_pkg.sv b/rtl/lnk_pkg.sv
--- a/rtl/lnk_pkg.sv
+++ b/rtl/lnk_pkg.sv
@@ -316,6 +316,7 @@
   localparam logic [9:0] TOP_DESKEW_RETRIES = 10'h008;
   localparam logic [9:0] TOP_QUEUE_LOST = 10'h009;
   localparam logic [9:0] TOP_INSTANCE_BLOCK = 10'h00A;
+  localparam logic [9:0] TOP_ADDR_DROP_INSTANCES = 10'h00B;
   localparam logic [9:0] TOP_WINDOW_BASE = 10'h100;
 
   // Return the CRC field of a flit as lane 7 sends it: bit j holds register bit 31-j
diff -ru a/rtl/lnk_top.sv b/rtl/lnk_top.sv
--- a/rtl/lnk_top.sv
+++ b/rtl/lnk_top.sv
@@ -536,6 +536,7 @@
     .nak_sent      (nak_sent),
     .replay_start  (replay_start),
     .addr_drop     (rx_addr_drop),
+    .addr_drop_instance (rx_addr_drop_queue[4:2]),
     .discard_valid (discard_valid),
     .discard_count (discard_count),
     .deskew_retry  (deskew_retry),
diff -ru a/rtl/lnk_top_regs.sv b/rtl/lnk_top_regs.sv
--- a/rtl/lnk_top_regs.sv
+++ b/rtl/lnk_top_regs.sv
@@ -22,6 +22,7 @@
   input  logic                  nak_sent,
   input  logic                  replay_start,
   input  logic                  addr_drop,
+  input  logic [2:0]            addr_drop_instance,
   input  logic                  discard_valid,
   input  logic [8:0]            discard_count,
   input  logic                  deskew_retry,
@@ -57,6 +58,9 @@
   logic [57:0] limit_value;
   logic [31:0] base_data_n;
   logic [31:0] limit_data_n;
+  logic [7:0] drop_instances;
+  logic [7:0] drop_set;
+  logic [7:0] drop_clear;
 
   // Decode the access
   assign write = reg_req && reg_write;
@@ -83,6 +87,19 @@
     end
   end
 
+  // Flag the instance of each dropped request. A drop and a clearing write of
+  // one bit on the same edge leave it set, so that no drop goes unseen.
+  assign drop_set = addr_drop ? (8'd1 << addr_drop_instance) : 8'd0;
+  assign drop_clear = (write && (reg_addr == TOP_ADDR_DROP_INSTANCES)) ? reg_wdata[7:0] : 8'd0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drop_instances <= 8'd0;
+    end else begin
+      drop_instances <= drop_set | (drop_instances & ~drop_clear);
+    end
+  end
+
   // Register the events, which come from across the die
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -211,6 +228,7 @@
         TOP_DESKEW_RETRIES: read_value = {16'd0, counter[DESKEW_RETRIES]};
         TOP_QUEUE_LOST: read_value = {16'd0, queue_lost};
         TOP_INSTANCE_BLOCK: read_value = {24'd0, instance_block};
+        TOP_ADDR_DROP_INSTANCES: read_value = {24'd0, drop_instances};
         default: read_value = 32'd0;
       endcase
     end
