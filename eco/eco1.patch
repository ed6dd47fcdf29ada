diff --git a/design.json b/design.json
index 0e77a0a..60ac278 100644
--- a/design.json
+++ b/design.json
@@ -1,26 +1,26 @@
 {
   "top": "corvus_rce",
   "files": [
-    "rtl/rce_clock_gate.sv",
-    "rtl/rce_sync.sv",
-    "rtl/rce_reset_sync.sv",
-    "rtl/rce_sram_512x32.sv",
-    "rtl/rce_async_fifo.sv",
-    "rtl/rce_mark_intake.sv",
-    "rtl/rce_image_intake.sv",
-    "rtl/rce_encoder.sv",
-    "rtl/rce_ring_port.sv",
-    "rtl/rce_regfile.sv",
-    "rtl/rce_clock_control.sv",
-    "rtl/rce_est_lane.sv",
-    "rtl/rce_est_reciprocal.sv",
-    "rtl/rce_estimator.sv",
-    "rtl/rce_strobe_timer.sv",
-    "rtl/rce_line_buffer.sv",
-    "rtl/rce_head_port.sv",
-    "rtl/rce_bar.sv",
-    "rtl/rce_line_writer.sv",
-    "rtl/corvus_rce.sv"
+    "build/corvus_rce_eco1/src/rtl/rce_clock_gate.sv",
+    "build/corvus_rce_eco1/src/rtl/rce_sync.sv",
+    "build/corvus_rce_eco1/src/rtl/rce_reset_sync.sv",
+    "build/corvus_rce_eco1/src/rtl/rce_sram_512x32.sv",
+    "build/corvus_rce_eco1/src/rtl/rce_async_fifo.sv",
+    "build/corvus_rce_eco1/src/rtl/rce_mark_intake.sv",
+    "build/corvus_rce_eco1/src/rtl/rce_image_intake.sv",
+    "build/corvus_rce_eco1/src/rtl/rce_encoder.sv",
+    "build/corvus_rce_eco1/src/rtl/rce_ring_port.sv",
+    "build/corvus_rce_eco1/src/rtl/rce_regfile.sv",
+    "build/corvus_rce_eco1/src/rtl/rce_clock_control.sv",
+    "build/corvus_rce_eco1/src/rtl/rce_est_lane.sv",
+    "build/corvus_rce_eco1/src/rtl/rce_est_reciprocal.sv",
+    "build/corvus_rce_eco1/src/rtl/rce_estimator.sv",
+    "build/corvus_rce_eco1/src/rtl/rce_strobe_timer.sv",
+    "build/corvus_rce_eco1/src/rtl/rce_line_buffer.sv",
+    "build/corvus_rce_eco1/src/rtl/rce_head_port.sv",
+    "build/corvus_rce_eco1/src/rtl/rce_bar.sv",
+    "build/corvus_rce_eco1/src/rtl/rce_line_writer.sv",
+    "build/corvus_rce_eco1/src/rtl/corvus_rce.sv"
   ],
   "inc": [],
   "clocks": [
@@ -37,25 +37,25 @@
   ],
   "bench": {
     "top": "corvus_rce_tb",
-    "files": ["tb/corvus_rce_tb.sv"],
+    "files": ["build/corvus_rce_eco1/src/tb/corvus_rce_tb.sv"],
     "inc": [],
-    "data": ["tests/cases"],
+    "data": ["build/corvus_rce_eco1/src/tests/cases"],
     "seconds": 40,
-    "plusargs": ["+test=workload",
-                 "+test=ring",
-                 "+test=estimator",
-                 "+test=encoder",
-                 "+test=clamp",
-                 "+test=bars",
-                 "+test=buffers",
-                 "+test=image_reset",
-                 "+test=camera_reset",
-                 "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
-                 "+test=sweep",
-                 "+test=meetings"]
+    "plusargs": ["+test=workload +cases=build/corvus_rce_eco1/src/tests/cases",
+                 "+test=ring +cases=build/corvus_rce_eco1/src/tests/cases",
+                 "+test=estimator +cases=build/corvus_rce_eco1/src/tests/cases",
+                 "+test=encoder +cases=build/corvus_rce_eco1/src/tests/cases",
+                 "+test=clamp +cases=build/corvus_rce_eco1/src/tests/cases",
+                 "+test=bars +cases=build/corvus_rce_eco1/src/tests/cases",
+                 "+test=buffers +cases=build/corvus_rce_eco1/src/tests/cases",
+                 "+test=image_reset +cases=build/corvus_rce_eco1/src/tests/cases",
+                 "+test=camera_reset +cases=build/corvus_rce_eco1/src/tests/cases",
+                 "+test=resets +cases=build/corvus_rce_eco1/src/tests/cases +verilator+rand+reset+2 +verilator+seed+7",
+                 "+test=sweep +cases=build/corvus_rce_eco1/src/tests/cases",
+                 "+test=meetings +cases=build/corvus_rce_eco1/src/tests/cases"]
   },
   "spec": "doc/interface.rst",
-  "model": "model/corvus_model.py",
+  "model": "build/corvus_rce_eco1/src/model/corvus_model.py",
   "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
   "platform": "sky130hd",
   "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
diff --git a/model/corvus_model.py b/model/corvus_model.py
index dfe7f53..f343083 100644
--- a/model/corvus_model.py
+++ b/model/corvus_model.py
@@ -345,6 +345,7 @@ class Row:
         self.transfer = None
         self.base = 0
         self.waiting = False
+        self.waiting_again = False
         self.late_at = -1
         self.pending_job_start = False
 
@@ -502,6 +503,7 @@ class Engine:
     def bar_read(self, bar, offset):
         rows = bar.rows
         active = [row.transfer is not None for row in rows]
+        waiting = [row.waiting for row in rows]
         idle = not bar.job and not any(active)
         table = {
             0x00: int(bar.job) | (int(bar.image_enable) << 1),
@@ -512,7 +514,8 @@ class Engine:
             0x14: bar.row_offset[1],
             0x18: signed(bar.lateral_trim[0], 10) & MASK32,
             0x1C: signed(bar.lateral_trim[1], 10) & MASK32,
-            0x20: int(bar.job) | (int(idle) << 1) | (int(active[0]) << 2) | (int(active[1]) << 3),
+            0x20: int(bar.job) | (int(idle) << 1) | (int(active[0]) << 2) | (int(active[1]) << 3) |
+                  (int(waiting[0]) << 4) | (int(waiting[1]) << 5),
             0x24: rows[0].late,
             0x28: rows[1].late,
             0x2C: rows[0].q,
@@ -656,6 +659,8 @@ class Engine:
             if row.transfer is None:
                 row.transfer = {"origin": t, "kind": "fire", "started": False}
             else:
+                # A fire in the cycle after the last beat, while a line waits, waits in turn behind that line.
+                row.waiting_again = row.waiting and t == row.transfer["origin"] + 136
                 row.waiting = True
         transfer = row.transfer
         if transfer is None:
@@ -688,7 +693,8 @@ class Engine:
             row.q = (row.q + 1) & 0xFFFF
         row.transfer = None
         if row.waiting:
-            row.waiting = False
+            row.waiting = row.waiting_again
+            row.waiting_again = False
             row.transfer = {"origin": transfer["origin"] + 136, "kind": "fire", "started": False}
 
     def line_late(self, row, line):
@@ -891,6 +897,21 @@ def selftest():
     check("lines back to back", [b - a for a, b in zip(starts, starts[1:])], [136] * (len(starts) - 1))
     check("no line for a merged fire", len(starts) < len(fires) // 4, True)
 
+    # BAR_STATUS [5:4]: a fire in the cycle after the last beat, while a line waits, waits behind that line
+    engine = Engine(EARLY)
+    bar = engine.bars[0]
+    row = bar.rows[0]
+    row.transfer = {"origin": 100, "kind": "fire", "started": True}
+    row.fire = True
+    engine.transfer_step(bar, row, 120)
+    check("line waiting", engine.bar_read(bar, 0x20), 0x14)
+    engine.transfer_step(bar, row, 236)
+    check("waiting again", (row.transfer["origin"], engine.bar_read(bar, 0x20)), (236, 0x14))
+    row.fire = False
+    for t in range(237, 373):
+        engine.transfer_step(bar, row, t)
+    check("waiting line started", (row.transfer["origin"], engine.bar_read(bar, 0x20)), (372, 0x04))
+
     # IMG_EN set during a transfer: q stays at START_LINE
     engine = Engine(EARLY)
     engine.pins = [(5 + 128 * i, [2, 3, 1, 0][i % 4]) for i in range(40)]
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 5dc6a1c..b0d9d45 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -69,6 +69,7 @@ CHECK_FIRE_COUNT = 6
 
 # open delays, early and late, in clk_line cycles
 RING_EFFECT = (26, 105)
+RING_READ_EARLIEST = 15  # a read is taken once byte 3 is in
 RING_SLOT = 112
 MARK_HANDSHAKE = (1, 3)
 MARK_POST = (30, 128)
@@ -306,12 +307,14 @@ def choose_along(estimator, bar, stamp, z_lateral, trim, want_delta, keep_latera
 
 # EVALUATION
 
-def schedule(case, timing, late):
+def schedule(case, timing, late, read_effect=None):
     engine = model.Engine(timing)
     engine.pins = case.all_pins()
     for start, stop in case.line_resets:
         engine.line_reset_window(max(start, 1), stop - start + (4 if late else 1))
     effect = RING_EFFECT[1] if late else RING_EFFECT[0]
+    if read_effect is None:
+        read_effect = effect
     dma_free = 0
     for entry in sorted(case.entries, key=lambda e: e["cycle"]):
         op = entry["op"]
@@ -323,7 +326,7 @@ def schedule(case, timing, late):
             elif entry["write"]:
                 engine.write(entry["cycle"] + effect, entry["address"], entry["data"])
             else:
-                engine.read(entry["cycle"] + effect, entry["address"], id(entry))
+                engine.read(entry["cycle"] + read_effect, entry["address"], id(entry))
         elif op == IMAGE:
             # the DMA sends its lines one after another
             arrival = max(entry["cycle"], dma_free)
@@ -1505,10 +1508,11 @@ def estimator_outcomes(estimator, bar, record, access):
 
 
 def meetings_case():
-    """Requests that meet on one register, state or port, and fires past 16 bits of FIRES at over speed."""
+    """Requests that meet on one register, state or port, fires past 16 bits of FIRES at over speed, and BAR_STATUS
+    while lines wait."""
     case = Case("meetings", "accesses against updates, a slot against its transfer, stops against fires, waiting "
                 "lines, IMG_EN against the writer and a transfer, 16,400 fires at over speed, IMG_EN set as a "
-                "transfer ends on every bar")
+                "transfer ends on every bar, BAR_STATUS while lines wait")
     case.align = True
 
     # ESTIMATOR
@@ -1753,9 +1757,142 @@ def meetings_case():
     if case.ring_free > end_steps:
         raise CaseError("meetings: the last phase runs past the encoder steps")
     case.end = case.ring_free + 200
+
+    # BAR_STATUS
+    # Waiting lines, a job stop against a pending fire and a line reset, read back in BAR_STATUS [5:4].
+    bar_status_steps(case)
     return case
 
 
+def bar_status_steps(case):
+    """BAR_STATUS [5:4] while lines wait at over speed, after they start, after a job stop and across rst_line_n,
+    appended to a case after a line reset."""
+    # LINE RESET AFTER THE CASE
+    # The pins are stepped back to 00 first, because pins at another state when rst_line_n ends count a step. The
+    # reset then waits for the last ring access, line, image beat and record in both timing runs.
+    last_pin = max((cycle for cycle, _ in case.all_pins()), default=0)
+    while case.pin_state != 0:
+        last_pin += 128
+        case.step(last_pin)
+    case.end = max(case.end, last_pin + 1000)
+    quiet = max(case.ring_free, last_pin + 20)
+    for late, timing in ((False, model.EARLY), (True, model.LATE)):
+        engine = schedule(case, timing, late)
+        quiet = max([quiet] + [x["start"] + 128 for x in engine.transfer_log] + [b[0] + 1 for b in engine.beats])
+    for entry in case.marks:
+        if "handshake_late" in entry:
+            quiet = max(quiet, entry["handshake_late"] + LATENCY_POST_LATE)
+    if quiet > case.end - 200:
+        raise CaseError(f"{case.name}: traffic runs on to {quiet} before the BAR_STATUS steps")
+    start_reset = quiet + 20
+    case.reset(start_reset, RESET_LINE, 200.0)
+
+    # The first access goes out 60 cycles after the reset starts, so that the 200 ns reset, the clk_line
+    # synchronizer and the clk_ring synchronizer of the open access have all passed and the node executes it.
+    case.ring_free = start_reset + 60
+
+    interval = 8
+    expected = []
+
+    def status(bar, at, value, **keywords):
+        entry = timed(case.read(bar_address(bar, BAR_STATUS), at=at, **keywords), at)
+        expected.append((entry, value))
+
+    def fire_of(target, after):
+        return Planner(case, after + 600).first_reach(target & MASK32, after)
+
+    def steps_from(clear):
+        """Start of a burst whose first fire comes after the ring is free and no earlier line is left."""
+        return max(case.ring_free + 10, clear) - interval - fire_delay
+
+    # Targets sit 64 units past a count, so each one is crossed by a step and not by interpolation. Bar 1's odd row
+    # is half a line behind its even row; bar 2's rows fire together.
+    origin_one = 128 + 64
+    origin_two = 128 * 19 + 64
+    case.write(bar_address(1, ORIGIN), origin_one)
+    case.write(bar_address(1, ROW_OFFSET[1]), 256)
+    case.write(bar_address(1, BAR_CTRL), 1)
+    case.write(bar_address(2, ORIGIN), origin_two)
+    case.write(bar_address(2, BAR_CTRL), 1)
+    for bar in (1, 2):
+        expected.append((case.read(bar_address(bar, BAR_STATUS)), 0x01))
+
+    # ROW 0 OF BAR 1 WAITS
+    # Six steps 8 cycles apart cross the even row's lines 0 and 1 and the odd row's line 0, so the even row fires
+    # again 32 cycles after its first fire while that line goes out.
+    start = case.ring_free + 10
+    case.encoder_steps(start, 6, interval)
+    first = fire_of(origin_one, start)
+    fire_delay = first - start - interval
+    if fire_of(origin_one + 512, first + 2) != first + 4 * interval:
+        raise CaseError("bar_status: bar 1's even row does not fire twice within its line")
+    status(1, first + 18, 0x1D)
+    status(1, first + 140, 0x05)
+
+    # ROW 1 OF BAR 1 WAITS
+    start = steps_from(first + 290)
+    case.encoder_steps(start, 6, interval)
+    first = fire_of(origin_one + 768, start)
+    if fire_of(origin_one + 1280, first + 2) != first + 4 * interval:
+        raise CaseError("bar_status: bar 1's odd row does not fire twice within its line")
+    status(1, first + 18, 0x2D)
+    status(1, first + 140, 0x09)
+
+    # JOB STOP WHILE A LINE WAITS
+    # The stop lands while the even row's line waits; that line is still sent, so the bar stays busy until it ends.
+    # The first read follows the end of the odd row's line, which that row fired 16 cycles after the even row.
+    start = steps_from(first + 290)
+    case.encoder_steps(start, 6, interval)
+    first = fire_of(origin_one + 1536, start)
+    if fire_of(origin_one + 2048, first + 2) != first + 4 * interval:
+        raise CaseError("bar_status: bar 1's even row does not fire twice before the stop")
+    stop = timed(case.write(bar_address(1, BAR_CTRL), 0, at=first + 18), first + 18)
+    if not first + 4 * interval < stop["cycle"] + RING_EFFECT[0] <= stop["cycle"] + RING_EFFECT[1] < first + 136:
+        raise CaseError("bar_status: the job stop may land outside the waiting line")
+    status(1, first + 140, 0x04)
+    status(1, first + 260, 0x02)
+
+    # A FIRE IN THE CYCLE AFTER THE LAST BEAT
+    # Both rows of bar 2 wait, and their third fire comes in the cycle after the first transfer's last beat, so a
+    # line waits again behind the one that starts then. The fourth fire comes in the cycle after the third transfer's
+    # last beat, with no line waiting, so its line starts at once.
+    start = steps_from(first + 290)
+    case.encoder_steps(start, 6, interval)
+    first = fire_of(origin_two, start)
+    if fire_of(origin_two + 512, first + 2) != first + 4 * interval:
+        raise CaseError("bar_status: bar 2 does not fire twice within its line")
+    for line, due in ((2, first + 136), (3, first + 408)):
+        case.encoder_steps(due - fire_delay - 3 * interval, 4, interval)
+        if fire_of(origin_two + 512 * line, due - 100) != due:
+            raise CaseError(f"bar_status: bar 2's fire of line {line} misses the cycle after the last beat")
+    status(2, first + 18, 0x3D)
+    status(2, first + 140, 0x3D)
+    status(2, first + 270, 0x0D)
+    status(2, first + 400, 0x0D)
+
+    # LINE RESET WHILE LINES WAIT
+    start = steps_from(first + 560)
+    case.encoder_steps(start, 8, interval)
+    first = fire_of(origin_two + 2048, start)
+    if fire_of(origin_two + 2560, first + 2) != first + 4 * interval:
+        raise CaseError("bar_status: bar 2 does not fire twice before the line reset")
+    reset_at = first + 80
+    case.reset(reset_at, RESET_LINE, 200.0)
+    status(2, reset_at - 10, 0x02, flags=FLAG_MAY_SKIP | FLAG_AFTER_RESET, slot=40)
+    status(2, reset_at + 200, 0x02)
+    expected.append((case.read(bar_address(1, BAR_STATUS)), 0x02))
+    case.end = case.ring_free + 20
+
+    # A read is taken once byte 3 of its frame is in, well before a write would land, so a third run takes every
+    # read that early. Every read must find its state in all three runs.
+    early, late, _ = evaluate(case)
+    first_taken = schedule(case, model.EARLY, False, read_effect=RING_READ_EARLIEST)
+    for entry, value in expected:
+        seen = tuple(run.reads.get(id(entry)) for run in (first_taken, early, late))
+        if seen != (value, value, value):
+            raise CaseError(f"bar_status: read at {entry['cycle']} sees {seen}, expected {value:#x}")
+
+
 CASES = {
     "workload": workload,
     "ring": ring,
diff --git a/rtl/rce_bar.sv b/rtl/rce_bar.sv
index 4dc45ea..e941c8c 100644
--- a/rtl/rce_bar.sv
+++ b/rtl/rce_bar.sv
@@ -481,7 +481,7 @@ module rce_bar #(
       ROW1_OFFSET:    read_value = {16'd0, g_row[1].offset};
       ROW0_LAT_TRIM:  read_value = {{22{g_row[0].lateral_trim[9]}}, g_row[0].lateral_trim};
       ROW1_LAT_TRIM:  read_value = {{22{g_row[1].lateral_trim[9]}}, g_row[1].lateral_trim};
-      BAR_STATUS:     read_value = {28'd0, active, idle, job_running};
+      BAR_STATUS:     read_value = {26'd0, queued, active, idle, job_running};
       ROW0_LATE:      read_value = {16'd0, g_row[0].late_count};
       ROW1_LATE:      read_value = {16'd0, g_row[1].late_count};
       ROW0_NEXT_LINE: read_value = {16'd0, next_line[0]};
diff --git a/tb/corvus_rce_tb.sv b/tb/corvus_rce_tb.sv
index 165894d..0a3a611 100644
--- a/tb/corvus_rce_tb.sv
+++ b/tb/corvus_rce_tb.sv
@@ -20,8 +20,9 @@ module corvus_rce_tb;
   // estimator: single records with the state read back after each one
   // meetings: register accesses during updates, image sections against their transfers, stops against
   //   fires, waiting lines, IMG_EN against the writer and a transfer, a clear against new events,
-  //   16,400 fires of one row at over speed (FIRES past bit 14), and IMG_EN set on every bar in the
-  //   middle and in the last cycles of a transfer
+  //   16,400 fires of one row at over speed (FIRES past bit 14), IMG_EN set on every bar in the
+  //   middle and in the last cycles of a transfer, and after a line reset BAR_STATUS read while
+  //   lines wait, after a job stop and across rst_line_n
 
   localparam int ENTRY_LIMIT = 16384;
   localparam int RING_DELAY = 24;
@@ -118,6 +119,7 @@ module corvus_rce_tb;
   logic [231:0] entries [ENTRY_LIMIT];
   string test_name;
   string case_path;
+  string case_folder;
   int unsigned end_cycle = 0;
   bit loaded = 1'b0;
 
@@ -165,7 +167,8 @@ module corvus_rce_tb;
 
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    case_path = {"tests/cases/", test_name, ".hex"};
+    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
+    case_path = {case_folder, "/", test_name, ".hex"};
     for (int i = 0; i < ENTRY_LIMIT; i++) entries[i] = '1;
     $readmemh(case_path, entries);
     for (int i = 0; i < ENTRY_LIMIT; i++) begin
diff --git a/tests/cases/meetings.hex b/tests/cases/meetings.hex
index 87f058d..df24c81 100644
--- a/tests/cases/meetings.hex
+++ b/tests/cases/meetings.hex
@@ -1,5 +1,5 @@
 // python3 model/gen_cases.py meetings
-// meetings: accesses against updates, a slot against its transfer, stops against fires, waiting lines, IMG_EN against the writer and a transfer, 16,400 fires at over speed, IMG_EN set as a transfer ends on every bar
+// meetings: accesses against updates, a slot against its transfer, stops against fires, waiting lines, IMG_EN against the writer and a transfer, 16,400 fires at over speed, IMG_EN set as a transfer ends on every bar, BAR_STATUS while lines wait
 01_00002112_0000000000000003_0000000000000000_0000000000000000
 01_00002113_0000000000000000_0000000000000000_0000000000000000
 01_00002114_0000000000000003_0000000000000000_0000000000000000
@@ -706,9 +706,54 @@
 01_0001bfb2_0000000000000001_0000000000000000_0000000000000000
 01_0001c032_0000000000000000_0000000000000000_0000000000000000
 01_0001c0b2_0000000000000002_0000000000000000_0000000000000000
+01_0001c132_0000000000000003_0000000000000000_0000000000000000
+01_0001c1b2_0000000000000001_0000000000000000_0000000000000000
+01_0001c232_0000000000000000_0000000000000000_0000000000000000
+01_0001c652_0000000000000002_0000000000000000_0000000000000000
+01_0001c65a_0000000000000003_0000000000000000_0000000000000000
+01_0001c662_0000000000000001_0000000000000000_0000000000000000
+01_0001c66a_0000000000000000_0000000000000000_0000000000000000
+01_0001c672_0000000000000002_0000000000000000_0000000000000000
+01_0001c67a_0000000000000003_0000000000000000_0000000000000000
+01_0001c774_0000000000000001_0000000000000000_0000000000000000
+01_0001c77c_0000000000000000_0000000000000000_0000000000000000
+01_0001c784_0000000000000002_0000000000000000_0000000000000000
+01_0001c78c_0000000000000003_0000000000000000_0000000000000000
+01_0001c794_0000000000000001_0000000000000000_0000000000000000
+01_0001c79c_0000000000000000_0000000000000000_0000000000000000
+01_0001c896_0000000000000002_0000000000000000_0000000000000000
+01_0001c89e_0000000000000003_0000000000000000_0000000000000000
+01_0001c8a6_0000000000000001_0000000000000000_0000000000000000
+01_0001c8ae_0000000000000000_0000000000000000_0000000000000000
+01_0001c8b6_0000000000000002_0000000000000000_0000000000000000
+01_0001c8be_0000000000000003_0000000000000000_0000000000000000
+01_0001ca14_0000000000000001_0000000000000000_0000000000000000
+01_0001ca1c_0000000000000000_0000000000000000_0000000000000000
+01_0001ca24_0000000000000002_0000000000000000_0000000000000000
+01_0001ca2c_0000000000000003_0000000000000000_0000000000000000
+01_0001ca34_0000000000000001_0000000000000000_0000000000000000
+01_0001ca3c_0000000000000000_0000000000000000_0000000000000000
+01_0001ca8c_0000000000000002_0000000000000000_0000000000000000
+01_0001ca94_0000000000000003_0000000000000000_0000000000000000
+01_0001ca9c_0000000000000001_0000000000000000_0000000000000000
+01_0001caa4_0000000000000000_0000000000000000_0000000000000000
+01_0001cb9c_0000000000000002_0000000000000000_0000000000000000
+01_0001cba4_0000000000000003_0000000000000000_0000000000000000
+01_0001cbac_0000000000000001_0000000000000000_0000000000000000
+01_0001cbb4_0000000000000000_0000000000000000_0000000000000000
+01_0001cc44_0000000000000002_0000000000000000_0000000000000000
+01_0001cc4c_0000000000000003_0000000000000000_0000000000000000
+01_0001cc54_0000000000000001_0000000000000000_0000000000000000
+01_0001cc5c_0000000000000000_0000000000000000_0000000000000000
+01_0001cc64_0000000000000002_0000000000000000_0000000000000000
+01_0001cc6c_0000000000000003_0000000000000000_0000000000000000
+01_0001cc74_0000000000000001_0000000000000000_0000000000000000
+01_0001cc7c_0000000000000000_0000000000000000_0000000000000000
 05_00000000_000000000000000f_0000000000061a80_0000000000000000
 05_0000234e_0000000000000001_0000000000030d40_0000000000000000
 05_00005e49_0000000000000001_0000000000030d40_0000000000000000
+05_0001c2fc_0000000000000001_0000000000030d40_0000000000000000
+05_0001ccb2_0000000000000001_0000000000030d40_0000000000000000
 02_0000003c_0000010020000000_00000bb8ffffffff_0000000000000000
 02_000000ac_0000010020040000_00000190ffffffff_0000000000000000
 02_0000011c_0000010020080000_0000001effffffff_0000000000000000
@@ -892,6 +937,27 @@
 02_0001b974_00000002132c0000_00000000ffffffff_000000df000000df
 02_0001b9e4_0000000213300000_00000000ffffffff_000000df000000df
 02_0001ba54_0000010013000000_00000001ffffffff_0000000000000000
+02_0001c338_0000010011040000_000000c0ffffffff_0000000000000000
+02_0001c3a8_0000010011140000_00000100ffffffff_0000000000000000
+02_0001c418_0000010011000000_00000001ffffffff_0000000000000000
+02_0001c488_0000010012040000_000009c0ffffffff_0000000000000000
+02_0001c4f8_0000010012000000_00000001ffffffff_0000000000000000
+02_0001c568_0000000211200000_00000000ffffffff_0000000100000001
+02_0001c5d8_0000000212200000_00000000ffffffff_0000000100000001
+02_0001c672_0000000211200000_00000000ffffffff_0000001d0000001d
+02_0001c6ec_0000000211200000_00000000ffffffff_0000000500000005
+02_0001c794_0000000211200000_00000000ffffffff_0000002d0000002d
+02_0001c80e_0000000211200000_00000000ffffffff_0000000900000009
+02_0001c8b6_0000010011000000_00000000ffffffff_0000000000000000
+02_0001c930_0000000211200000_00000000ffffffff_0000000400000004
+02_0001c9a8_0000000211200000_00000000ffffffff_0000000200000002
+02_0001ca34_0000000212200000_00000000ffffffff_0000003d0000003d
+02_0001caae_0000000212200000_00000000ffffffff_0000003d0000003d
+02_0001cb30_0000000212200000_00000000ffffffff_0000000d0000000d
+02_0001cbb2_0000000212200000_00000000ffffffff_0000000d0000000d
+02_0001cca8_0000002312200000_00000000ffffffff_0000000200000002
+02_0001cd7a_0000000212200000_00000000ffffffff_0000000200000002
+02_0001cdea_0000000211200000_00000000ffffffff_0000000200000002
 03_00000f44_00064ffec0001000_0000000000000000_0000000000000000
 03_00001070_80064ffec0001000_0000000000000001_0000000000000000
 03_000011c4_40190003e8002000_0000000000000002_0000000000000000
@@ -1224,6 +1290,55 @@
 06_0001bae1_070000000001bae1_0000000000000000_0000000000000000
 06_0001bb5d_000000000001bb5d_0000000000000000_0000000000000000
 06_0001bb5e_010000000001bb5e_0000000000000000_0000000000000000
+06_0001bbde_020000000001bbde_0000000000000000_0000000000000000
+06_0001bbdf_030000000001bbdf_0000000000000000_0000000000000000
+06_0001bc5f_040000000001bc5f_0000000000000000_0000000000000000
+06_0001bc60_050000000001bc60_0000000000000000_0000000000000000
+06_0001bce0_060000000001bce0_0000000000000000_0000000000000000
+06_0001bce1_070000000001bce1_0000000000000000_0000000000000000
+06_0001bd5d_000000000001bd5d_0000000000000000_0000000000000000
+06_0001bd5e_010000000001bd5e_0000000000000000_0000000000000000
+06_0001bdde_020000000001bdde_0000000000000000_0000000000000000
+06_0001bddf_030000000001bddf_0000000000000000_0000000000000000
+06_0001be5f_040000000001be5f_0000000000000000_0000000000000000
+06_0001be60_050000000001be60_0000000000000000_0000000000000000
+06_0001bee0_060000000001bee0_0000000000000000_0000000000000000
+06_0001bee1_070000000001bee1_0000000000000000_0000000000000000
+06_0001bf5d_000000000001bf5d_0000000000000000_0000000000000000
+06_0001bf5e_010000000001bf5e_0000000000000000_0000000000000000
+06_0001bfde_020000000001bfde_0000000000000000_0000000000000000
+06_0001bfdf_030000000001bfdf_0000000000000000_0000000000000000
+06_0001c05f_040000000001c05f_0000000000000000_0000000000000000
+06_0001c060_050000000001c060_0000000000000000_0000000000000000
+06_0001c0e0_060000000001c0e0_0000000000000000_0000000000000000
+06_0001c0e1_070000000001c0e1_0000000000000000_0000000000000000
+06_0001c15d_000000000001c15d_0000000000000000_0000000000000000
+06_0001c15e_010000000001c15e_0000000000000000_0000000000000000
+06_0001c1de_020000000001c1de_0000000000000000_0000000000000000
+06_0001c1df_030000000001c1df_0000000000000000_0000000000000000
+06_0001c25f_040000000001c25f_0000000000000000_0000000000000000
+06_0001c260_050000000001c260_0000000000000000_0000000000000000
+06_0001c660_020000000001c660_0000000000000000_0000000000000000
+06_0001c670_030000000001c670_0000000000000000_0000000000000000
+06_0001c680_020000000001c680_0000000000000000_0000000000000000
+06_0001c782_030000000001c782_0000000000000000_0000000000000000
+06_0001c792_020000000001c792_0000000000000000_0000000000000000
+06_0001c7a2_030000000001c7a2_0000000000000000_0000000000000000
+06_0001c8a4_020000000001c8a4_0000000000000000_0000000000000000
+06_0001c8b4_030000000001c8b4_0000000000000000_0000000000000000
+06_0001c8c4_020000000001c8c4_0000000000000000_0000000000000000
+06_0001ca22_040000000001ca22_0000000000000000_0000000000000000
+06_0001ca22_050000000001ca22_0000000000000000_0000000000000000
+06_0001ca42_040000000001ca42_0000000000000000_0000000000000000
+06_0001ca42_050000000001ca42_0000000000000000_0000000000000000
+06_0001caaa_040000000001caaa_0000000000000000_0000000000000000
+06_0001caaa_050000000001caaa_0000000000000000_0000000000000000
+06_0001cbba_040000000001cbba_0000000000000000_0000000000000000
+06_0001cbba_050000000001cbba_0000000000000000_0000000000000000
+06_0001cc62_040000000001cc62_0000000000000000_0000000000000000
+06_0001cc62_050000000001cc62_0000000000000000_0000000000000000
+06_0001cc82_040000000001cc82_0000000000000000_0000000000000000
+06_0001cc82_050000000001cc82_0000000000000000_0000000000000000
 07_0000264d_0401000000000000_a7b537c5a7b537c5_0000264b0000269e
 07_0000264d_0501000000000000_a7b537c5a7b537c5_0000264b0000269e
 07_00002929_0001000000000001_641e1782641e1782_000029270000297a
@@ -2481,6 +2596,59 @@
 07_0001ba68_0500000000df0000_a7b537c5a7b537c5_0001ba660001ba6a
 07_0001bae8_0600000000df0001_76bd3ab0a7b537c5_0001bae60001baea
 07_0001bae9_0700000000df0001_b6506f26a7b537c5_0001bae70001baeb
+07_0001bb65_0000000000e00000_a7b537c5a7b537c5_0001bb630001bb67
+07_0001bb66_0100000000e00000_a7b537c5a7b537c5_0001bb640001bb68
+07_0001bbe6_0200000000e00000_a7b537c5a7b537c5_0001bbe40001bbe8
+07_0001bbe7_0300000000e00000_a7b537c5a7b537c5_0001bbe50001bbe9
+07_0001bc67_0400000000e00000_a7b537c5a7b537c5_0001bc650001bc69
+07_0001bc68_0500000000e00000_a7b537c5a7b537c5_0001bc660001bc6a
+07_0001bce8_0600000000e00000_a7b537c5a7b537c5_0001bce60001bcea
+07_0001bce9_0700000000e00000_a7b537c5a7b537c5_0001bce70001bceb
+07_0001bd65_0000000000e10000_a7b537c5a7b537c5_0001bd630001bd67
+07_0001bd66_0100000000e10000_a7b537c5a7b537c5_0001bd640001bd68
+07_0001bde6_0200000000e10000_a7b537c5a7b537c5_0001bde40001bde8
+07_0001bde7_0300000000e10000_a7b537c5a7b537c5_0001bde50001bde9
+07_0001be67_0400000000e10000_a7b537c5a7b537c5_0001be650001be69
+07_0001be68_0500000000e10000_a7b537c5a7b537c5_0001be660001be6a
+07_0001bee8_0600000000e10000_a7b537c5a7b537c5_0001bee60001beea
+07_0001bee9_0700000000e10000_a7b537c5a7b537c5_0001bee70001beeb
+07_0001bf65_0000000000e20000_a7b537c5a7b537c5_0001bf630001bf67
+07_0001bf66_0100000000e20000_a7b537c5a7b537c5_0001bf640001bf68
+07_0001bfe6_0200000000e20000_a7b537c5a7b537c5_0001bfe40001bfe8
+07_0001bfe7_0300000000e20000_a7b537c5a7b537c5_0001bfe50001bfe9
+07_0001c067_0400000000e20000_a7b537c5a7b537c5_0001c0650001c069
+07_0001c068_0500000000e20000_a7b537c5a7b537c5_0001c0660001c06a
+07_0001c0e8_0600000000e20000_a7b537c5a7b537c5_0001c0e60001c0ea
+07_0001c0e9_0700000000e20000_a7b537c5a7b537c5_0001c0e70001c0eb
+07_0001c165_0000000000e30000_a7b537c5a7b537c5_0001c1630001c167
+07_0001c166_0100000000e30000_a7b537c5a7b537c5_0001c1640001c168
+07_0001c1e6_0200000000e30000_a7b537c5a7b537c5_0001c1e40001c1e8
+07_0001c1e7_0300000000e30000_a7b537c5a7b537c5_0001c1e50001c1e9
+07_0001c267_0400000000e30000_a7b537c5a7b537c5_0001c2650001c269
+07_0001c268_0500000000e30000_a7b537c5a7b537c5_0001c2660001c26a
+07_0001c43b_0201000000000000_a7b537c5a7b537c5_0001c4390001c48c
+07_0001c43b_0301000000000000_a7b537c5a7b537c5_0001c4390001c48c
+07_0001c51b_0401000000000000_a7b537c5a7b537c5_0001c5190001c56c
+07_0001c51b_0501000000000000_a7b537c5a7b537c5_0001c5190001c56c
+07_0001c668_0200000000010000_a7b537c5a7b537c5_0001c6660001c66a
+07_0001c678_0300000000010000_a7b537c5a7b537c5_0001c6760001c67a
+07_0001c6f0_0200000000020000_a7b537c5a7b537c5_0001c6ee0001c6f2
+07_0001c78a_0300000000020000_a7b537c5a7b537c5_0001c7880001c78c
+07_0001c79a_0200000000030000_a7b537c5a7b537c5_0001c7980001c79c
+07_0001c812_0300000000030000_a7b537c5a7b537c5_0001c8100001c814
+07_0001c8ac_0200000000040000_a7b537c5a7b537c5_0001c8aa0001c8ae
+07_0001c8bc_0300000000040000_a7b537c5a7b537c5_0001c8ba0001c8be
+07_0001c934_0200000000050000_a7b537c5a7b537c5_0001c9320001c936
+07_0001ca2a_0400000000010000_a7b537c5a7b537c5_0001ca280001ca2c
+07_0001ca2a_0500000000010000_a7b537c5a7b537c5_0001ca280001ca2c
+07_0001cab2_0400000000020000_a7b537c5a7b537c5_0001cab00001cab4
+07_0001cab2_0500000000020000_a7b537c5a7b537c5_0001cab00001cab4
+07_0001cb3a_0400000000030000_a7b537c5a7b537c5_0001cb380001cb3c
+07_0001cb3a_0500000000030000_a7b537c5a7b537c5_0001cb380001cb3c
+07_0001cbc2_0400000000040000_a7b537c5a7b537c5_0001cbc00001cbc4
+07_0001cbc2_0500000000040000_a7b537c5a7b537c5_0001cbc00001cbc4
+07_0001cc6a_0400000000050000_a7b537c5a7b537c5_0001cc680001cc6c
+07_0001cc6a_0500000000050000_a7b537c5a7b537c5_0001cc680001cc6c
 0a_00000023_0000000000000258_0000000000000000_0000000000000000
 0a_00000023_00000000000005dc_0000000000000000_0000000000000000
 0a_00000023_0000000000000723_0000000000000000_0000000000000000
@@ -2548,4 +2716,4 @@
 0a_00000057_0000000000000003_0000000100000013_0000000000000000
 0a_00000058_0000000000000005_0000000100000013_0000000000000000
 0a_00000066_00000000000000f2_00000001000000f2_0000000000000000
-fe_0001bb8c_0000000000000000_0000000000000000_0000000000000000
+fe_0001ce6e_0000000000000000_0000000000000000_0000000000000000
