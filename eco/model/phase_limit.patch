Status word bit 13, phase_limit, in the reference model
--- a/model/estimator.py
+++ b/model/estimator.py
@@ -104,6 +104,13 @@
 
 def timing_update(integrator, error, kp_shift, ki_shift):
     """PI filter step. Returns (integrator, correction)."""
-    integrator = saturate(integrator + asr(error, ki_shift), 16)
-    correction = clamp(asr(error, kp_shift) + asr(integrator, 4), -2048, 2047)
+    integrator, correction, _ = timing_step(integrator, error, kp_shift, ki_shift)
     return integrator, correction
+
+
+def timing_step(integrator, error, kp_shift, ki_shift):
+    """PI filter step. Returns (integrator, correction, phase_limit), the flag set when the clamp changed the sum."""
+    integrator = saturate(integrator + asr(error, ki_shift), 16)
+    total = asr(error, kp_shift) + asr(integrator, 4)
+    correction = clamp(total, -2048, 2047)
+    return integrator, correction, correction != total
--- a/model/stream.py
+++ b/model/stream.py
@@ -46,6 +46,7 @@
     config: Config
     result: object
     correction: int = 0
+    phase_limit: bool = False
     status: int = None
     words_sent: int = 0
 
@@ -187,7 +188,7 @@
 
     def _phase(self, entry):
         config = entry.config
-        self.integrator, entry.correction = estimator.timing_update(
+        self.integrator, entry.correction, entry.phase_limit = estimator.timing_step(
             self.integrator, entry.result.timing_error, config.kp_shift, config.ki_shift)
         self.result.phases.append(Phase(entry.accept_edge + LATENCY, entry.correction))
 
@@ -197,6 +198,7 @@
                         | (int(flags["dropped"]) << 9)
                         | (int(flags["overrun"]) << 10)
                         | (int(flags["config_error"]) << 11)
+                        | (int(entry.phase_limit) << 13)
                         | ((self.sequence & 0xFFFF) << 16))
         self.sequence += 1
         for name in flags:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -118,6 +118,18 @@
         self.assertEqual(estimator.timing_update(32767, 23040, 0, 0), (32767, 2047))
         self.assertEqual(estimator.timing_update(-32767, -23040, 15, 0), (-32767, -2048))
 
+    def test_phase_limit(self):
+        # the specification's table, at kp 0, ki 15 and an integrator of 0
+        rows = [(2047, 0, 2047, False), (2048, 0, 2047, True), (-2047, -1, -2048, False), (-2048, -1, -2048, True)]
+        for error, integrator, correction, limited in rows:
+            self.assertEqual(estimator.timing_step(0, error, 0, 15), (integrator, correction, limited), error)
+
+        # a saturated integrator alone gives 2047 or -2048 without the flag
+        self.assertEqual(estimator.timing_step(32767, 100, 15, 15), (32767, 2047, False))
+        self.assertEqual(estimator.timing_step(-32767, 100, 15, 15), (-32767, -2048, False))
+        self.assertEqual(estimator.timing_step(-32767, -100, 15, 15), (-32767, -2048, True))
+        self.assertEqual(estimator.timing_step(32767, 23040, 0, 0), (32767, 2047, True))
+
     def test_timing_error_sign(self):
         codeword = random_codeword(5)
         early_heavy = decode(transmit(codeword, 6.0, 0.2, 0.2, seed=5))
@@ -523,6 +535,30 @@
         self.assertEqual(again.phases[1].corr, estimator.timing_update(0, error, 4, 6)[1])
         self.assertNotEqual(again.phases[1].corr, plain.phases[1].corr)
 
+    def test_phase_limit_in_status_word(self):
+        # with kp 0 and ki 15 the sum is the error itself, so pulses all early or all late pass the clamp
+        codewords = [random_codeword(70 + i) for i in range(4)]
+        bytes_of = [np.where(codewords[0] == 1, 0xF0, 0), np.where(codewords[1] == 1, 0x87, 0),
+                    np.where(codewords[2] == 1, 0x0F, 0), np.where(codewords[3] == 1, 0x78, 0)]
+        beats = config_beats(20, kp_shift=0, ki_shift=15)
+        ends = [100 + 8 * 1535 + index * SPACING for index in range(4)]
+        for slots, end in zip(bytes_of, ends):
+            beats += codeword_beats(slots, end - 8 * 1535)
+        result = run_stream(beats)
+        self.assertEqual([(status >> 13) & 7 for status in status_of(result.words)], [1, 0, 1, 0])
+        self.assertEqual([phase.corr for phase in result.phases][::2], [2047, -2048])
+
+        # a reset between the update and the status word drops the flag with the words
+        first = ends[0] + LATENCY
+        beats = config_beats(20, kp_shift=0, ki_shift=15) + codeword_beats(bytes_of[0], ends[0] - 8 * 1535)
+        beats += config_beats(first + 30, kp_shift=0, ki_shift=15)
+        beats += codeword_beats(bytes_of[1], first + 200)
+        result = run_stream(beats, resets=[(first + 8, first + 20)])
+        self.assertEqual([word.edge for word in result.words][:8], list(range(first, first + 8)))
+        self.assertEqual(result.codewords[0].phase_limit, True)
+        self.assertEqual([(status >> 13) & 7 for status in status_of(result.words)], [0])
+
+
 class FrontEndTest(unittest.TestCase):
 
     def test_dither(self):
