# ------------------------------------------------------------------------------
# model.patch : revision 2 of the reference model, applied to a copy
# ------------------------------------------------------------------------------

diff --git a/model/__init__.py b/model/__init__.py
index 6441ebd..30ab2b6 100644
--- a/model/__init__.py
+++ b/model/__init__.py
@@ -11,7 +11,7 @@ integer functions that unit testbenches can call on their own.
 
 from .arith import pack_iq, rnd, sat_s, sat_u, satsym_s, signed, unpack_iq
 from .datapath import (basis, coefficient, cordic_angle, regressor, slicer_index, slicer_ring,
-                       slicer_sector, tap_array)
+                       slicer_sector, tap_array, tap_rounded, tap_saturates)
 from .rls import (RlsFlags, initial_matrix, matrix_address, matrix_bank, rls_kernel_step,
                   rls_matrix_step, rls_update, spare_byte)
 from .veq_model import VeqModel, OutputBeat, UnknownMemory
diff --git a/model/datapath.py b/model/datapath.py
index 41fa0f4..a9ac4cc 100644
--- a/model/datapath.py
+++ b/model/datapath.py
@@ -42,14 +42,25 @@ def coefficient(word):
     return sat_s(word[0], 12), sat_s(word[1], 12)
 
 
-def tap_array(coefficients, phi):
-    """Equalized symbol (s12 frac 9) from eight coefficients and eight terms."""
+def tap_rounded(coefficients, phi):
+    """Tap array sum rounded to frac 9, before the 12-bit saturation."""
     acc_i = 0
     acc_q = 0
     for w, p in zip(coefficients, phi):
         acc_i += w[0] * p[0] - w[1] * p[1]
         acc_q += w[0] * p[1] + w[1] * p[0]
-    return sat_s(rnd(acc_i, 10), 12), sat_s(rnd(acc_q, 10), 12)
+    return rnd(acc_i, 10), rnd(acc_q, 10)
+
+
+def tap_array(coefficients, phi):
+    """Equalized symbol (s12 frac 9) from eight coefficients and eight terms."""
+    rounded = tap_rounded(coefficients, phi)
+    return sat_s(rounded[0], 12), sat_s(rounded[1], 12)
+
+
+def tap_saturates(coefficients, phi):
+    """True when the 12-bit saturation of the tap array acts on I or Q."""
+    return any(sat_s(value, 12) != value for value in tap_rounded(coefficients, phi))
 
 
 # ------------------------------------------------------------------------------
diff --git a/model/tests/test_datapath.py b/model/tests/test_datapath.py
index 692aec8..ae39efd 100644
--- a/model/tests/test_datapath.py
+++ b/model/tests/test_datapath.py
@@ -9,7 +9,7 @@ import pytest
 
 from model.apsk import APSK16, APSK32, APSK64
 from model.datapath import (basis, coefficient, cordic_angle, regressor, slicer_index,
-                            slicer_ring, slicer_sector, tap_array)
+                            slicer_ring, slicer_sector, tap_array, tap_rounded, tap_saturates)
 
 UNIT = [(0, 0), (0, 0), (1024, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0)]
 
@@ -78,6 +78,33 @@ def test_tap_coefficient_and_output_saturation():
     assert tap_array([(-2048, 0)] * 8, phi) == (-2048, -2048)
 
 
+def test_tap_saturation_flag_follows_the_rounded_value():
+    rest = [(0, 0)] * 7
+    # 2047 and -2048 are in range, one step beyond is not
+    assert not tap_saturates([(1024, 0)] + rest, [(2047, 0)] + rest)
+    assert not tap_saturates([(1024, 0)] + rest, [(0, -2048)] + rest)
+    assert tap_saturates([(1025, 0)] + rest, [(2046, 0)] + rest)
+    assert tap_saturates([(1025, 0)] + rest, [(0, -2048)] + rest)
+
+    # 2047.5 rounds to the even 2048 before the compare, 2046.5 to 2046
+    coefficients = [(1024, 0), (512, 0)] + rest[1:]
+    assert tap_rounded(coefficients, [(2047, 0), (1, 0)] + rest[1:]) == (2048, 0)
+    assert tap_saturates(coefficients, [(2047, 0), (1, 0)] + rest[1:])
+    assert tap_rounded(coefficients, [(2046, 0), (1, 0)] + rest[1:]) == (2046, 0)
+    assert not tap_saturates(coefficients, [(2046, 0), (1, 0)] + rest[1:])
+
+
+def test_tap_array_is_the_saturated_rounded_sum():
+    rng = random.Random(4)
+    for _ in range(2000):
+        coefficients = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(8)]
+        phi = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(8)]
+        rounded = tap_rounded(coefficients, phi)
+        clamped = tuple(max(-2048, min(2047, v)) for v in rounded)
+        assert tap_array(coefficients, phi) == clamped
+        assert tap_saturates(coefficients, phi) == (clamped != rounded)
+
+
 # ------------------------------------------------------------------------------
 # Slicer
 # ------------------------------------------------------------------------------
diff --git a/model/tests/test_status.py b/model/tests/test_status.py
new file mode 100644
index 0000000..40e2138
--- /dev/null
+++ b/model/tests/test_status.py
@@ -0,0 +1,151 @@
+# ------------------------------------------------------------------------------
+# test_status.py : sticky tap output saturation flags
+# ------------------------------------------------------------------------------
+
+import random
+
+from model.apsk import APSK32
+from model.arith import pack_iq
+from model.veq_model import (OK, REG_ID, REG_STATUS, STATUS_OSAT, STATUS_SSAT, TAP_OUTPUT_STAGE,
+                             kernel_address)
+
+from .support import new_model, tdata
+
+# Gain on lin[n] and cub[n] only, so each lane sees its own symbol alone
+HOT = [(0, 0), (0, 0), (2047, 0), (0, 0), (0, 0), (0, 0), (2047, 0), (0, 0)]
+LOUD = (300, 0)
+QUIET = (200, 0)
+OSAT0, OSAT1 = STATUS_OSAT
+
+
+def hot_model(lanes=2):
+    model = new_model({0: APSK32}, lanes=lanes)
+    for term, word in enumerate(HOT):
+        model.ahb_write(kernel_address(0, term), pack_iq(word, 14))
+    return model
+
+
+def send(model, symbols, first=False):
+    """One beat a pair of lane symbols, the first one a frame start if first."""
+    for position, pair in enumerate(symbols):
+        start = 8 if first and position == 0 else 0
+        if model.lanes == 1:
+            model.beat(pack_iq(pair[0], 10), start)
+        else:
+            model.beat(tdata(*pair), start)
+
+
+def status(model):
+    data, resp = model.ahb_read(REG_STATUS)
+    assert resp == OK
+    return data
+
+
+def test_saturating_beat_sets_only_its_lane():
+    model = hot_model()
+    send(model, [(QUIET, QUIET)] * 20, first=True)
+    send(model, [(QUIET, LOUD)])
+    assert model.saturates(20, 1) is None
+    send(model, [(QUIET, QUIET)] * 9)
+    assert model.saturates(20, 1) and not model.saturates(20, 0)
+
+    # Beat 20 is loaded into S13 at edge 32 and not before
+    send(model, [(QUIET, QUIET)] * (TAP_OUTPUT_STAGE - 10))
+    model.idle(30)
+    assert status(model) == 0
+    send(model, [(QUIET, QUIET)])
+    assert status(model) == OSAT1
+
+    send(model, [(LOUD, QUIET)] + [(QUIET, QUIET)] * 12)
+    assert status(model) == OSAT0 | OSAT1
+
+
+def test_beats_in_range_set_nothing():
+    model = hot_model()
+    send(model, [(QUIET, QUIET), (LOUD, LOUD)] * 40, first=True)
+    assert status(model) != 0
+
+    model = new_model({0: APSK32})
+    rng = random.Random(31)
+    full_scale = [((rng.randrange(-512, 512), rng.randrange(-512, 512)),
+                   (rng.randrange(-512, 512), rng.randrange(-512, 512))) for _ in range(500)]
+    send(model, full_scale, first=True)
+    send(model, [((-512, -512), (511, 511))] * 20)
+    assert status(model) == 0
+    assert not model.tap_saturation
+
+
+def test_write_of_one_clears_one_flag():
+    model = hot_model()
+    send(model, [(LOUD, LOUD)] + [(QUIET, QUIET)] * 12, first=True)
+    assert status(model) == OSAT0 | OSAT1
+
+    model.ahb_write(REG_STATUS, 0)
+    assert status(model) == OSAT0 | OSAT1
+    model.ahb_write(REG_STATUS, STATUS_SSAT)
+    assert status(model) == OSAT0 | OSAT1
+    model.ahb_write(REG_STATUS, OSAT0)
+    assert status(model) == OSAT1
+    model.ahb_write(REG_STATUS, 0xFFFFFFFF)
+    assert status(model) == 0
+
+
+def test_idle_cycles_and_a_held_beat_set_nothing():
+    # The saturating beat stays in S13 over the idle cycles and moves on with
+    # the next beat; neither sets the flag again after a clear
+    model = hot_model()
+    send(model, [(QUIET, QUIET)] * 12 + [(LOUD, QUIET)] + [(QUIET, QUIET)] * 12, first=True)
+    assert status(model) == OSAT0
+    model.ahb_write(REG_STATUS, OSAT0)
+    model.idle(500)
+    assert status(model) == 0
+    send(model, [(QUIET, QUIET)] * 30)
+    assert status(model) == 0
+
+
+def test_core_reset_clears_and_drops_beats_in_flight():
+    model = hot_model()
+    send(model, [(LOUD, LOUD)] + [(QUIET, QUIET)] * 12, first=True)
+    assert status(model) == OSAT0 | OSAT1
+
+    # Beats still in S1 to S12 at the reset never reach S13
+    send(model, [(LOUD, LOUD)] * 5)
+    model.core_reset()
+    assert status(model) == 0
+    assert model.saturates(15, 0) is None
+    model.idle(50)
+    assert status(model) == 0
+
+
+def test_ahb_reset_keeps_the_flags():
+    model = hot_model()
+    send(model, [(QUIET, LOUD)] + [(QUIET, QUIET)] * 12, first=True)
+    model.ahb_reset()
+    assert status(model) == OSAT1
+
+
+def test_bubbles_after_core_reset_set_nothing():
+    # The kernel is active for beat 0 on, so only the twelve empty slots ahead
+    # of beat 0 reach S13 before edge 12
+    model = hot_model()
+    send(model, [(LOUD, LOUD)] * 30, first=True)
+    model.core_reset()
+    send(model, [(LOUD, LOUD)] * TAP_OUTPUT_STAGE, first=True)
+    model.idle(20)
+    assert status(model) == 0
+    send(model, [(LOUD, LOUD)])
+    assert status(model) == OSAT0 | OSAT1
+
+
+def test_single_lane_never_sets_osat1():
+    model = hot_model(lanes=1)
+    send(model, [(LOUD,)] + [(QUIET,)] * 12, first=True)
+    assert status(model) == OSAT0
+    assert model.saturates(0, 0) and model.saturates(0, 1) is None
+    model.ahb_write(REG_STATUS, OSAT1)
+    assert status(model) == OSAT0
+
+
+def test_id_reads_revision_2():
+    model = new_model({0: APSK32})
+    assert model.ahb_read(REG_ID) == (0x56455102, OK)
diff --git a/model/tests/test_vectors.py b/model/tests/test_vectors.py
index 752b54e..87b84d0 100644
--- a/model/tests/test_vectors.py
+++ b/model/tests/test_vectors.py
@@ -53,3 +53,22 @@ def test_no_stray_vector_files():
     names = {c.__name__ for _, c in BUILDS}
     found = {path.stem for path in CASES.glob("*.vec")} | {path.stem for path in CASES.glob("*.exp")}
     assert found == names
+
+
+@pytest.mark.parametrize("text, reason", [
+    ("WS 0008 00000002 0\nWS 0008 00000004 0\nWJ\n", "second write in traffic"),
+    ("WJ\n", "join without a write in traffic"),
+    ("WS 0008 00000002 0\n", "write in traffic without a join"),
+    ("X 1\n", "unknown command"),
+])
+def test_replay_rejects_a_malformed_write_in_traffic(text, reason):
+    _, mismatches = replay(text)
+    assert [m[-1] for m in mismatches] == [reason]
+
+
+def test_replay_performs_a_write_in_traffic_at_its_join():
+    # The answer of the write is compared at the join, where the model takes it
+    _, mismatches = replay("I 40\nWS 0020 00000006 1\nI 3\nWJ\n")
+    assert len(mismatches) == 1 and mismatches[0][0] == 2
+    _, mismatches = replay("I 40\nWS 0020 00000006 0\nI 3\nWJ\nR 0020 00000000 0\n")
+    assert mismatches == []
diff --git a/model/vectors.py b/model/vectors.py
index ba0a48d..07f78f4 100644
--- a/model/vectors.py
+++ b/model/vectors.py
@@ -11,6 +11,10 @@ def replay(vec_text, lanes=2):
     expected = []
     mismatches = []
     digits = (24 * lanes + 3) // 4, (6 * lanes + 4 + 3) // 4
+    # A write in traffic (WS ... WJ) is performed somewhere between its two
+    # lines; the generator has checked that the outputs and every later read
+    # agree for any point, so the replay performs it at the join.
+    pending = None
     for number, line in enumerate(vec_text.splitlines(), 1):
         fields = line.split()
         if not fields or fields[0].startswith("#"):
@@ -30,8 +34,25 @@ def replay(vec_text, lanes=2):
             data, resp = model.ahb_read(int(fields[1], 16))
             if resp != int(fields[3]) or (resp == 0 and data != int(fields[2], 16)):
                 mismatches.append((number, line, data, resp))
+        elif command == "WS":
+            if pending is not None:
+                mismatches.append((number, line, "second write in traffic"))
+            pending = (number, line, int(fields[1], 16), int(fields[2], 16), int(fields[3]))
+        elif command == "WJ":
+            if pending is None:
+                mismatches.append((number, line, "join without a write in traffic"))
+            else:
+                start, start_line, addr, data, expected_resp = pending
+                pending = None
+                resp = model.ahb_write(addr, data)
+                if resp != expected_resp:
+                    mismatches.append((start, start_line, resp))
         elif command == "RC":
             model.core_reset()
+        elif command == "RA":
+            model.ahb_reset()
         else:
             mismatches.append((number, line, "unknown command"))
+    if pending is not None:
+        mismatches.append((pending[0], pending[1], "write in traffic without a join"))
     return expected, mismatches
diff --git a/model/veq_model.py b/model/veq_model.py
index 040d1e4..dd7cbff 100644
--- a/model/veq_model.py
+++ b/model/veq_model.py
@@ -5,7 +5,8 @@
 from collections import namedtuple
 
 from .arith import pack_iq, signed, unpack_iq
-from .datapath import TERMS, basis, coefficient, cordic_angle, slicer_ring, slicer_sector, tap_array
+from .datapath import (TERMS, basis, coefficient, cordic_angle, slicer_ring, slicer_sector, tap_array,
+                       tap_saturates)
 from .rls import (LEVEL_START, ONE_SCALE, clear_error, holds, initial_matrix, level_step, low_bits,
                   published_word, restored, rls_kernel_step, rls_matrix_step, trust_step)
 
@@ -13,7 +14,7 @@ from .rls import (LEVEL_START, ONE_SCALE, initial_matrix, level_step, low_bits, published_word,
 # Register map
 # ------------------------------------------------------------------------------
 
-ID_VALUE         = 0x56455101
+ID_VALUE         = 0x56455102
 
 REG_ID           = 0x0000
 REG_CTRL         = 0x0004
@@ -33,6 +34,9 @@ KERNEL_BASE      = 0x2000
 MU_RESET         = 0x4000000
 DELTA_RESET      = 0x1000000
 
+STATUS_SSAT      = 0x1
+STATUS_OSAT      = (0x2, 0x4)
+
 # ------------------------------------------------------------------------------
 # Pipeline
 # ------------------------------------------------------------------------------
@@ -43,6 +47,7 @@ UPDATE_PERIOD    = 192
 FRAME_GUARD      = 9
 SWAP_STAGE       = 9
 SAMPLE_STAGE     = 10
+TAP_OUTPUT_STAGE = 12
 THRESHOLD_STAGE  = 14
 RING_STAGE       = 17
 OUTPUT_STAGE     = 18
@@ -139,6 +144,8 @@ class VeqModel:
         self.ahb_since_pub = False
         self.gamma_clamps = 0
         self.ssat = 0
+        self.osat = [0, 0]
+        self.tap_saturation = {}
 
         self.scale = [ONE_SCALE] * CONTEXTS
         self.reinit_pending = [True] * CONTEXTS
@@ -153,6 +160,9 @@ class VeqModel:
         self.records = {}
         self.symbols = {}
 
+    def ahb_reset(self):
+        """AHB reset: only the slave and its half of the crossing reset, so no core register changes."""
+
     def idle(self, cycles=1):
         """Cycles with no input beat; nothing but the cycle count moves."""
         self.cycle += cycles
@@ -181,6 +191,7 @@ class VeqModel:
         self._publish(n)
         self._sample(n)
         self._tap(n - SWAP_STAGE)
+        self._tap_output(n - TAP_OUTPUT_STAGE)
         self._ring(n - THRESHOLD_STAGE)
         self._ring_entry(n - RING_STAGE)
         outputs = self._output(n - OUTPUT_STAGE)
@@ -224,6 +235,22 @@ class VeqModel:
         coefficients = [coefficient(word) for word in self.active]
         record["phi"] = [self._window(m, lane) for lane in range(self.lanes)]
         record["y"] = [tap_array(coefficients, phi) for phi in record["phi"]]
+        saturated = tuple(tap_saturates(coefficients, phi) for phi in record["phi"])
+        if any(saturated):
+            self.tap_saturation[m] = saturated
+
+    def _tap_output(self, m):
+        if m < 0:
+            return
+        for lane, saturated in enumerate(self.tap_saturation.get(m, ())):
+            if saturated:
+                self.osat[lane] = 1
+
+    def saturates(self, m, lane):
+        """Whether beat m saturates the tap output of lane; None until the beat has entered S10."""
+        if m < 0 or m > self.edge - 1 - SWAP_STAGE or lane >= self.lanes:
+            return None
+        return self.tap_saturation.get(m, (False,) * self.lanes)[lane]
 
     def _ring(self, m):
         if m < 0:
@@ -348,6 +375,16 @@ class VeqModel:
     # AHB
     # --------------------------------------------------------------------------
 
+    def _status(self):
+        # Accesses fall in idle gaps, where no beat passes S13, so the OSAT
+        # bits are always settled and only SSAT can leave the read open.
+        if self.ssat is None or not self._flags_settled("ssat"):
+            return None
+        data = self.ssat * STATUS_SSAT
+        for lane, bit in enumerate(STATUS_OSAT):
+            data |= self.osat[lane] * bit
+        return data
+
     def _invalidate(self, ctx):
         if self.pub_register is not None and self.pub_register[0] == ctx:
             self.pub_register = None
@@ -395,8 +432,12 @@ class VeqModel:
                 ctx = data & 7
                 self.reinit_pending[ctx] = True
                 self._invalidate(ctx)
-            elif addr == REG_STATUS and data & 1:
-                self.ssat = 0 if self._flags_settled("ssat") else None
+            elif addr == REG_STATUS:
+                if data & STATUS_SSAT:
+                    self.ssat = 0 if self._flags_settled("ssat") else None
+                for lane, bit in enumerate(STATUS_OSAT):
+                    if data & bit:
+                        self.osat[lane] = 0
         elif kind == "ctx":
             _, ctx, slot = target
             if slot < 3:
@@ -436,7 +477,7 @@ class VeqModel:
             elif addr == REG_GAMMA_CLAMPS:
                 data = self.gamma_clamps if self._flags_settled("gamma_clamp") else None
             elif addr == REG_STATUS:
-                data = self.ssat if self._flags_settled("ssat") else None
+                data = self._status()
             else:
                 data = 0
         elif kind == "ctx":
