--- a/rtl/bsc_control_decode.sv
+++ b/rtl/bsc_control_decode.sv
@@ -24,12 +24,14 @@
 
   logic       first_word;
   logic [7:0] packet_type;
+  logic       in_range;
   logic       timing_packet;
   logic       config_packet;
 
   assign first_word = control_valid && !packet_open;
   assign packet_type = control_word[63:56];
-  assign timing_packet = first_word && packet_type == TYPE_TIMING;
+  assign in_range = control_word[15:12] < 4'd10 && control_word[11:6] < 6'd2 && control_word[5:0] < 6'd14;
+  assign timing_packet = first_word && packet_type == TYPE_TIMING && in_range;
   assign config_packet = first_word && packet_type == TYPE_CONFIG;
 
   // timing advanced by one symbol
--- a/model/bsc_model.py
+++ b/model/bsc_model.py
@@ -38,8 +38,11 @@
     slot: int = 0
     symbol: int = 0
 
+    def in_range(self):
+        return self.subframe < SUBFRAMES_PER_FRAME and self.slot < SLOTS_PER_SUBFRAME and self.symbol < SYMBOLS_PER_SLOT
+
     def advanced(self):
-        if self.subframe >= SUBFRAMES_PER_FRAME or self.slot >= SLOTS_PER_SUBFRAME or self.symbol >= SYMBOLS_PER_SLOT:
+        if not self.in_range():
             raise ValueError(f"{self} has no defined successor")
         frame, subframe, slot, symbol = self.frame, self.subframe, self.slot, self.symbol + 1
         if symbol == SYMBOLS_PER_SLOT:
@@ -234,7 +237,9 @@
         if self.first_word:
             kind = field(data, 56, 8)
             if kind == TIMING:
-                self.timing = Timing(field(data, 16, 8), field(data, 12, 4), field(data, 6, 6), field(data, 0, 6))
+                timing = Timing(field(data, 16, 8), field(data, 12, 4), field(data, 6, 6), field(data, 0, 6))
+                if timing.in_range():
+                    self.timing = timing
             elif kind == CONFIG:
                 self.metric_shift = field(data, 0, 5)
                 self.history_shift = field(data, 8, 4)
--- a/model/test_bsc_model.py
+++ b/model/test_bsc_model.py
@@ -29,6 +29,10 @@
     return sum(1 << beam for beam in beams)
 
 
+def timing_word(frame, subframe, slot, symbol):
+    return model.TIMING << 56 | frame << 16 | subframe << 12 | slot << 6 | symbol
+
+
 class Compression(unittest.TestCase):
     def test_exponent_steps(self):
         cases = [
@@ -143,6 +147,44 @@
         decode.word(0x0100_0000_0003_7045, True)
         self.assertEqual(decode.symbol_start().timing, Timing(3, 7, 1, 5))
 
+    def test_last_values_in_range(self):
+        for timing in (Timing(255, 9, 0, 0), Timing(0, 0, 1, 0), Timing(0, 0, 0, 13), Timing(7, 9, 1, 13)):
+            with self.subTest(timing=timing):
+                decode = model.ControlDecode()
+                decode.word(timing_word(timing.frame, timing.subframe, timing.slot, timing.symbol), True)
+                self.assertEqual(decode.symbol_start().timing, timing)
+
+    def test_out_of_range_packet_ignored(self):
+        for fields in ((7, 10, 0, 0), (7, 0, 2, 0), (7, 0, 0, 14), (7, 15, 63, 63)):
+            with self.subTest(fields=fields):
+                decode = model.ControlDecode()
+                decode.word(timing_word(*fields), True)
+                self.assertEqual(decode.symbol_start().timing, Timing(0, 0, 0, 0))
+                decode.word(timing_word(*fields), True)
+                self.assertEqual(decode.symbol_start().timing, Timing(0, 0, 0, 1))
+
+    def test_last_in_range_packet_counts(self):
+        decode = model.ControlDecode()
+        decode.word(timing_word(8, 3, 1, 5), True)
+        decode.word(timing_word(9, 3, 1, 14), True)
+        self.assertEqual(decode.symbol_start().timing, Timing(8, 3, 1, 5))
+        decode.word(timing_word(10, 3, 2, 5), True)
+        decode.word(timing_word(11, 4, 0, 7), True)
+        self.assertEqual(decode.symbol_start().timing, Timing(11, 4, 0, 7))
+
+    def test_out_of_range_packet_with_config(self):
+        decode = model.ControlDecode()
+        decode.word(timing_word(12, 5, 1, 2), True)
+        decode.word(0x0200_0000_0000_0412, True)
+        decode.word(timing_word(13, 15, 1, 2), True)
+        self.assertEqual(decode.symbol_start(), Settings(Timing(12, 5, 1, 2), 18, 4, False))
+
+    def test_out_of_range_packet_of_two_words(self):
+        decode = model.ControlDecode()
+        decode.word(timing_word(20, 11, 0, 0), False)
+        decode.word(timing_word(21, 1, 1, 1), True)
+        self.assertEqual(decode.symbol_start().timing, Timing(0, 0, 0, 0))
+
 
 class Rank(unittest.TestCase):
     def test_ties_to_lower_beam(self):
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -196,11 +196,12 @@
             self.records[self.phase][lane].append(record(CONTROL, self.phase, lane, int(last), data=data))
             self.inputs[self.phase][lane].append(model.LaneWord(data, last, control=True))
 
-    def group(self, lane, j, pattern):
+    def group(self, lane, j, pattern, seed=None):
         g = 8 * j + lane
         short = g in model.SHORT_GROUPS
         length = model.SHORT_WORDS if short else model.FULL_WORDS
-        seed = self.next_seed()
+        if seed is None:
+            seed = self.next_seed()
         flags = pattern << 4
         if short:
             flags |= SHORT
@@ -353,9 +354,63 @@
     yield case
 
 
+# the first sample of lane 0's symbol start reaches the decode as a control
+# word would, so its bits 15:0 are made to read as one field out of range
+def out_of_range_seed(case, field):
+    while True:
+        seed = case.next_seed()
+        bits = expand(seed, 1, RANDOM)[0]
+        timing = Timing(0, model.field(bits, 12, 4), model.field(bits, 6, 6), model.field(bits, 0, 6))
+        fields = {
+            "subframe": timing.subframe >= model.SUBFRAMES_PER_FRAME,
+            "slot": timing.slot >= model.SLOTS_PER_SUBFRAME,
+            "symbol": timing.symbol >= model.SYMBOLS_PER_SLOT,
+        }
+        if [name for name, out in fields.items() if out] == [field]:
+            return seed
+
+
+def range_symbol(case, packets, field, groups=1):
+    for words in packets:
+        case.control(0, words)
+    for lane in range(model.LANES):
+        for j in range(groups):
+            seed = out_of_range_seed(case, field) if lane == 0 and j == 0 else None
+            case.group(lane, j, RANDOM, seed)
+
+
+def range_cases():
+    case = TopCase("range")
+    range_symbol(case, [[timing_word(7, 10, 0, 0)]], "subframe")
+    range_symbol(case, [[timing_word(1, 9, 0, 0)]], "slot")
+    range_symbol(case, [[timing_word(2, 10, 0, 0)]], "symbol")
+    range_symbol(case, [[timing_word(3, 0, 1, 0)]], "subframe")
+    range_symbol(case, [[timing_word(4, 0, 2, 0)]], "slot")
+    range_symbol(case, [[timing_word(5, 0, 0, 13)]], "symbol")
+    range_symbol(case, [[timing_word(6, 0, 0, 14)]], "subframe")
+    range_symbol(case, [[timing_word(8, 3, 1, 5)], [timing_word(9, 3, 1, 14)]], "slot")
+    range_symbol(case, [[timing_word(10, 3, 2, 5)], [timing_word(11, 4, 0, 7)]], "symbol")
+    range_symbol(case, [[timing_word(12, 5, 1, 2)], [config_word(18, 4)], [timing_word(13, 15, 1, 2)]], "subframe")
+    range_symbol(case, [[timing_word(14, 12, 3, 20)], [config_word(17, 1, True)], [timing_word(255, 9, 1, 13)]], "slot")
+    range_symbol(case, [[timing_word(20, 11, 0, 0), timing_word(21, 1, 1, 1)]], "symbol")
+    yield case
+
+    case = TopCase("range_reset")
+    case.control(0, [config_word(19, 9)])
+    case.control(0, [timing_word(100, 4, 1, 13)])
+    case.symbol(3)
+    case.symbol(3)
+    case.reset()
+    range_symbol(case, [[timing_word(9, 12, 0, 3)], [config_word(21, 3)], [timing_word(10, 2, 2, 12)]], "subframe", 2)
+    range_symbol(case, [], "slot", 2)
+    range_symbol(case, [[timing_word(9, 2, 0, 12)]], "symbol", 2)
+    range_symbol(case, [], "subframe", 2)
+    yield case
+
+
 def write_all(folder):
     paths = []
-    for cases in (slice_cases(), top_cases()):
+    for cases in (slice_cases(), top_cases(), range_cases()):
         for case in cases:
             paths += case.write(folder)
     return paths
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -25,12 +25,38 @@
    top_table        six symbols of one group a lane, TIMING (3, 9, 1, 11) before the first, default configuration, lane 2's group of symbol 3 in pattern 5
    top_patterns     two symbols of 3 groups a lane: CONFIG (20, 2) and patterns 5, 0, 5, then CONFIG (0, 2, history clear) and patterns 1, 3, 1, TIMING (5, 3, 0, 2) before the first
    top_reset        phase 0: CONFIG (19, 9), TIMING (100, 4, 1, 13), two symbols of 3 groups a lane. Phase 1: CONFIG (21, 3), TIMING (9, 2, 0, 12), two symbols of 2 groups a lane
+   top_range        twelve symbols of one group a lane with the TIMING packets below
+   top_range_reset  phase 0: CONFIG (19, 9), TIMING (100, 4, 1, 13), two symbols of 3 groups a lane. Phase 1: four symbols of 2 groups a lane with the packets below
    ================ ======================================================================================================
 
 Groups use pattern 0 except where the table says otherwise. CONFIG values are given as (metric shift, history shift) and TIMING values as (frame, subframe, slot, symbol). The slice cases carry the settings of each symbol in its first record, and their timing advances by one symbol from symbol to symbol.
 
 The packets of ``top_config`` test the decode rules. Two TIMING packets come before symbol 0, and only the second is used. A two-word packet of type 3 follows CONFIG (18, 4) between symbols 0 and 1, and lane 3 carries a control word between its first two groups. Both are dropped. A CONFIG with history clear and then CONFIG (17, 1) come between symbols 1 and 2, so symbol 2 is cleared with the second packet's shifts. Symbol 3 has no packet and so reads the history that symbol 2 wrote.
 
+The range cases test the TIMING range of release 1.2. The packets before each symbol of ``top_range`` are given below with the timing that the symbol gets. Every symbol-start word of lane 0 in both cases has bits 15:0 that read as a TIMING packet with exactly one field out of range, taking the subframe, the slot and the symbol in turn, because the decode sees that word as it sees a control word.
+
+.. table:: packets of top_range
+
+   ====== ================================================================ ==================
+   symbol packets before it                                                 timing
+   ====== ================================================================ ==================
+   0      TIMING (7, 10, 0, 0), the first packet after reset                (0, 0, 0, 0)
+   1      TIMING (1, 9, 0, 0)                                               (1, 9, 0, 0)
+   2      TIMING (2, 10, 0, 0)                                              (1, 9, 0, 1)
+   3      TIMING (3, 0, 1, 0)                                               (3, 0, 1, 0)
+   4      TIMING (4, 0, 2, 0)                                               (3, 0, 1, 1)
+   5      TIMING (5, 0, 0, 13)                                              (5, 0, 0, 13)
+   6      TIMING (6, 0, 0, 14)                                              (5, 0, 1, 0)
+   7      TIMING (8, 3, 1, 5), TIMING (9, 3, 1, 14)                         (8, 3, 1, 5)
+   8      TIMING (10, 3, 2, 5), TIMING (11, 4, 0, 7)                        (11, 4, 0, 7)
+   9      TIMING (12, 5, 1, 2), CONFIG (18, 4), TIMING (13, 15, 1, 2)       (12, 5, 1, 2)
+   10     TIMING (14, 12, 3, 20), CONFIG (17, 1, history clear),            (255, 9, 1, 13)
+          TIMING (255, 9, 1, 13)
+   11     two-word TIMING, (20, 11, 0, 0) and then (21, 1, 1, 1)            (0, 0, 0, 0)
+   ====== ================================================================ ==================
+
+In phase 1 of ``top_range_reset`` the first packets after the reset are TIMING (9, 12, 0, 3), CONFIG (21, 3) and TIMING (10, 2, 2, 12), so symbol 0 gets the reset timing (0, 0, 0, 0) with the shifts (21, 3). Symbol 1 has no packet and gets (0, 0, 0, 1). TIMING (9, 2, 0, 12) comes before symbol 2, and symbol 3 is advanced to (9, 2, 0, 13).
+
 In ``top_table`` the history that lane 2's rising group leaves in symbol 3 makes the list of symbol 4 move its entries 6 and 7 down by two and then take a beam ranked between them, so a fault in that two-place shift changes the mask.
 
 .. table:: patterns
--- a/tb/bsc_top_tb.sv
+++ b/tb/bsc_top_tb.sv
@@ -265,7 +265,7 @@
     bit ended;
     for (int i = 0; i < RECORD_DEPTH; i++)
       records[i] = '0;
-    $readmemh({"tests/cases/top_", case_name, "_stim.hex"}, records);
+    $readmemh({`CASE_FOLDER, "/top_", case_name, "_stim.hex"}, records);
     for (int p = 0; p < 2; p++)
       for (int i = 0; i < 8; i++)
         item_count[p][i] = 0;
@@ -302,7 +302,7 @@
     bit ended;
     for (int i = 0; i < EXPECT_DEPTH; i++)
       expected[i] = '0;
-    $readmemh({"tests/cases/top_", case_name, "_expect.hex"}, expected);
+    $readmemh({`CASE_FOLDER, "/top_", case_name, "_expect.hex"}, expected);
     for (int p = 0; p < 2; p++)
       for (int i = 0; i < 8; i++) begin
         expect_count[p][i] = 0;
@@ -665,7 +665,7 @@
   task automatic release_reset();
     int cut_sections;
     rst_n <= 1'b1;
-    if (test_name == "reset" && mid_reset_edge < 0) begin
+    if ((test_name == "reset" || test_name == "range_reset") && mid_reset_edge < 0) begin
       cut_sections = 0;
       for (int i = 0; i < 8; i++) begin
         if (section_open[i])
@@ -854,6 +854,16 @@
         final_phase = 1;
         cycle_limit = 20000;
       end
+      "range": begin
+        case_name = "range";
+        cycle_limit = 20000;
+      end
+      "range_reset": begin
+        case_name = "range_reset";
+        egress_mode = READY_LIGHT;
+        final_phase = 1;
+        cycle_limit = 20000;
+      end
       "minreset": begin
         case_name = "traffic";
         egress_mode = READY_RANDOM;
@@ -882,7 +892,7 @@
       late_lane = draw(plan_random, 1, 7);
       lane_offset[late_lane] = 5 * GROUP_CYCLES + draw(plan_random, 100, 500);
     end
-    if (test_name == "reset") begin
+    if (test_name == "reset" || test_name == "range_reset") begin
       for (int i = 1; i < 8; i++)
         lane_offset[i] = draw(plan_random, 16, 1200);
       for (int i = 1; i < 8; i++)
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -53,7 +53,11 @@
    16       history clear      CONFIG only
    ======== ================== ===========================================
 
-A TIMING packet gives the frame, subframe, slot and symbol of lane 0's next symbol. Its subframe must be below 10, its slot below 2 and its symbol below 14, and the advance of a value out of those ranges is undefined. A CONFIG packet sets the metric shift and the history shift of lane 0's next symbol and of every later one, until the next CONFIG packet. Its history clear bit applies to lane 0's next symbol only. Where several packets of a type arrive before one symbol start, the fields of the last one are used, and the history clear bit is set if any CONFIG packet among them had it set.
+A TIMING packet gives the frame, subframe, slot and symbol of lane 0's next symbol. A CONFIG packet sets the metric shift and the history shift of lane 0's next symbol and of every later one, until the next CONFIG packet. Its history clear bit applies to lane 0's next symbol only. Where several packets of a type arrive before one symbol start, the fields of the last one are used, and the history clear bit is set if any CONFIG packet among them had it set.
+
+From release 1.2, a TIMING packet whose subframe is 10 or more, whose slot is 2 or more or whose symbol is 14 or more is out of range and is ignored as a whole. It sets no field and does not count as a TIMING packet. The next symbol therefore takes the last in-range TIMING packet before its symbol start, or the previous timing advanced by one symbol if there is none. The frame has no range. Further words of an out-of-range packet are still ignored, and CONFIG packets are not affected.
+
+Release 1.1 loads an out-of-range TIMING packet. An out-of-range field then counts up through its full width (4 bits for the subframe, 6 bits for the slot and symbol) and wraps to 0 without a carry, after which the timing advances normally. A symbol of 15, for example, counts up to 63, wraps to 0 and reaches 13 sixty-two symbols later, and the slot does not advance until then.
 
 Symbol table
 ------------
