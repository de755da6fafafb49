--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -753,8 +753,114 @@
     return run_top("lengths", cycles, 1e-3, 122)
 
 
+def readback():
+    length = 20
+    early = WINDOW + 2
+    cycles = reset_cycles()
+
+    # reset values in the first word after reset, then a length write in an early header
+    cycles += top_frame(READ, length)
+    cycles += top_frame(length_packet(length), length)
+    cycles += top_frame(READ, length)
+
+    # one tile at a time, read after one write and after several, kept through a clear
+    for tile, value in enumerate((1, 3, 0, 1, 3, 0, 1, 3)):
+        cycles += top_frame(threshold_packet(tile, value), length)
+        if tile in (0, 3):
+            cycles += top_frame(READ, length)
+    cycles += top_frame(READ_CLEAR, length)
+    cycles += top_frame(READ, length)
+
+    # every tile at once
+    for value in (1, 0, 3):
+        cycles += top_frame(threshold_packet(15, value), length)
+        cycles += top_frame(READ, length)
+
+    # lengths with each bit high and low, every frame cut short by the next header
+    for value in (0xAAAA, 0x5555, 0xFFFF):
+        cycles += top_frame(length_packet(value), length)
+        cycles += top_frame(READ, length)
+    cycles += top_frame(length_packet(length), length)
+    cycles += top_frame(threshold_packet(6, 2), length)
+
+    # rejected writes whose values differ from the registers, each read in the next header
+    rejected = (
+        flip_bits(threshold_packet(2, 0), (50,)),
+        flip_bits(length_packet(48), (13,)),
+        make_packet(5, address=2, value=0),
+        make_packet(6, value=48),
+        make_packet(9, address=15, value=1),
+        make_packet(10, value=33),
+        threshold_packet(8, 0),
+        threshold_packet(13, 1),
+        threshold_packet(14, 0),
+        length_packet(15),
+        length_packet(0),
+    )
+    for packet in rejected:
+        cycles += top_frame(packet, length)
+        cycles += top_frame(READ, length)
+
+    # a write and a read in adjacent headers, with the read early, then two headers in a row
+    cycles += top_frame(threshold_packet(4, 1), 3)
+    cycles += top_frame(READ, length)
+    cycles += top_frame(length_packet(24), 0)
+    cycles += top_frame(READ, 24)
+    cycles += top_frame(length_packet(length), length)
+
+    # early write headers sampled 1, W + 2 and W + 3 cycles after a read
+    for gap, packet in (
+        (1, threshold_packet(1, 0)),
+        (1, threshold_packet(9, 2)),
+        (early, threshold_packet(2, 2)),
+        (early + 1, threshold_packet(3, 2)),
+        (early, length_packet(28)),
+        (early + 1, length_packet(length)),
+    ):
+        cycles += top_frame(READ, gap - 1)
+        cycles += top_frame(packet, length)
+
+    # the same boundary with idle cycles after the read
+    for gap, packet in ((early, threshold_packet(5, 1)), (early + 1, threshold_packet(0, 0))):
+        cycles += top_frame(READ, 3) + [Cycle("idle") for _ in range(gap - 4)]
+        cycles += top_frame(packet, length)
+    cycles += top_frame(READ, length)
+
+    # a reset in the last four words of a frame after writes, then a read in the first word after it
+    cycles += top_frame(threshold_packet(15, 0), length)
+    cycles += top_frame(length_packet(40), length)
+    for cycle in cycles[-4:]:
+        cycle.rst_n = 0
+    cycles += top_frame(READ, length)
+
+    # writes, then a reset between a read and its response slot
+    cycles += top_frame(length_packet(length), length)
+    cycles += top_frame(threshold_packet(7, 0), length)
+    cycles += top_frame(READ, 3)
+    cycles[-1].rst_n = 0
+    cycles += top_frame(READ, length)
+
+    # a write in the header right before a reset, and a write in a header held in reset
+    cycles += top_frame(threshold_packet(15, 1), 2)
+    cycles[-2].rst_n = 0
+    cycles[-1].rst_n = 0
+    cycles += top_frame(READ, length)
+    cycles += top_frame(length_packet(length), length)
+    cycles += [Cycle("header", packet=threshold_packet(15, 3), rst_n=0)]
+    cycles += top_frame(READ, length)
+
+    # back to normal writes
+    cycles += top_frame(length_packet(length), length)
+    cycles += top_frame(threshold_packet(2, 3), length)
+    cycles += top_frame(READ, length)
+    cycles += flush()
+    return run_top("readback", cycles, 1e-3, 133)
+
+
 TILE_RUNS = (tile_workload, tile_gating, tile_reset, tile_mixed, tile_thresholds, tile_erasures, tile_sparse)
-TOP_RUNS = (workload, gating, termination, reset, tx_reset, idle, align, packets, counters, thresholds, lengths)
+TOP_RUNS = (
+    workload, gating, termination, reset, tx_reset, idle, align, packets, counters, thresholds, lengths, readback
+)
 
 
 def main(arguments):
--- a/designs/fec_decoder.json
+++ b/designs/fec_decoder.json
@@ -64,7 +64,8 @@
       "+test=packets",
       "+test=counters",
       "+test=thresholds",
-      "+test=lengths"
+      "+test=lengths",
+      "+test=readback"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -90,6 +90,12 @@
        a frame, late and missing headers after a length write, and ``rst_n``
        low for one cycle at the edge at which a length write would load,
        followed by frames of the written length and two reads
+   * - ``readback``
+     - reads of the frame length and thresholds in the first header after
+       reset, after writes to one tile, to all tiles and of the length, after
+       rejected writes of each kind, with early write headers ``W + 2`` and
+       ``W + 3`` cycles after a read, and in the first header after four more
+       resets
    * - ``tile_workload``
      - one tile, errors at 1e-2, a position in every cycle
    * - ``tile_gating``
