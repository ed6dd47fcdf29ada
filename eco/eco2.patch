diff --git a/design.json b/design.json
index 60ac278..d00c4c3 100644
--- a/design.json
+++ b/design.json
@@ -1,26 +1,26 @@
 {
   "top": "corvus_rce",
   "files": [
-    "build/corvus_rce_eco1/src/rtl/rce_clock_gate.sv",
-    "build/corvus_rce_eco1/src/rtl/rce_sync.sv",
-    "build/corvus_rce_eco1/src/rtl/rce_reset_sync.sv",
-    "build/corvus_rce_eco1/src/rtl/rce_sram_512x32.sv",
-    "build/corvus_rce_eco1/src/rtl/rce_async_fifo.sv",
-    "build/corvus_rce_eco1/src/rtl/rce_mark_intake.sv",
-    "build/corvus_rce_eco1/src/rtl/rce_image_intake.sv",
-    "build/corvus_rce_eco1/src/rtl/rce_encoder.sv",
-    "build/corvus_rce_eco1/src/rtl/rce_ring_port.sv",
-    "build/corvus_rce_eco1/src/rtl/rce_regfile.sv",
-    "build/corvus_rce_eco1/src/rtl/rce_clock_control.sv",
-    "build/corvus_rce_eco1/src/rtl/rce_est_lane.sv",
-    "build/corvus_rce_eco1/src/rtl/rce_est_reciprocal.sv",
-    "build/corvus_rce_eco1/src/rtl/rce_estimator.sv",
-    "build/corvus_rce_eco1/src/rtl/rce_strobe_timer.sv",
-    "build/corvus_rce_eco1/src/rtl/rce_line_buffer.sv",
-    "build/corvus_rce_eco1/src/rtl/rce_head_port.sv",
-    "build/corvus_rce_eco1/src/rtl/rce_bar.sv",
-    "build/corvus_rce_eco1/src/rtl/rce_line_writer.sv",
-    "build/corvus_rce_eco1/src/rtl/corvus_rce.sv"
+    "build/corvus_rce_eco2/src/rtl/rce_clock_gate.sv",
+    "build/corvus_rce_eco2/src/rtl/rce_sync.sv",
+    "build/corvus_rce_eco2/src/rtl/rce_reset_sync.sv",
+    "build/corvus_rce_eco2/src/rtl/rce_sram_512x32.sv",
+    "build/corvus_rce_eco2/src/rtl/rce_async_fifo.sv",
+    "build/corvus_rce_eco2/src/rtl/rce_mark_intake.sv",
+    "build/corvus_rce_eco2/src/rtl/rce_image_intake.sv",
+    "build/corvus_rce_eco2/src/rtl/rce_encoder.sv",
+    "build/corvus_rce_eco2/src/rtl/rce_ring_port.sv",
+    "build/corvus_rce_eco2/src/rtl/rce_regfile.sv",
+    "build/corvus_rce_eco2/src/rtl/rce_clock_control.sv",
+    "build/corvus_rce_eco2/src/rtl/rce_est_lane.sv",
+    "build/corvus_rce_eco2/src/rtl/rce_est_reciprocal.sv",
+    "build/corvus_rce_eco2/src/rtl/rce_estimator.sv",
+    "build/corvus_rce_eco2/src/rtl/rce_strobe_timer.sv",
+    "build/corvus_rce_eco2/src/rtl/rce_line_buffer.sv",
+    "build/corvus_rce_eco2/src/rtl/rce_head_port.sv",
+    "build/corvus_rce_eco2/src/rtl/rce_bar.sv",
+    "build/corvus_rce_eco2/src/rtl/rce_line_writer.sv",
+    "build/corvus_rce_eco2/src/rtl/corvus_rce.sv"
   ],
   "inc": [],
   "clocks": [
@@ -37,25 +37,25 @@
   ],
   "bench": {
     "top": "corvus_rce_tb",
-    "files": ["build/corvus_rce_eco1/src/tb/corvus_rce_tb.sv"],
+    "files": ["build/corvus_rce_eco2/src/tb/corvus_rce_tb.sv"],
     "inc": [],
-    "data": ["build/corvus_rce_eco1/src/tests/cases"],
+    "data": ["build/corvus_rce_eco2/src/tests/cases"],
     "seconds": 40,
-    "plusargs": ["+test=workload +cases=build/corvus_rce_eco1/src/tests/cases",
-                 "+test=ring +cases=build/corvus_rce_eco1/src/tests/cases",
-                 "+test=estimator +cases=build/corvus_rce_eco1/src/tests/cases",
-                 "+test=encoder +cases=build/corvus_rce_eco1/src/tests/cases",
-                 "+test=clamp +cases=build/corvus_rce_eco1/src/tests/cases",
-                 "+test=bars +cases=build/corvus_rce_eco1/src/tests/cases",
-                 "+test=buffers +cases=build/corvus_rce_eco1/src/tests/cases",
-                 "+test=image_reset +cases=build/corvus_rce_eco1/src/tests/cases",
-                 "+test=camera_reset +cases=build/corvus_rce_eco1/src/tests/cases",
-                 "+test=resets +cases=build/corvus_rce_eco1/src/tests/cases +verilator+rand+reset+2 +verilator+seed+7",
-                 "+test=sweep +cases=build/corvus_rce_eco1/src/tests/cases",
-                 "+test=meetings +cases=build/corvus_rce_eco1/src/tests/cases"]
+    "plusargs": ["+test=workload +cases=build/corvus_rce_eco2/src/tests/cases",
+                 "+test=ring +cases=build/corvus_rce_eco2/src/tests/cases",
+                 "+test=estimator +cases=build/corvus_rce_eco2/src/tests/cases",
+                 "+test=encoder +cases=build/corvus_rce_eco2/src/tests/cases",
+                 "+test=clamp +cases=build/corvus_rce_eco2/src/tests/cases",
+                 "+test=bars +cases=build/corvus_rce_eco2/src/tests/cases",
+                 "+test=buffers +cases=build/corvus_rce_eco2/src/tests/cases",
+                 "+test=image_reset +cases=build/corvus_rce_eco2/src/tests/cases",
+                 "+test=camera_reset +cases=build/corvus_rce_eco2/src/tests/cases",
+                 "+test=resets +cases=build/corvus_rce_eco2/src/tests/cases +verilator+rand+reset+2 +verilator+seed+7",
+                 "+test=sweep +cases=build/corvus_rce_eco2/src/tests/cases",
+                 "+test=meetings +cases=build/corvus_rce_eco2/src/tests/cases"]
   },
-  "spec": "doc/interface.rst",
-  "model": "build/corvus_rce_eco1/src/model/corvus_model.py",
+  "spec": "build/corvus_rce_eco2/src/doc/interface.rst",
+  "model": "build/corvus_rce_eco2/src/model/corvus_model.py",
   "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
   "platform": "sky130hd",
   "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
diff --git a/rtl/rce_line_buffer.sv b/rtl/rce_line_buffer.sv
index 19aabd6..f9858a4 100644
--- a/rtl/rce_line_buffer.sv
+++ b/rtl/rce_line_buffer.sv
@@ -31,15 +31,29 @@ module rce_line_buffer (
   logic [15:0] complete;
   logic        read_delayed;
   logic        capture_clk;
+  logic        sram_select;
+  logic        sram_clk;
   logic [31:0] sram_data;
 
   // PORT ARBITRATION
   // Reads win the port, and a write waits for the next free cycle.
   assign write_done = write_request && !read_request;
 
+  assign sram_select = read_request || write_request;
+
+  // SRAM CLOCK
+  // The macro draws its clock power on every edge, selected or not, so its clock runs only in the cycles
+  // that select it. scan_en holds the gate open in shift.
+  rce_clock_gate u_sram_gate (
+    .clk     (clk),
+    .enable  (sram_select),
+    .scan_en (scan_en),
+    .gclk    (sram_clk)
+  );
+
   rce_sram_512x32 u_sram (
-    .clk    (clk),
-    .enable (read_request || write_request),
+    .clk    (sram_clk),
+    .enable (sram_select),
     .write  (!read_request),
     .addr   (read_request ? read_address : write_address),
     .wdata  (write_data),
@@ -48,7 +62,7 @@ module rce_line_buffer (
 
   // READ CAPTURE
   // The macro's output is valid only after the falling edge, so it goes straight into flops
-  // that are clocked only in the cycle after a read.
+  // that are clocked only in the cycle after a read. The macro holds it while its own clock is stopped.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       read_delayed <= 1'b0;
