diff --git a/rtl/ddc_config.sv b/rtl/ddc_config.sv
index beff53d..dbed365 100644
--- a/rtl/ddc_config.sv
+++ b/rtl/ddc_config.sv
@@ -12,6 +12,7 @@ module ddc_config #(
   input  logic [15:0]            xfer_address,
   input  logic [127:0]           xfer_data,
   output logic                   xfer_ack,
+  output logic                   xfer_busy,
   output logic [127:0]           xfer_read_data,
   output logic                   core_ready,
   input  logic                   idle,
@@ -113,6 +114,18 @@ module ddc_config #(
     end
   end
 
+  // Busy from the captured request until the acknowledge falls. A ring node that leaves
+  // reset waits for this level, since a coefficient access can outlast the ring reset.
+  always_ff @(posedge clk_root) begin
+    if (rst_core) begin
+      xfer_busy <= 1'b0;
+    end else if (state == IDLE && request_sync) begin
+      xfer_busy <= 1'b1;
+    end else if (state == ACK && !request_sync) begin
+      xfer_busy <= 1'b0;
+    end
+  end
+
   // Address decode
   logic       control_hit;
   logic       status_hit;
diff --git a/rtl/ddc_ring_node.sv b/rtl/ddc_ring_node.sv
index 7b77934..f3d3713 100644
--- a/rtl/ddc_ring_node.sv
+++ b/rtl/ddc_ring_node.sv
@@ -14,6 +14,7 @@ module ddc_ring_node (
   output logic [15:0]  xfer_address,
   output logic [127:0] xfer_data,
   input  logic         xfer_ack,
+  input  logic         xfer_busy,
   input  logic [127:0] xfer_read_data,
   input  logic         core_ready
 );
@@ -24,6 +25,7 @@ module ddc_ring_node (
 
   // Handshake synchronizers
   logic ack_sync;
+  logic busy_sync;
   logic ready_sync;
 
   ddc_sync u_sync_ack (
@@ -32,6 +34,12 @@ module ddc_ring_node (
     .q   (ack_sync)
   );
 
+  ddc_sync u_sync_busy (
+    .clk (ring_root),
+    .d   (xfer_busy),
+    .q   (busy_sync)
+  );
+
   ddc_sync u_sync_ready (
     .clk (ring_root),
     .d   (core_ready),
@@ -175,12 +183,13 @@ module ddc_ring_node (
 
   assign transfer_free = !xfer_request && !draining;
 
-  // A ring reset drops the request and drains while the acknowledge is high, so a core
-  // side that has already taken the request finishes on an unchanged transfer register.
+  // A ring reset drops the request and drains while the core side is busy, so a transfer
+  // that it has already taken finishes on an unchanged transfer register, however long a
+  // coefficient access waits for its slot.
   always_ff @(posedge ring_root) begin
     if (rst_ring) begin
       xfer_request <= 1'b0;
-      draining <= ack_sync;
+      draining <= ack_sync || busy_sync;
       status_done <= 1'b0;
       status_aborted <= 1'b0;
       status_read_valid <= 1'b0;
@@ -196,7 +205,7 @@ module ddc_ring_node (
         status_aborted <= 1'b1;
       end
     end else if (draining) begin
-      if (!ack_sync) begin
+      if (!ack_sync && !busy_sync) begin
         draining <= 1'b0;
       end
     end else if (transfer_start) begin
diff --git a/rtl/kamet_ddc.sv b/rtl/kamet_ddc.sv
index adea4e9..b94155c 100644
--- a/rtl/kamet_ddc.sv
+++ b/rtl/kamet_ddc.sv
@@ -95,6 +95,7 @@ module kamet_ddc #(
   logic [15:0]            xfer_address;
   logic [127:0]           xfer_data;
   logic                   xfer_ack;
+  logic                   xfer_busy;
   logic [127:0]           xfer_read_data;
   logic                   core_ready;
   logic                   filled;
@@ -111,6 +112,7 @@ module kamet_ddc #(
     .xfer_address   (xfer_address),
     .xfer_data      (xfer_data),
     .xfer_ack       (xfer_ack),
+    .xfer_busy      (xfer_busy),
     .xfer_read_data (xfer_read_data),
     .core_ready     (core_ready)
   );
@@ -125,6 +127,7 @@ module kamet_ddc #(
     .xfer_address    (xfer_address),
     .xfer_data       (xfer_data),
     .xfer_ack        (xfer_ack),
+    .xfer_busy       (xfer_busy),
     .xfer_read_data  (xfer_read_data),
     .core_ready      (core_ready),
     .idle            (idle),
