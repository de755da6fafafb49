--- a/model/fec_model.py
+++ b/model/fec_model.py
@@ -258,6 +258,12 @@
     unsatisfied: list
     alignment_errors: int
     rejected_packets: int
+    frame_length: int
+    thresholds: list
+
+
+def pack_thresholds(thresholds):
+    return sum(threshold << (2 * lane) for lane, threshold in enumerate(thresholds))
 
 
 def parse_response(word):
@@ -267,10 +273,14 @@
         value = lane_of(word, lane)
         corrected.append(value & COUNT_MAXIMUM)
         unsatisfied.append((value >> 24) & COUNT_MAXIMUM)
-    return Response(corrected, unsatisfied, lane_of(word, 0) >> 48, lane_of(word, 1) >> 48)
+    packed = lane_of(word, 3) >> 48
+    thresholds = [(packed >> (2 * lane)) & 3 for lane in range(LANES)]
+    return Response(
+        corrected, unsatisfied, lane_of(word, 0) >> 48, lane_of(word, 1) >> 48, lane_of(word, 2) >> 48, thresholds
+    )
 
 
-def make_response(corrected, unsatisfied, alignment_errors, rejected_packets):
+def make_response(corrected, unsatisfied, alignment_errors, rejected_packets, frame_length, thresholds):
     word = 0
     for lane in range(LANES):
         value = corrected[lane] | (unsatisfied[lane] << 24)
@@ -278,6 +288,10 @@
             value |= alignment_errors << 48
         if lane == 1:
             value |= rejected_packets << 48
+        if lane == 2:
+            value |= frame_length << 48
+        if lane == 3:
+            value |= pack_thresholds(thresholds) << 48
         word |= value << (POSITION_BITS * lane)
     return word
 
@@ -577,8 +591,10 @@
         self.alignment_errors = 0
         self.rejected_packets = 0
 
-    def response(self):
-        return make_response(self.corrected, self.unsatisfied, self.alignment_errors, self.rejected_packets)
+    def response(self, frame_length, thresholds):
+        return make_response(
+            self.corrected, self.unsatisfied, self.alignment_errors, self.rejected_packets, frame_length, thresholds
+        )
 
     def count(self, control, outputs):
         for lane, output in enumerate(outputs):
@@ -626,7 +642,9 @@
         if not control.valid:
             data = 0
         elif control.header:
-            data = self.counters.response() if control.read else 0
+            # the configuration as it stands before this edge, which takes in a write from an early header
+            # sampled up to W + 2 cycles after this one
+            data = self.counters.response(self.frame_length, self.thresholds) if control.read else 0
         else:
             data = 0
             for lane in range(LANES):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -24,6 +24,7 @@
     crc16,
     decode_packet,
     flip_bits,
+    lane_of,
     make_packet,
     parse_response,
     popcount,
@@ -392,6 +393,64 @@
         self.assertEqual((response.alignment_errors, response.rejected_packets), (0, 0))
         self.assertEqual(parse_response(stream.egress(later).egr_data).alignment_errors, 1)
 
+    def test_configuration_read_back(self):
+        stream = TopStream(seed=4)
+        stream.reset()
+        first = stream.header(make_packet(OPCODE_READ))
+        stream.frame(16)
+        stream.header(make_packet(OPCODE_LENGTH, value=16))
+        stream.frame(16)
+        stream.header(make_packet(OPCODE_THRESHOLD, address=5, value=3))
+        stream.frame(16)
+        single = stream.header(make_packet(OPCODE_READ))
+        stream.frame(16)
+        stream.header(make_packet(OPCODE_THRESHOLD, address=15, value=1))
+        broadcast = stream.header(make_packet(OPCODE_READ_CLEAR))
+        stream.frame(16)
+        stream.header(make_packet(OPCODE_LENGTH, value=15))
+        stream.frame(16)
+        stream.header(make_packet(OPCODE_THRESHOLD, address=9, value=0))
+        stream.frame(16)
+        rejected = stream.header(make_packet(OPCODE_READ))
+        stream.frame(16)
+
+        # early write headers sampled W + 2 and W + 3 cycles after a read
+        inside = stream.header(make_packet(OPCODE_READ))
+        stream.frame(WINDOW + 1)
+        stream.header(make_packet(OPCODE_THRESHOLD, address=0, value=0))
+        stream.frame(16)
+        outside = stream.header(make_packet(OPCODE_READ))
+        stream.frame(WINDOW + 2)
+        stream.header(make_packet(OPCODE_LENGTH, value=20))
+        stream.frame(20)
+        final = stream.header(make_packet(OPCODE_READ))
+        stream.frame(20)
+
+        # the write is lost in the reset
+        stream.header(make_packet(OPCODE_THRESHOLD, address=15, value=3))
+        stream.frame(4)
+        stream.reset(2)
+        again = stream.header(make_packet(OPCODE_READ))
+        stream.frame(16)
+        stream.idle(TOP_LATENCY + 2)
+
+        def configuration(index):
+            response = parse_response(stream.egress(index).egr_data)
+            return response.frame_length, response.thresholds
+
+        self.assertEqual(configuration(first), (1024, [2] * LANES))
+        self.assertEqual(configuration(single), (16, [2, 2, 2, 2, 2, 3, 2, 2]))
+        self.assertEqual(configuration(broadcast), (16, [1] * LANES))
+        self.assertEqual(configuration(rejected), (16, [1] * LANES))
+        self.assertEqual(configuration(inside), (16, [0, 1, 1, 1, 1, 1, 1, 1]))
+        self.assertEqual(configuration(outside), (16, [0, 1, 1, 1, 1, 1, 1, 1]))
+        self.assertEqual(configuration(final), (20, [0, 1, 1, 1, 1, 1, 1, 1]))
+        self.assertEqual(configuration(again), (1024, [2] * LANES))
+
+        # fields as they lie in the word, with lanes 4 to 7 left zero
+        fields = [lane_of(stream.egress(first).egr_data, lane) >> 48 for lane in range(2, LANES)]
+        self.assertEqual(fields, [0x0400, 0xAAAA, 0, 0, 0, 0])
+
 
 if __name__ == "__main__":
     unittest.main()
