diff --git a/model/vfb_model.sv b/model/vfb_model.sv
index d91c66e..96b8267 100644
--- a/model/vfb_model.sv
+++ b/model/vfb_model.sv
@@ -29,7 +29,7 @@ package vfb_model;
     localparam bit [6:0] REG_PASS_CYCLES = 7'h14;
 
     localparam bit [15:0] CHIP_ID = 16'h5646;
-    localparam bit [15:0] REVISION = 16'h0114;
+    localparam bit [15:0] REVISION = 16'h0115;
 
     localparam int CTRL_RUN = 0;
     localparam int CTRL_ENGINE_RESET = 1;
@@ -41,6 +41,9 @@ package vfb_model;
     localparam int IRQ_REFUSED = 2;
     localparam int IRQ_SCAN_DONE = 3;
     localparam int IRQ_RECORD = 4;
+    localparam int IRQ_QUEUE_FULL = 5;
+
+    localparam int QUEUE_RECORDS = 8;
 
     typedef struct {
         logic [31:0] word;
@@ -159,8 +162,8 @@ package vfb_model;
 
         // registers
         logic [3:0] ctrl;
-        logic [4:0] irq_status;
-        logic [4:0] irq_enable;
+        logic [5:0] irq_status;
+        logic [5:0] irq_enable;
         logic [15:0] win_az_start;
         logic [15:0] win_rg_start;
         logic [15:0] thresh_lo;
@@ -184,6 +187,8 @@ package vfb_model;
         bit busy_known;
         bit drops_known;
         bit record_known;
+        bit queue_full_known;
+        int backlog_peak;
 
         // ingest settings in use
         int active_az;
@@ -233,8 +238,8 @@ package vfb_model;
 
         function void chip_reset();
             ctrl = 4'h0;
-            irq_status = 5'h00;
-            irq_enable = 5'h00;
+            irq_status = 6'h00;
+            irq_enable = 6'h00;
             win_az_start = 16'h0000;
             win_rg_start = 16'h0000;
             thresh_lo = 16'h8040;
@@ -253,6 +258,8 @@ package vfb_model;
             busy_known = 1;
             drops_known = 1;
             record_known = 1;
+            queue_full_known = 1;
+            backlog_peak = 0;
             force_drop_lines = 0;
             lossy = 0;
             settings_pending = 1;
@@ -307,8 +314,11 @@ package vfb_model;
                     if (data[CTRL_INGEST_RESET] && !ctrl[CTRL_INGEST_RESET]) ingest_reset();
                     ctrl = data[3:0];
                 end
-                REG_IRQ_STATUS: irq_status = irq_status & ~data[4:0];
-                REG_IRQ_ENABLE: irq_enable = data[4:0];
+                REG_IRQ_STATUS: begin
+                    irq_status = irq_status & ~data[5:0];
+                    if (data[IRQ_QUEUE_FULL]) queue_full_known = backlog_peak < QUEUE_RECORDS;
+                end
+                REG_IRQ_ENABLE: irq_enable = data[5:0];
                 REG_WIN_AZ_START: begin
                     win_az_start = data;
                     settings_pending = 1;
@@ -369,6 +379,21 @@ package vfb_model;
             return |(irq_status & irq_enable);
         endfunction
 
+        function bit irq_known();
+            return queue_full_known || !irq_enable[IRQ_QUEUE_FULL];
+        endfunction
+
+        // The queue-full event needs 8 records queued and one offered, all of them expected and not yet
+        // taken. One record of margin covers a queue entry freed some cycles after its take.
+        function void note_backlog();
+            if (expected.size() > backlog_peak) backlog_peak = expected.size();
+            if (expected.size() >= QUEUE_RECORDS) queue_full_known = 0;
+        endfunction
+
+        function void mark_backlog();
+            backlog_peak = expected.size();
+        endfunction
+
         // second beat taken at the port
         function void record_taken();
             records_taken = records_taken + 1;
@@ -388,11 +413,12 @@ package vfb_model;
                     if (!busy_known) mask[0] = 0;
                 end
                 REG_IRQ_STATUS: begin
-                    value = {11'h000, irq_status};
+                    value = {10'h000, irq_status};
                     if (!drops_known) mask[IRQ_DROPPED] = 0;
                     if (!record_known) mask[IRQ_RECORD] = 0;
+                    if (!queue_full_known) mask[IRQ_QUEUE_FULL] = 0;
                 end
-                REG_IRQ_ENABLE: value = {11'h000, irq_enable};
+                REG_IRQ_ENABLE: value = {10'h000, irq_enable};
                 REG_WIN_AZ_START: value = win_az_start;
                 REG_WIN_RG_START: value = win_rg_start;
                 REG_THRESH_LO: value = thresh_lo;
@@ -612,6 +638,7 @@ package vfb_model;
                     expected.push_back(record);
                 end
             end
+            note_backlog();
         endfunction
 
         // bench helpers
