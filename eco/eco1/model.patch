Functional ECO 1, reference model: the pass number in word 3 of status beats and DISCARD_RESET after every reset, with the cases' expected beats and the model's tests.
--- a/model/cqe_model.py
+++ b/model/cqe_model.py
@@ -29,6 +29,7 @@
 WORD_MASK = (1 << 32) - 1
 VALUE_MASK = (1 << 31) - 1
 COUNT_MAX = (1 << 31) - 1
+PASS_MODULUS = 1 << 16
 
 GAMMA_STEP_WORD = 64
 ZINV_FIRST_WORD = 66
@@ -282,14 +283,25 @@
 
 # outbound beats
 
-def status_beat(code, count=0, header_bits=0):
+def pass_word(passes=0, seen=False, point=0):
+    if not seen:
+        point = 0
+    return 1 << 31 | (passes % PASS_MODULUS) << 8 | int(bool(seen)) << 7 | point & 0x7F
+
+
+def status_beat(code, count=0, header_bits=0, passes=0, seen=False, point=0):
     words = [1 << 31 | code,
              1 << 31 | min(count, COUNT_MAX),
              1 << 31 | (header_bits >> 224) & VALUE_MASK,
-             1 << 31]
+             pass_word(passes, seen, point)]
     return sum(word << (32 * i) for i, word in enumerate(words))
 
 
+def status_fields(beat):
+    word = (beat >> 96) & WORD_MASK
+    return (word >> 8) & 0xFFFF, (word >> 7) & 1, word & 0x7F
+
+
 def result_beat(element):
     return sum((value % P) << (32 * i) for i, value in enumerate(element))
 
@@ -345,6 +357,9 @@
         self.resync = True
         self.discarded = 0
         self.stray = 0
+        self.passes = 0
+        self.seen = False
+        self.point = 0
         self.payload = None
         self.config = None
         self.table = [None] * TABLE_WORDS
@@ -364,7 +379,7 @@
             raise SenderRuleError(text)
 
     def emit_status(self, code, count=0, header_bits=0):
-        self.outbound.append(status_beat(code, count, header_bits))
+        self.outbound.append(status_beat(code, count, header_bits, self.passes, self.seen, self.point))
 
     # decoder
 
@@ -381,7 +396,7 @@
                 return
             if self.discarded:
                 self.violation("%d beats discarded before the first header with the S flag" % self.discarded)
-                self.emit_status(STATUS_DISCARD_RESET, self.discarded)
+            self.emit_status(STATUS_DISCARD_RESET, self.discarded)
             self.resync = False
             self.discarded = 0
 
@@ -488,6 +503,9 @@
     # passes
 
     def start_pass(self, k):
+        self.passes = (self.passes + 1) % PASS_MODULUS
+        self.seen = True
+        self.point = k
         if self.config is None:
             self.violation("POINT %d without a configuration since reset" % k)
             self.config = {"rows": 1, "multisets": [[0]], "constants": [0]}
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -72,12 +72,27 @@
         self.config = None
         self.table = [None] * model.TABLE_WORDS
         self.witness = [None] * model.COLUMNS
+        self.resync = True
+        self.passes = 0
+        self.point = None
 
+    # every case starts after a reset, so its first header with S gives a
+    # DISCARD_RESET with a count of 0
     def emit(self, beats):
-        self.beats.extend(beats)
+        for beat in beats:
+            if self.resync and beat & model.HEADER_FLAG and beat & model.START_FLAG:
+                self.expect_status(model.STATUS_DISCARD_RESET)
+                self.resync = False
+            self.beats.append(beat)
 
     def expect_status(self, code, count=0, header_beat=0):
-        self.expected.append(model.status_beat(code, count, header_beat))
+        seen = self.point is not None
+        self.expected.append(model.status_beat(code, count, header_beat, self.passes, seen, self.point or 0))
+
+    def take_point(self, k):
+        self.emit([model.point_header(k)])
+        self.passes = (self.passes + 1) % model.PASS_MODULUS
+        self.point = k
 
     # writes the block takes
 
@@ -127,7 +142,7 @@
         self.expected.append(model.result_beat(result))
 
     def run_pass(self, k, rows, gamma=None, lengths=(model.MAX_LENGTH,)):
-        self.emit([model.point_header(k)])
+        self.take_point(k)
         self.emit(model.nonzero_packets(model.deal_rows(rows, self.lanes), lengths))
         self.expect_result(k, rows, gamma)
 
@@ -280,7 +295,7 @@
     rows = [random_row(rng, rng.choice((2, 3, 4)), [0, 1, 2], columns) for _ in range(6)]
     slot_beats = model.deal_rows(rows, lanes)
     slot_beats = [beat | noise for beat, noise in zip(slot_beats, ignored_slot_bits(rng, slot_beats))]
-    stream.emit([model.point_header(3)])
+    stream.take_point(3)
     first = model.header(model.TYPE_NONZERO, 5)
     stream.emit([first] + slot_beats[:2])
     stream.expect_status(model.STATUS_TRUNCATED, 3, first)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -23,6 +23,14 @@
     return int("".join("%08x" % word for word in reversed(words)), 16)
 
 
+def pass_word(passes, point):
+    return 0x80000080 | passes << 8 | point
+
+
+# every stream starts after a reset, so its first header with S gives this beat
+DISCARD_NONE = word_beat([0x80000001, 0x80000000, 0x80000000, 0x80000000])
+
+
 # m31
 
 def test_m31_wraps_at_two_to_the_31():
@@ -130,7 +138,7 @@
     # gamma = u, Zinv_1 = 2, so Q_1 = 2 (0 + 33 u) = 66 u
     beats, rows = tiny_pass()
     block = m.CqeModel(4, strict=True)
-    assert block.run_stream(beats) == [word_beat([0, 0, 66, 0])]
+    assert block.run_stream(beats) == [DISCARD_NONE, word_beat([0, 0, 66, 0])]
     witness = {0: 3, 1: 5, 2: 15}
     assert m.evaluate_point(rows, witness, [[0, 1], [2]], [1, P - 1], (0, 0, 1, 0), 2) == (0, 0, 66, 0)
 
@@ -148,7 +156,7 @@
     # 2^31 - 1 stands for 0 in a coefficient and in a witness element
     beats, _ = tiny_pass(redundant=True)
     block = m.CqeModel(4, strict=True)
-    assert block.run_stream(beats) == [word_beat([0, 0, 66, 0])]
+    assert block.run_stream(beats) == [DISCARD_NONE, word_beat([0, 0, 66, 0])]
 
 
 # status beats
@@ -160,24 +168,24 @@
     assert block.outbound == [word_beat([0x80000001, 0x80000003, 0x80000000, 0x80000000])]
 
 
-def test_no_status_when_first_header_has_start_flag():
+def test_discard_reset_with_nothing_discarded():
     block = m.CqeModel(4, strict=True)
     block.push(m.config_header(1, [[0]], [1], start=True))
-    assert block.outbound == []
+    assert block.outbound == [DISCARD_NONE]
 
 
 def test_stray_beats_reported_at_next_header():
     block = m.CqeModel(4, strict=True)
     block.run_stream([m.config_header(1, [[0]], [1], start=True), 7, 8])
-    assert block.outbound == []
+    assert block.outbound == [DISCARD_NONE]
     block.push(m.config_header(1, [[0]], [1]))
-    assert block.outbound == [word_beat([0x80000002, 0x80000002, 0x80000000, 0x80000000])]
+    assert block.outbound == [DISCARD_NONE, word_beat([0x80000002, 0x80000002, 0x80000000, 0x80000000])]
 
 
 def test_bad_header_reports_type_and_length():
     block = m.CqeModel(4, strict=True)
     block.run_stream([m.config_header(1, [[0]], [1], start=True), m.header(7, 5), 1, 2, 3, 4, 5])
-    assert block.outbound == [word_beat([0x80000003, 0x80000005, 0x9c050000, 0x80000000])]
+    assert block.outbound == [DISCARD_NONE, word_beat([0x80000003, 0x80000005, 0x9c050000, 0x80000000])]
 
 
 @pytest.mark.parametrize("beat", [
@@ -194,8 +202,8 @@
 def test_out_of_range_headers(beat):
     block = m.CqeModel(4, strict=True)
     block.run_stream([m.config_header(1, [[0]], [1], start=True), beat])
-    assert len(block.outbound) == 1
-    assert block.outbound[0] & 0xF == m.STATUS_BAD_HEADER
+    assert len(block.outbound) == 2
+    assert block.outbound[1] & 0xF == m.STATUS_BAD_HEADER
 
 
 def test_limits_that_are_allowed():
@@ -205,7 +213,7 @@
                       m.header(m.TYPE_WITNESS, 1, 511), 0,
                       m.header(m.TYPE_TABLE, 0, 0),
                       m.header(m.TYPE_WITNESS, 0, 0)])
-    assert block.outbound == []
+    assert block.outbound == [DISCARD_NONE]
     assert block.config["rows"] == 4096
 
 
@@ -213,7 +221,7 @@
     block = m.CqeModel(4, strict=True)
     packet = m.witness_packet(4, list(range(1, 25)))
     block.run_stream([m.config_header(1, [[0]], [1], start=True)] + packet[:2] + [m.point_header(0)])
-    assert block.outbound == [word_beat([0x80000004, 0x80000002, 0x8c030000, 0x80000000])]
+    assert block.outbound == [DISCARD_NONE, word_beat([0x80000004, 0x80000002, 0x8c030000, 0x80000000])]
     assert block.witness[32:40] == list(range(1, 9))
     assert block.witness[40] is None
 
@@ -221,7 +229,7 @@
 def test_nonzero_outside_a_pass():
     block = m.CqeModel(4, strict=True)
     block.run_stream([m.config_header(1, [[0]], [1], start=True), m.header(m.TYPE_NONZERO, 2), 1, 2])
-    assert block.outbound == [word_beat([0x80000005, 0x80000002, 0x90020000, 0x80000000])]
+    assert block.outbound == [DISCARD_NONE, word_beat([0x80000005, 0x80000002, 0x90020000, 0x80000000])]
 
 
 def test_beats_after_the_last_row_are_discarded():
@@ -229,7 +237,8 @@
     beats[-5] = m.header(m.TYPE_NONZERO, 6)
     beats += [0, 0]
     block = m.CqeModel(4, strict=True)
-    assert block.run_stream(beats) == [word_beat([0x80000005, 0x80000002, 0x90060000, 0x80000000]),
+    assert block.run_stream(beats) == [DISCARD_NONE,
+                                       word_beat([0x80000005, 0x80000002, 0x90060000, pass_word(1, 1)]),
                                        word_beat([0, 0, 66, 0])]
 
 
@@ -237,7 +246,7 @@
     beats, _ = tiny_pass()
     beats[-1] |= m.slot(0, 9, 0, 1) << (64 * 2)
     block = m.CqeModel(4)
-    assert block.run_stream(beats) == [word_beat([0, 0, 66, 0])]
+    assert block.run_stream(beats) == [DISCARD_NONE, word_beat([0, 0, 66, 0])]
     assert any("lane 2" in text for text in block.violations)
 
 
@@ -247,11 +256,11 @@
     beats, _ = tiny_pass()
     block = m.CqeModel(4)
     block.run_stream(beats[:-2] + [m.config_header(1, [[0]], [1])] + beats[-2:])
-    truncated = word_beat([0x80000004, 0x80000002, 0x90040000, 0x80000000])
-    assert block.outbound == [truncated]
+    truncated = word_beat([0x80000004, 0x80000002, 0x90040000, pass_word(1, 1)])
+    assert block.outbound == [DISCARD_NONE, truncated]
     assert block.stuck
     block.reset()
-    assert block.run_stream(tiny_pass()[0]) == [truncated, word_beat([0, 0, 66, 0])]
+    assert block.run_stream(tiny_pass()[0]) == [DISCARD_NONE, truncated, DISCARD_NONE, word_beat([0, 0, 66, 0])]
 
 
 def test_core_reset_parses_held_beats_in_resync():
@@ -261,7 +270,7 @@
     block.reset(keep_inbound=True)
     assert block.resync
     block.run_stream(tiny_pass()[0])
-    assert block.outbound[1:] == [word_beat([0x80000001, 0x80000002, 0x80000000, 0x80000000]),
+    assert block.outbound[2:] == [word_beat([0x80000001, 0x80000002, 0x80000000, 0x80000000]),
                                   word_beat([0, 0, 66, 0])]
 
 
@@ -272,7 +281,7 @@
     beats += [m.point_header(1)] + nonzero
     block = m.CqeModel(4, strict=True)
     # second pass: row 0 e = 4 * 5 - 15 = 5, row 1 e = 8 * 9 - 15 = 57, Q_1 = 2 (5 + 57 u)
-    assert block.run_stream(beats) == [word_beat([0, 0, 66, 0]), word_beat([10, 0, 114, 0])]
+    assert block.run_stream(beats) == [DISCARD_NONE, word_beat([0, 0, 66, 0]), word_beat([10, 0, 114, 0])]
 
 
 def test_reset_aborts_the_pass_and_forgets_state():
@@ -300,7 +309,139 @@
     block.run_stream([m.config_header(41, [[0]], [1], start=True)]
                      + m.table_packet(0, [0] * 128) + m.witness_packet(0, [1] * 8)
                      + [m.point_header(0)] + m.nonzero_packets(packed))
-    assert len(block.outbound) == 1
+    assert len(block.outbound) == 2
+
+
+# pass number in word 3
+
+def status_word(beat):
+    return (beat >> 96) & 0xFFFFFFFF
+
+
+def statuses(block):
+    return [beat for beat in block.outbound if m.is_status(beat)]
+
+
+def small_setup(start=True):
+    return ([m.config_header(1, [[0]], [1], start=start)] + m.table_packet(0, [1, 0, 0, 0])
+            + m.table_packet(64, [0, 0] + [1 | 1 << 32] * 62) + m.witness_packet(0, [1] * 8))
+
+
+def single_pass(k):
+    return [m.point_header(k), m.header(m.TYPE_NONZERO, 1), m.slot(0, 1, 0, 1)]
+
+
+def test_pass_word_fields():
+    assert m.pass_word(0, False, 0) == 0x80000000
+    assert m.pass_word(0x1234, True, 0x55) == 0x801234D5
+    assert m.pass_word(3, False, 0x55) == 0x80000300
+    assert m.pass_word(1 << 16, True, 123) == 0x800000FB
+    assert m.status_fields(m.status_beat(m.STATUS_STRAY, 1, 0, 0xABCD, True, 9)) == (0xABCD, 1, 9)
+
+
+def test_status_before_the_first_point():
+    block = m.CqeModel(4, strict=True)
+    block.run_stream(small_setup() + [m.header(11, 0), 5, m.header(m.TYPE_NONZERO, 0)])
+    assert [status_word(beat) for beat in block.outbound] == [0x80000000] * 4
+    assert block.outbound[1] & 0xF == m.STATUS_BAD_HEADER
+    assert block.outbound[3] & 0xF == m.STATUS_NO_PASS
+
+
+def test_status_before_the_first_point_after_a_reset():
+    # the point register keeps 77 through the reset, and the mask must hide it
+    for keep_inbound in (False, True):
+        block = m.CqeModel(4, strict=True)
+        block.run_stream(small_setup() + single_pass(77) + single_pass(77))
+        block.reset(keep_inbound=keep_inbound)
+        block.run_stream(small_setup() + [m.header(12, 0)])
+        assert [status_word(beat) for beat in statuses(block)] == [0x80000000, 0x80000000, 0x80000000]
+        assert [beat & 0xF for beat in statuses(block)] == [1, 1, 3]
+
+
+def test_every_status_code_with_a_pass():
+    block = m.CqeModel(4, strict=True)
+    block.run_stream(small_setup() + single_pass(3) + single_pass(40))
+    assert block.outbound[1:] == [word_beat([1, 0, 0, 0])] * 2
+    beats = [7, m.header(m.TYPE_NONZERO, 0)]
+    beats += [m.point_header(124)]
+    beats += [m.header(m.TYPE_WITNESS, 2, 0), 0, m.header(m.TYPE_TABLE, 0, 0)]
+    beats += [m.point_header(41), m.header(m.TYPE_NONZERO, 3), m.slot(0, 1, 0, 1), 0, 0]
+    block.run_stream(beats)
+    found = statuses(block)[1:]
+    assert [beat & 0xF for beat in found] == [m.STATUS_STRAY, m.STATUS_NO_PASS, m.STATUS_BAD_HEADER,
+                                               m.STATUS_TRUNCATED, m.STATUS_NO_PASS]
+    assert [status_word(beat) for beat in found] == [pass_word(2, 40)] * 4 + [pass_word(3, 41)]
+
+
+def test_discard_reset_after_a_pass_has_no_pass():
+    block = m.CqeModel(4)
+    block.run_stream(small_setup() + single_pass(100))
+    block.reset(keep_inbound=True)
+    block.run_stream([m.point_header(5, start=True)])
+    assert statuses(block) == [DISCARD_NONE, DISCARD_NONE]
+    assert block.passes == 1 and block.point == 5
+    assert all("without a configuration" in text for text in block.violations)
+
+
+def test_discard_reset_after_every_reset():
+    block = m.CqeModel(4)
+    for keep_inbound in (True, False, True):
+        block.run_stream(small_setup() + single_pass(9))
+        block.reset(keep_inbound=keep_inbound)
+    block.run_stream(small_setup())
+    assert statuses(block) == [DISCARD_NONE] * 4
+    assert block.violations == []
+
+
+def test_resets_before_the_start_flag_merge():
+    block = m.CqeModel(4)
+    block.run_stream(small_setup() + single_pass(9))
+    block.reset()
+    block.run_stream([1, 2, m.header(m.TYPE_TABLE, 0, 0)])
+    block.reset(keep_inbound=True)
+    block.run_stream([3, m.config_header(1, [[0]], [1]), 4] + small_setup())
+    assert statuses(block) == [DISCARD_NONE, word_beat([0x80000001, 0x80000003, 0x80000000, 0x80000000])]
+
+
+def test_malformed_point_between_two_passes():
+    # word 2 holds header bits 254:224, so the refused k = 9 is in no word
+    block = m.CqeModel(4, strict=True)
+    malformed = m.header(m.TYPE_POINT, 1, 9)
+    block.run_stream(small_setup() + single_pass(4) + [malformed, 0] + single_pass(6) + [5, m.point_header(1)])
+    found = statuses(block)[1:]
+    assert found == [word_beat([0x80000003, 0x80000001, 0x94010000, pass_word(1, 4)]),
+                     word_beat([0x80000002, 0x80000001, 0x80000000, pass_word(2, 6)])]
+    assert block.passes == 3 and block.point == 1
+
+
+def test_status_of_a_point_header_counts_before_it():
+    # a status sent when a header arrives belongs to what came before that header
+    block = m.CqeModel(4, strict=True)
+    block.run_stream(small_setup() + single_pass(8) + [6] + single_pass(20))
+    block.run_stream([m.header(m.TYPE_TABLE, 2, 0), 0] + single_pass(21))
+    found = statuses(block)[1:]
+    assert [beat & 0xF for beat in found] == [m.STATUS_STRAY, m.STATUS_TRUNCATED]
+    assert [status_word(beat) for beat in found] == [pass_word(1, 8), pass_word(2, 20)]
+
+
+def test_pass_count_wraps_at_two_to_the_16():
+    block = m.CqeModel(4, strict=True)
+    block.run_stream(small_setup())
+    bad = m.header(13, 0)
+    words = {}
+    for number in range(1, (1 << 16) + 3):
+        block.run_stream(single_pass(number % 124))
+        if number in (1, 255, 256, 65535, 65536, 65537, 65538):
+            block.push(bad)
+            words[number] = status_word(block.outbound[-1])
+    assert words[1] == pass_word(1, 1)
+    assert words[255] == pass_word(255, 255 % 124)
+    assert words[256] == pass_word(256, 256 % 124)
+    assert words[65535] == pass_word(65535, 65535 % 124)
+    assert words[65536] == pass_word(0, 65536 % 124)
+    assert words[65537] == pass_word(1, 65537 % 124)
+    assert words[65538] == pass_word(2, 65538 % 124)
+    assert sum(1 for beat in block.outbound if not m.is_status(beat)) == (1 << 16) + 2
 
 
 # command line and committed cases
@@ -311,7 +452,7 @@
     inbound.write_text("// tiny pass\n" + "".join("%064x\n" % beat for beat in beats))
     output = subprocess.run([sys.executable, str(MODEL / "cqe_model.py"), str(inbound)],
                             capture_output=True, text=True, check=True)
-    assert output.stdout == "%032x\n" % word_beat([0, 0, 66, 0])
+    assert output.stdout == "%032x\n%032x\n" % (DISCARD_NONE, word_beat([0, 0, 66, 0]))
 
 
 def test_committed_cases_are_current():
