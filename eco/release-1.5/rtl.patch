diff --git a/rtl/vfb_core.sv b/rtl/vfb_core.sv
index d558768..b28d24e 100644
--- a/rtl/vfb_core.sv
+++ b/rtl/vfb_core.sv
@@ -95,6 +95,7 @@ module vfb_core #(
     logic        record_valid;
     logic [31:0] record;
     logic        record_ready;
+    logic        queue_full_wait;
     logic        record_taken;
 
     logic [6:0]  spi_address;
@@ -299,6 +300,7 @@ module vfb_core #(
         .record       (record),
         .record_ready (record_ready),
         .record_taken (record_taken),
+        .queue_full_wait (queue_full_wait),
         .det_data     (det_data),
         .det_valid    (det_valid),
         .det_last     (det_last),
@@ -353,6 +355,7 @@ module vfb_core #(
         .short_toggle         (short_toggle),
         .detection_reset      (detection_reset),
         .record_taken         (record_taken),
+        .queue_full_wait      (queue_full_wait),
         .irq                  (irq)
     );
 
diff --git a/rtl/vfb_det_out.sv b/rtl/vfb_det_out.sv
index f7eff13..1b66c3f 100644
--- a/rtl/vfb_det_out.sv
+++ b/rtl/vfb_det_out.sv
@@ -10,6 +10,7 @@ module vfb_det_out (
     input  logic [31:0] record,
     output logic        record_ready,
     output logic        record_taken,
+    output logic        queue_full_wait,
     output logic [15:0] det_data,
     output logic        det_valid,
     output logic        det_last,
@@ -34,6 +35,7 @@ module vfb_det_out (
     assign full = write_pointer[3] != read_pointer[3] && write_pointer[2:0] == read_pointer[2:0];
     assign record_ready = !full && !clear;
     assign write = record_valid && record_ready;
+    assign queue_full_wait = record_valid && full && !clear;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
diff --git a/rtl/vfb_regs.sv b/rtl/vfb_regs.sv
index c1a6a63..ee8ba31 100644
--- a/rtl/vfb_regs.sv
+++ b/rtl/vfb_regs.sv
@@ -36,6 +36,7 @@ module vfb_regs (
 
     output logic        detection_reset,
     input  logic        record_taken,
+    input  logic        queue_full_wait,
 
     output logic        irq
 );
@@ -72,6 +73,7 @@ module vfb_regs (
     localparam int IRQ_REFUSED = 2;
     localparam int IRQ_SCAN_DONE = 3;
     localparam int IRQ_RECORD = 4;
+    localparam int IRQ_QUEUE_FULL = 5;
 
     logic        write_sync;
     logic        write_seen;
@@ -87,9 +89,9 @@ module vfb_regs (
     logic [15:0] thresh_lo;
     logic [7:0]  thresh_hi;
     logic [6:0]  grid_index;
-    logic [4:0]  irq_status;
-    logic [4:0]  irq_enable;
-    logic [4:0]  irq_set;
+    logic [5:0]  irq_status;
+    logic [5:0]  irq_enable;
+    logic [5:0]  irq_set;
     logic        grid_error_seen;
     logic        refused_seen;
 
@@ -219,7 +221,7 @@ module vfb_regs (
                 detection_reset <= spi_write_data[3];
             end
             if (write_irq_enable) begin
-                irq_enable <= spi_write_data[4:0];
+                irq_enable <= spi_write_data[5:0];
             end
             if (write_strobe && spi_address == ADDRESS_WIN_AZ_START) begin
                 win_az_start <= spi_write_data;
@@ -372,6 +374,7 @@ module vfb_regs (
     assign irq_set[IRQ_REFUSED] = refused;
     assign irq_set[IRQ_SCAN_DONE] = scan_ended;
     assign irq_set[IRQ_RECORD] = record_taken;
+    assign irq_set[IRQ_QUEUE_FULL] = queue_full_wait;
 
     // an event in the cycle of a clearing write stays set
     always_ff @(posedge clk or negedge rst_n) begin
@@ -382,7 +385,7 @@ module vfb_regs (
             irq <= 1'b0;
         end else begin
             if (write_irq_status) begin
-                irq_status <= (irq_status & ~spi_write_data[4:0]) | irq_set;
+                irq_status <= (irq_status & ~spi_write_data[5:0]) | irq_set;
             end else begin
                 irq_status <= irq_status | irq_set;
             end
@@ -398,7 +401,7 @@ module vfb_regs (
 
     // reads
     vfb_revision #(
-        .VALUE (8'h14)
+        .VALUE (8'h15)
     ) u_revision (
         .value (revision)
     );
@@ -408,8 +411,8 @@ module vfb_regs (
             ADDRESS_ID:            read_value = CHIP_ID;
             ADDRESS_CTRL:          read_value = {12'h000, detection_reset, ingest_reset, engine_clear, run};
             ADDRESS_STATUS:        read_value = {12'h000, refused_seen, grid_error_seen, slots_valid, busy};
-            ADDRESS_IRQ_STATUS:    read_value = {11'h000, irq_status};
-            ADDRESS_IRQ_ENABLE:    read_value = {11'h000, irq_enable};
+            ADDRESS_IRQ_STATUS:    read_value = {10'h000, irq_status};
+            ADDRESS_IRQ_ENABLE:    read_value = {10'h000, irq_enable};
             ADDRESS_WIN_AZ_START:  read_value = win_az_start;
             ADDRESS_WIN_RG_START:  read_value = win_rg_start;
             ADDRESS_THRESH_LO:     read_value = thresh_lo;
