# ------------------------------------------------------------------------------
# model.patch : revision 3 of the reference model, applied to a copy
# ------------------------------------------------------------------------------

--- a/model/veq_model.py
+++ b/model/veq_model.py
@@ -14,7 +14,7 @@
 # Register map
 # ------------------------------------------------------------------------------
 
-ID_VALUE         = 0x56455102
+ID_VALUE         = 0x56455103
 
 REG_ID           = 0x0000
 REG_CTRL         = 0x0004
@@ -36,6 +36,7 @@
 
 STATUS_SSAT      = 0x1
 STATUS_OSAT      = (0x2, 0x4)
+STATUS_GCLAMP    = 0x8
 
 # ------------------------------------------------------------------------------
 # Pipeline
@@ -143,6 +144,7 @@
         self.last_pub_cycle = None
         self.ahb_since_pub = False
         self.gamma_clamps = 0
+        self.gclamp = 0
         self.ssat = 0
         self.osat = [0, 0]
         self.tap_saturation = {}
@@ -345,6 +347,7 @@
         self.scale[ctx] = step.scale
         if step.flags.gamma_clamp:
             self.gamma_clamps = min(self.gamma_clamps + 1, 0xFFFF)
+            self.gclamp = 1
         if step.flags.ssat:
             self.ssat = 1
         self.update = _Update(j, ctx, lane, phi, w, step, self.cycle)
@@ -377,10 +380,12 @@
 
     def _status(self):
         # Accesses fall in idle gaps, where no beat passes S13, so the OSAT
-        # bits are always settled and only SSAT can leave the read open.
+        # bits are always settled and only SSAT and GCLAMP can leave the read open.
         if self.ssat is None or not self._flags_settled("ssat"):
             return None
-        data = self.ssat * STATUS_SSAT
+        if self.gclamp is None or not self._flags_settled("gamma_clamp"):
+            return None
+        data = self.ssat * STATUS_SSAT | self.gclamp * STATUS_GCLAMP
         for lane, bit in enumerate(STATUS_OSAT):
             data |= self.osat[lane] * bit
         return data
@@ -435,6 +440,8 @@
             elif addr == REG_STATUS:
                 if data & STATUS_SSAT:
                     self.ssat = 0 if self._flags_settled("ssat") else None
+                if data & STATUS_GCLAMP:
+                    self.gclamp = 0 if self._flags_settled("gamma_clamp") else None
                 for lane, bit in enumerate(STATUS_OSAT):
                     if data & bit:
                         self.osat[lane] = 0
--- a/model/tests/test_status.py
+++ b/model/tests/test_status.py
@@ -146,6 +146,6 @@
     assert status(model) == OSAT0
 
 
-def test_id_reads_revision_2():
+def test_id_reads_revision_3():
     model = new_model({0: APSK32})
-    assert model.ahb_read(REG_ID) == (0x56455102, OK)
+    assert model.ahb_read(REG_ID) == (0x56455103, OK)
--- /dev/null
+++ b/model/tests/test_gclamp.py
@@ -0,0 +1,108 @@
+# ------------------------------------------------------------------------------
+# test_gclamp.py : sticky gamma clamp flag
+# ------------------------------------------------------------------------------
+
+from model.apsk import APSK32
+from model.veq_model import (OK, REG_CTRL, REG_DELTA, REG_GAMMA_CLAMPS, REG_STATUS, SAMPLE_STAGE,
+                             SETTLE_CYCLES, STATUS_GCLAMP, STATUS_OSAT, STATUS_SSAT, UPDATE_PERIOD)
+
+from .support import DELTA, drive, new_model, traffic
+
+NEGATIVE_DELTA = (-DELTA) & 0xFFFFFFF
+
+
+def clamping_model():
+    """Adaptation on from a negative diagonal, so that every update clamps gamma."""
+    model = new_model({0: APSK32}, adapt=1)
+    model.ahb_write(REG_DELTA, NEGATIVE_DELTA)
+    return model
+
+
+def status(model):
+    data, resp = model.ahb_read(REG_STATUS)
+    assert resp == OK
+    return data
+
+
+def first_update(model, words):
+    """Beats up to the sample edge of beat 0, adaptation off after it, and the update settled."""
+    drive(model, words[:SAMPLE_STAGE + 1], 0)
+    model.ahb_write(REG_CTRL, 0)
+    drive(model, words[SAMPLE_STAGE + 1:40], 0, frame_starts=())
+    model.idle(SETTLE_CYCLES)
+
+
+def test_clamp_sets_gclamp_once_the_update_has_settled():
+    words, _ = traffic(APSK32, 400, seed=31)
+    model = clamping_model()
+    drive(model, words[:SAMPLE_STAGE + 1], 0)
+    # The clamp falls somewhere inside the update, so the read is open
+    assert model.ahb_read(REG_STATUS) == (None, OK)
+    model.ahb_write(REG_CTRL, 0)
+    drive(model, words[SAMPLE_STAGE + 1:40], 0, frame_starts=())
+    assert model.ahb_read(REG_STATUS) == (None, OK)
+    model.idle(SETTLE_CYCLES)
+    assert status(model) == STATUS_GCLAMP
+    assert model.ahb_read(REG_GAMMA_CLAMPS) == (1, OK)
+
+
+def test_updates_without_a_clamp_set_nothing():
+    words, _ = traffic(APSK32, 400, seed=32)
+    model = new_model({0: APSK32}, adapt=1)
+    drive(model, words, 0)
+    model.idle(SETTLE_CYCLES)
+    assert len(model.updates) == 3
+    assert model.ahb_read(REG_GAMMA_CLAMPS) == (0, OK)
+    assert status(model) == 0
+
+
+def test_only_a_write_of_one_to_bit_3_clears_it():
+    words, _ = traffic(APSK32, 40, seed=33)
+    model = clamping_model()
+    first_update(model, words)
+    for data in (0, STATUS_SSAT | STATUS_OSAT[0] | STATUS_OSAT[1], 0xFFFFFFF7):
+        model.ahb_write(REG_STATUS, data)
+        assert status(model) == STATUS_GCLAMP
+    model.ahb_write(REG_STATUS, STATUS_GCLAMP)
+    assert status(model) == 0
+    model.idle(1000)
+    assert status(model) == 0
+    assert model.ahb_read(REG_GAMMA_CLAMPS) == (1, OK)
+
+
+def test_clear_during_a_clamping_update_leaves_it_open():
+    words, _ = traffic(APSK32, 500, seed=34)
+    model = clamping_model()
+    drive(model, words[:UPDATE_PERIOD + SAMPLE_STAGE + 1], 0)
+    model.ahb_write(REG_CTRL, 0)
+    model.ahb_write(REG_STATUS, STATUS_GCLAMP)
+    drive(model, words[UPDATE_PERIOD + SAMPLE_STAGE + 1:UPDATE_PERIOD + 40], 0, frame_starts=())
+    model.idle(SETTLE_CYCLES)
+    assert model.ahb_read(REG_STATUS) == (None, OK)
+    assert model.ahb_read(REG_GAMMA_CLAMPS) == (2, OK)
+
+    # The next clamp decides the flag again
+    model.ahb_write(REG_CTRL, 1)
+    drive(model, words[UPDATE_PERIOD + 40:2 * UPDATE_PERIOD + 40], 0, frame_starts=())
+    model.idle(SETTLE_CYCLES)
+    assert status(model) == STATUS_GCLAMP
+
+
+def test_clamp_sets_it_with_the_counter_saturated():
+    words, _ = traffic(APSK32, 40, seed=35)
+    model = clamping_model()
+    model.gamma_clamps = 0xFFFF
+    first_update(model, words)
+    assert model.ahb_read(REG_GAMMA_CLAMPS) == (0xFFFF, OK)
+    assert status(model) == STATUS_GCLAMP
+
+
+def test_core_reset_clears_and_ahb_reset_keeps():
+    words, _ = traffic(APSK32, 40, seed=36)
+    model = clamping_model()
+    first_update(model, words)
+    model.ahb_reset()
+    assert status(model) == STATUS_GCLAMP
+    model.core_reset()
+    assert status(model) == 0
+    assert model.ahb_read(REG_GAMMA_CLAMPS) == (0, OK)
