diff -ru a/rtl/lnk_pkg.sv b/rtl/lnk_pkg.sv
--- a/rtl/lnk_pkg.sv	2026-12-21 17:17:22.287595958 +0000
+++ b/rtl/lnk_pkg.sv	2026-12-21 17:17:22.485645216 +0000
@@ -315,6 +315,7 @@
   localparam logic [9:0] TOP_REPLAY_DISCARDED = 10'h007;
   localparam logic [9:0] TOP_DESKEW_RETRIES = 10'h008;
   localparam logic [9:0] TOP_QUEUE_LOST = 10'h009;
+  localparam logic [9:0] TOP_INSTANCE_BLOCK = 10'h00A;
   localparam logic [9:0] TOP_WINDOW_BASE = 10'h100;
 
   // Return the CRC field of a flit as lane 7 sends it: bit j holds register bit 31-j
diff -ru a/rtl/lnk_rx_check.sv b/rtl/lnk_rx_check.sv
--- a/rtl/lnk_rx_check.sv	2026-12-21 17:17:22.288030892 +0000
+++ b/rtl/lnk_rx_check.sv	2026-12-21 17:17:22.489698126 +0000
@@ -15,6 +15,7 @@
   input  logic                  partner_epoch_valid,
   input  logic [7:0][1:0][57:0] win_base,
   input  logic [7:0][1:0][57:0] win_limit,
+  input  logic [7:0]            instance_block,
   output logic                  rx_hdr_valid,
   output logic [2:0]            rx_hdr_type,
   output logic [9:0]            rx_hdr_ack,
@@ -61,6 +62,7 @@
   logic                check_credit_valid;
   logic [1:0]          window_hit;
   logic                address_ok;
+  logic                blocked;
   logic                residue_ok;
   logic                good;
   logic [9:0]          seq_distance;
@@ -144,6 +146,9 @@
   end
 
   assign address_ok = |window_hit;
+
+  // Take the block bit from the register itself, so a write applies from the next decision edge
+  assign blocked = instance_block[check_queue[4:2]];
   assign residue_ok = check_crc == RESIDUE;
   assign good = check_valid && residue_ok && check_type_ok;
 
@@ -177,8 +182,8 @@
                         && (check_valid && !good || judged && gap);
       rx_crc_error <= check_valid && !good;
       rx_seq_error <= link_run && judged && gap;
-      rx_addr_drop <= accept && check_request && !address_ok;
-      enq_valid <= accept && check_queued && (address_ok || !check_request);
+      rx_addr_drop <= accept && check_request && (!address_ok || blocked);
+      enq_valid <= accept && check_queued && (address_ok && !blocked || !check_request);
     end
   end
 
diff -ru a/rtl/lnk_top.sv b/rtl/lnk_top.sv
--- a/rtl/lnk_top.sv	2026-12-21 17:17:22.288254902 +0000
+++ b/rtl/lnk_top.sv	2026-12-21 17:17:22.490825838 +0000
@@ -146,6 +146,7 @@
   queue_mem_ctrl_t       queue_mem_ctrl;
   logic [7:0][1:0][57:0] win_base;
   logic [7:0][1:0][57:0] win_limit;
+  logic [7:0] instance_block;
 
   // Transmit side and link control
   logic [1:0]   link_state;
@@ -526,6 +527,7 @@
     .reg_wdata     (reg_wdata),
     .reg_rdata     (reg_rdata),
     .link_enable   (link_enable),
+    .instance_block (instance_block),
     .fab_link_up   (fab_link_up),
     .link_state    (link_state),
     .lanes_locked  (lanes_locked),
@@ -574,6 +576,7 @@
     .partner_epoch_valid (echo_valid),
     .win_base            (win_base),
     .win_limit           (win_limit),
+    .instance_block      (instance_block),
     .rx_hdr_valid        (rx_hdr_valid),
     .rx_hdr_type         (rx_hdr_type),
     .rx_hdr_ack          (rx_hdr_ack),
diff -ru a/rtl/lnk_top_regs.sv b/rtl/lnk_top_regs.sv
--- a/rtl/lnk_top_regs.sv	2026-12-21 17:17:22.288382621 +0000
+++ b/rtl/lnk_top_regs.sv	2026-12-21 17:17:22.488270933 +0000
@@ -13,6 +13,7 @@
   input  logic [31:0]           reg_wdata,
   output logic [31:0]           reg_rdata,
   output logic                  link_enable,
+  output logic [7:0]            instance_block,
   input  logic                  fab_link_up,
   input  logic [1:0]            link_state,
   input  logic                  lanes_locked,
@@ -73,6 +74,15 @@
     end
   end
 
+  // Instance block
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      instance_block <= 8'd0;
+    end else if (write && (reg_addr == TOP_INSTANCE_BLOCK)) begin
+      instance_block <= reg_wdata[7:0];
+    end
+  end
+
   // Register the events, which come from across the die
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -200,6 +210,7 @@
         TOP_REPLAY_DISCARDED: read_value = {16'd0, counter[REPLAY_DISCARDED]};
         TOP_DESKEW_RETRIES: read_value = {16'd0, counter[DESKEW_RETRIES]};
         TOP_QUEUE_LOST: read_value = {16'd0, queue_lost};
+        TOP_INSTANCE_BLOCK: read_value = {24'd0, instance_block};
         default: read_value = 32'd0;
       endcase
     end
