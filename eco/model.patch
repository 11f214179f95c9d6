diff -ruN a/model/ctr_model.py b/model/ctr_model.py
--- a/model/ctr_model.py	2026-12-25 05:59:06.820750468 +0000
+++ b/model/ctr_model.py	2026-12-25 05:59:06.822799494 +0000
@@ -6,7 +6,7 @@
 rather than pick one.
 """
 
-from dataclasses import dataclass, field
+from dataclasses import dataclass, field, replace
 import heapq
 
 MASK32 = (1 << 32) - 1
@@ -25,8 +25,10 @@
 # completes it, so a quadrant whose next entry comes within this many tdc
 # cycles of an overwritten pending epoch may have activated it first.
 OVERWRITE_GUARD = 256
-# a dump stream lasts 1,024 core cycles, at most about 1,000 tdc cycles on clk_nav
-STREAM_GUARD = 1200
+# A quadrant's first tag after a FIFO clear within this many tdc cycles of the
+# stream's start may reach the core before or after the top decides, and the
+# two orders bin it differently.
+DECISION_GUARD = 64
 
 FREEZE = 1
 THAW = 2
@@ -226,6 +228,9 @@
         self.code_refused = False
         self.seen_tag = False
         self.freeze_number = None
+        self.pending_freeze = None
+        self.held = False
+        self.first_tag_time = None
         self.overwritten = None
         self.frozen_time = None
         self.silent = True
@@ -241,6 +246,15 @@
         """Binning stopped by a FREEZE epoch, or no tag popped since the FIFO was cleared."""
         return not self.binning or self.silent
 
+    @property
+    def frozen_known(self):
+        """False once a quadrant held for a stream pops a tag before it activates a FREEZE or THAW.
+
+        The stream keeps such a quadrant frozen until the cycle after its last
+        read, which the model cannot place in tag time.
+        """
+        return not (self.held and not self.silent)
+
     def qstatus(self):
         return (int(self.hist_overflow) | int(self.epoch_late) << 1
                 | int(self.code_refused) << 2 | int(self.frozen) << 3
@@ -249,7 +263,15 @@
     def broadcast(self, epoch, cycle=None):
         if self.pending is not None and cycle is not None:
             self.overwritten = cycle
+        # interface specification, Activation: flags carried over (1.2)
+        freeze = epoch.number if epoch.flags & FREEZE else None
+        if self.pending is not None and not epoch.flags & (FREEZE | THAW):
+            carried = self.pending.flags & (FREEZE | THAW)
+            if carried:
+                epoch = replace(epoch, flags=epoch.flags | carried)
+            freeze = self.pending_freeze
         self.pending = epoch
+        self.pending_freeze = freeze
 
     def pop(self, t, marker):
         """One FIFO entry in tag time; returns True on an epoch activation."""
@@ -260,6 +282,8 @@
         if not marker:
             self.processed += 1
             self.seen_tag = True
+            if self.silent:
+                self.first_tag_time = t
             self.silent = False
             self.count(t)
         if self.frozen != frozen:
@@ -275,9 +299,12 @@
             self.pending = None
             if self.current.flags & FREEZE:
                 self.binning = False
-                self.freeze_number = self.current.number
+                self.freeze_number = self.pending_freeze
             if self.current.flags & THAW:
                 self.binning = True
+            # interface specification, Histogram: a held quadrant bins again at THAW (1.2)
+            if self.current.flags:
+                self.held = False
             self.snap_count += 1
             activated = True
         return activated
@@ -625,13 +652,18 @@
                 raise ModelError(f"quadrant {q} entry at {t:#010x} comes just after a broadcast "
                                  f"overwrote its pending epoch, which it may have activated first")
             quad.overwritten = None
+        # interface specification, Dump and coarse search: no binning in a held quadrant (1.2)
         stream = self.dump.get("stream_time") if self.dump is not None else None
-        if (quad.silent and not marker and stream is not None
-                and ((cycle - (stream >> 8)) & CYCLE_MASK) < STREAM_GUARD):
-            raise ModelError(f"quadrant {q} ends its frozen state with a tag at {t:#010x} "
-                             f"while the dump stream may still read it")
+        near = (quad.held and quad.silent and not marker and stream is not None
+                and ((cycle - (stream >> 8)) & CYCLE_MASK) < DECISION_GUARD)
         self.now = t
-        if quad.pop(t, marker):
+        activated = quad.pop(t, marker)
+        if near and quad.held and quad.current is not None:
+            raise ModelError(f"quadrant {q} pops its first tag at {t:#010x} just after the stream "
+                             f"started, and it would be binned had it come first")
+        if activated:
+            if self.dump is not None and quad.current.number == self.dump["e1"]:
+                self.dump["e1_activated"] = True
             self.after_activation()
 
     def wait_set(self, number):
@@ -649,18 +681,29 @@
         self.check_stream()
 
     def check_stream(self):
-        """The stream starts once E1 is broadcast and every quadrant, masked or not, is frozen."""
+        """The stream starts once a quadrant has activated E1 and every quadrant, masked or not,
+        is frozen."""
         if self.dump is None or self.dump["streamed"]:
             return
-        if not all(quad.frozen for quad in self.quads):
+        # interface specification, Dump and coarse search: stream start on E1 (1.2)
+        if not self.dump.get("e1_activated"):
             return
-        # a quadrant with no tag since its FIFO was cleared is frozen before E1
-        # exists, but the stream still waits for the broadcast that carries the freeze
         e1 = self.dump["e1"]
-        if e1 not in self.epochs:
+        for quad in self.quads:
+            if not quad.frozen_known:
+                raise ModelError(f"quadrant {quad.index} is held for the last stream and has "
+                                 f"popped a tag, so its frozen state is unknown")
+        waiting = [quad for quad in self.quads if not quad.frozen]
+        if waiting:
+            recent = [quad for quad in waiting if quad.first_tag_time is not None
+                      and ((self.now - quad.first_tag_time) & MASK32) >> 8 < DECISION_GUARD]
+            if len(recent) == len(waiting):
+                raise ModelError(f"quadrant {recent[0].index} popped its first tag at "
+                                 f"{recent[0].first_tag_time:#010x}, just before the stream "
+                                 f"could start without it")
             return
         for quad in self.quads:
-            if not quad.binning and quad.freeze_number != e1:
+            if not quad.binning and not quad.silent and quad.freeze_number != e1:
                 raise ModelError(f"quadrant {quad.index} is frozen by epoch {quad.freeze_number}, "
                                  f"not by E1 {e1}")
         self.stream_dump()
@@ -673,8 +716,15 @@
             if q in unmasked:
                 for b in range(BINS):
                     summed[b] += quad.hist[b]
+                # interface specification, Dump and coarse search: HIST_OVERFLOW cleared
+                # here only, so a quadrant masked at E1 keeps it (1.2)
                 quad.hist_overflow = False
             quad.hist = [0] * BINS
+            # interface specification, Dump and coarse search: no binning in a held quadrant (1.2)
+            if quad.binning:
+                quad.binning = False
+                quad.held = True
+                quad.freeze_number = self.dump["e1"]
         for b in range(BINS):
             if summed[b] > BIN_MAX:
                 summed[b] = BIN_MAX
diff -ruN a/model/test_ctr_model.py b/model/test_ctr_model.py
--- a/model/test_ctr_model.py	2026-12-25 05:59:06.830293956 +0000
+++ b/model/test_ctr_model.py	2026-12-25 05:59:06.832491826 +0000
@@ -6,10 +6,10 @@
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
 from ctr_model import (  # noqa: E402
-    MASK32, BINS, BIN_MAX, LAG_COUNT, CtrModel, Epoch, Quadrant, ModelError, Timeline,
-    discriminator, loop_terms, map_phase, search, first_mismatch, header, TELEMETRY, R_CTRL,
-    R_EPOCH_PERIOD, R_EPOCH_TIME0, R_PHASE0, R_RATE0, R_DLL_GAIN, R_POISSON_W, R_FOLD,
-    R_SEARCH_SPAN, Q_QSTATUS, Q_SNAP_COUNT,
+    MASK32, BINS, BIN_MAX, LAG_COUNT, FREEZE, THAW, CtrModel, Epoch, Quadrant, ModelError,
+    Timeline, discriminator, loop_terms, map_phase, search, first_mismatch, header, TELEMETRY,
+    R_CTRL, R_EPOCH_PERIOD, R_EPOCH_TIME0, R_PHASE0, R_RATE0, R_DLL_GAIN, R_POISSON_W, R_FOLD,
+    R_SEARCH_SPAN, R_STATUS, Q_QSTATUS, Q_SNAP_COUNT, Q_UNBINNED,
 )
 from ctr_stimulus import xorshift32  # noqa: E402
 from gen_cases import SAME_RESULT  # noqa: E402
@@ -219,9 +219,96 @@
     # quadrant 3 has popped no tag, so it is frozen without reaching E1, and it is unmasked at E1
     assert model.search_results[0][3] == 1 + 2 + 3 + 4
     assert model.quads[3].hist[7] == 0
-    # its first tag may meet the stream, which reads it as frozen
+    # held from the decision on; epoch 3 replaced E1 in it and carries its freeze
+    quad = model.quads[3]
+    model.pop(3, epoch_time(2) + 300 * 256, False)
+    assert quad.held and not quad.binning and quad.noepoch == 1
+    model.pop(3, epoch_time(3), True)
+    assert not quad.held and not quad.binning and quad.freeze_number == 2
+
+
+def test_replaced_epoch_carries_its_flags():
+    quad = Quadrant(0)
+    quad.broadcast(Epoch(0, 0, 0, 0))
+    quad.pop(0, True)
+    quad.broadcast(Epoch(1, 0x1000, 0, 0, FREEZE), 0)
+    quad.broadcast(Epoch(2, 0x2000, 0, 0), 0)
+    assert quad.pending.flags == FREEZE
+    quad.pop(0x2000, True)
+    assert (quad.binning, quad.freeze_number) == (False, 1)
+    # a new epoch with flags keeps its own, so the last flag wins
+    quad.broadcast(Epoch(3, 0x3000, 0, 0, FREEZE), 0)
+    quad.broadcast(Epoch(4, 0x4000, 0, 0, THAW), 0)
+    quad.broadcast(Epoch(5, 0x5000, 0, 0), 0)
+    assert quad.pending.flags == THAW
+    quad.pop(0x5000, True)
+    assert quad.binning
+    quad.broadcast(Epoch(6, 0x6000, 0, 0, THAW), 0)
+    quad.broadcast(Epoch(7, 0x7000, 0, 0, FREEZE), 0)
+    quad.broadcast(Epoch(8, 0x8000, 0, 0), 0)
+    assert quad.pending.flags == FREEZE
+    quad.pop(0x8000, True)
+    assert (quad.binning, quad.freeze_number) == (False, 7)
+    # a freeze and a thaw carried together: the thaw wins, as on one epoch
+    quad.broadcast(Epoch(9, 0x9000, 0, 0, FREEZE | THAW), 0)
+    quad.broadcast(Epoch(10, 0xA000, 0, 0), 0)
+    assert quad.pending.flags == FREEZE | THAW
+    quad.pop(0xA000, True)
+    assert quad.binning
+
+
+def test_stream_waits_for_an_activation_of_e1():
+    model = running_model(0xF)
+    write_fold(model, 0x01010101)
+    assert model.request_dump(2, 4) == []
+    for q in range(4):
+        model.pop(q, epoch_time(0), False)
+        model.quads[q].hist[9] = q + 1
+    pop_markers(model, range(4), 1)
+    model.pop(0, epoch_time(1) + 0x200, True)
+    assert model.last.number == 2
+    # a TDC reset after the broadcast of E1 leaves every quadrant frozen and dark
+    model.tdc_reset(epoch_time(1) + 0x400)
+    assert not model.search_results
+    assert model.reg_read(R_STATUS)[-1][2] == 0x10
+    # the tags that follow are still binned into this dump
+    for q in range(4):
+        model.quads[q].track = True
+        model.quads[q].code = [0] * 512
+        model.pop(q, epoch_time(1) + 0x20000, False)
+    pop_markers(model, range(4), 2)
+    assert model.search_results[0][3] == 1 + 2 + 3 + 4 + 4
+    assert model.reg_read(R_STATUS)[-1][2] == 0x08
+
+
+def test_held_quadrant_bins_nothing_until_thaw():
+    model = running_model(0x7)
+    write_fold(model, 0x01010101)
+    quad = model.quads[3]
+    quad.track = True
+    quad.code = [0] * 512
+    assert model.request_dump(2, 4) == []
+    for k in range(4):
+        pop_markers(model, range(3), k)
+    assert model.search_results and quad.held
+    # masked and dark, so epoch 4, the thaw, replaced E1 and epoch 3 and keeps its own flag
+    model.pop(3, epoch_time(3) + 300 * 256, False)
+    assert quad.noepoch == 1 and not quad.binning
+    model.pop(3, epoch_time(4), False)
+    assert quad.binning and not quad.held and quad.current.number == 4
+    assert model.reg_read(0x4000 | Q_UNBINNED)[-1][2] == 0
+
+
+def test_first_tag_just_before_the_decision_is_ambiguous():
+    model = running_model(0x7)
+    write_fold(model, 0x01010101)
+    assert model.request_dump(2, 4) == []
+    pop_markers(model, range(3), 0)
+    pop_markers(model, range(3), 1)
+    # quadrant 3 ends its idle frozen state 10 cycles before the others reach E1
+    model.pop(3, epoch_time(2) - 10 * 256, False)
     with pytest.raises(ModelError):
-        model.pop(3, epoch_time(2) + 100 * 256, False)
+        pop_markers(model, range(3), 2)
 
 
 def test_broadcast_reaches_the_quadrants_after_the_tag_cycle():
