--- a/model/check.py
+++ b/model/check.py
@@ -7,7 +7,7 @@
     def __init__(self, expected, follow=None):
         self.expected = dict(expected)
         self.follow = dict(follow or {})
-        self.receivers = {e: Receiver() for e in self.expected}
+        self.receivers = {e: Receiver(ndf_loss=False) for e in self.expected}
         self.current = {e: None for e in self.expected}
         self.spes = {e: [] for e in self.expected}
         self.events = {e: [] for e in self.expected}
--- a/model/pointer.py
+++ b/model/pointer.py
@@ -41,7 +41,9 @@
 
 
 class Interpreter:
-    def __init__(self):
+    # release 1.1 (ndf_loss False) ended LOP on one NDF and never lost the pointer on NDFs
+    def __init__(self, ndf_loss=True):
+        self.ndf_loss = ndf_loss
         self.reset()
 
     def reset(self):
@@ -53,6 +55,7 @@
         self.repeats = 0
         self.ci = False
         self.ci_run = 0
+        self.ndf_run = 0
         self.increments = 0
         self.decrements = 0
 
@@ -63,6 +66,7 @@
         self.ais = 0
         self.candidate = None
         self.repeats = 0
+        self.ndf_run = 0
 
     def step(self, h1, h2, member=None):
         # ci flag
@@ -77,6 +81,13 @@
         if ci and member is not None:
             h1, h2 = member
 
+        # ndf run, held at seven
+        ndf = ndf_of(h1)
+        value = value_of(h1, h2)
+        valid = value <= MAX_POINTER
+        run = self.ndf_run
+        self.ndf_run = min(run + 1, 7) if ndf == NDF_NEW and valid else 0
+
         # ais
         if h1 == 0xFF and h2 == 0xFF:
             self.ais += 1
@@ -89,10 +100,6 @@
             return self.state
         self.ais = 0
 
-        ndf = ndf_of(h1)
-        value = value_of(h1, h2)
-        valid = value <= MAX_POINTER
-
         # normal, increment, decrement
         if self.state == NORM and ndf == NDF_NORMAL:
             if value == self.pointer:
@@ -117,6 +124,12 @@
 
         # new data flag
         if ndf == NDF_NEW and valid:
+            if self.ndf_loss and (self.state == LOP or self.state == NORM and run == 7):
+                self.state = LOP
+                self.pointer = None
+                self.invalid = 0
+                self.candidate = None
+                return LOP
             self.state = NORM
             self.pointer = value
             self.invalid = 0
@@ -151,8 +164,8 @@
 
 
 class Receiver:
-    def __init__(self):
-        self.interpreter = Interpreter()
+    def __init__(self, ndf_loss=True):
+        self.interpreter = Interpreter(ndf_loss)
         self.present = False
         self.pointer = None
         self.event = None
--- a/model/README.rst
+++ b/model/README.rst
@@ -20,8 +20,9 @@
    * - ``frame.py``
      - frame layout in column times, pointer offsets, bus words with parity, ingress framer
    * - ``pointer.py``
-     - H1/H2 coding, the pointer interpreter (NORM, LOP, AIS, CI flag) and the per-slot receiver
-       that turns a slot's bytes into payload bytes with J1 flags
+     - H1/H2 coding, the pointer interpreter (NORM, LOP, AIS, NDF count, CI flag) of release 1.2,
+       or of release 1.1 when asked, and the per-slot receiver that turns a slot's bytes into
+       payload bytes with J1 flags
    * - ``fabric.py``
      - fabric generator: tributaries with their own pointer, member pointers for CI members,
        increments, decrements, NDF and path AIS, with payload that names its slot and SPE number
@@ -54,6 +55,14 @@
      - increment and decrement by bit majority, NDF with one bit wrong, three-frame acceptance
    * - ``test_loss_and_ais``
      - LOP after 8 invalid words (and after 8 new values that never repeat), AIS after 3, recovery
+   * - ``test_ndf_loss``
+     - LOP on the 8th consecutive NDF from NORM and from AIS, no exit from LOP on NDF, also after a
+       reset, and release 1.1's rule
+   * - ``test_ndf_run_ends``
+     - NDF runs ended by an equal pointer, an NDF out of range, a CI without a member NDF, a reset
+       and a loss of frame, and member NDFs that count
+   * - ``test_third_new_before_loss``
+     - the third equal NEW that is also the 8th invalid frame in NORM sets the pointer
    * - ``test_frame_events``, ``test_pointer_ends``
      - payload continuity through increments, decrements and NDF, J1 in H3 on a decrement from 0
        and no J1 in the frame of an increment from 782
@@ -116,3 +125,8 @@
 all members' J1 phases (modulo 783 bytes) is longer than 384 bytes.
 
 A path keeps its state through a swap when both its head slot and its member set are unchanged.
+
+The egress checker interprets NDF by release 1.1's rule, in which one NDF ends LOP, while the chip's
+ingress follows release 1.2. Several checks start a new checker at a swap or after a reset, and its
+receivers are in LOP when the egress slot sends its NDF. With release 1.2's rule they would need
+three more frames to find the pointer and would miss the SPEs that these checks compare.
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -113,6 +113,89 @@
         self.assertEqual(interpreter.state, AIS)
         self.assertEqual(interpreter.step(*encode(200)), "new")
 
+    def test_ndf_loss(self):
+        ndf = encode(300, new=True)
+
+        # from norm, lop on the eighth and no way out on more
+        interpreter = self.locked()
+        self.assertEqual([interpreter.step(*ndf) for _ in range(7)], ["ndf"] * 7)
+        self.assertEqual(interpreter.pointer, 300)
+        self.assertEqual([interpreter.step(*ndf) for _ in range(24)], [LOP] * 24)
+
+        # from lop after a reset
+        interpreter = Interpreter()
+        self.assertEqual([interpreter.step(*ndf) for _ in range(24)], [LOP] * 24)
+
+        # from ais, the ndf that ends it is the first of the run
+        interpreter = self.locked()
+        for _ in range(3):
+            interpreter.step(*AIS_WORD)
+        self.assertEqual(interpreter.state, AIS)
+        self.assertEqual([interpreter.step(*ndf) for _ in range(8)], ["ndf"] * 7 + [LOP])
+
+        # after a reset one ndf no longer ends lop
+        interpreter = Interpreter()
+        self.assertEqual(interpreter.step(*ndf), LOP)
+        self.assertEqual([interpreter.step(*encode(300)) for _ in range(3)], [LOP, LOP, "new"])
+
+        # release 1.1
+        interpreter = Interpreter(ndf_loss=False)
+        self.assertEqual([interpreter.step(*ndf) for _ in range(24)], ["ndf"] * 24)
+
+    def test_ndf_run_ends(self):
+        ndf = encode(300, new=True)
+
+        # an equal pointer
+        interpreter = self.locked()
+        for _ in range(7):
+            interpreter.step(*ndf)
+        self.assertEqual(interpreter.step(*encode(300)), NORM)
+        self.assertEqual([interpreter.step(*ndf) for _ in range(8)], ["ndf"] * 7 + [LOP])
+
+        # an ndf out of range is invalid
+        interpreter = self.locked()
+        for _ in range(7):
+            interpreter.step(*ndf)
+        self.assertEqual(interpreter.step(*encode(900, new=True)), NORM)
+        self.assertEqual(interpreter.pointer, 300)
+        self.assertEqual([interpreter.step(*ndf) for _ in range(8)], ["ndf"] * 7 + [LOP])
+
+        # a member pointer's ndf counts, a ci without one does not
+        interpreter = self.locked()
+        for _ in range(3):
+            interpreter.step(*CI_WORD, member=ndf)
+        interpreter.step(*CI_WORD)
+        self.assertEqual(interpreter.state, NORM)
+        events = [interpreter.step(*CI_WORD, member=encode(400, new=True)) for _ in range(8)]
+        self.assertEqual(events, ["ndf"] * 7 + [LOP])
+        self.assertTrue(interpreter.ci)
+
+        # a reset and a loss of frame clear the run, which only a count in NORM would show
+        for clear in (Interpreter.reset, Interpreter.lose):
+            interpreter = self.locked()
+            for _ in range(5):
+                interpreter.step(*ndf)
+            self.assertEqual(interpreter.ndf_run, 5)
+            clear(interpreter)
+            self.assertEqual((interpreter.state, interpreter.ndf_run), (LOP, 0))
+            self.assertEqual([interpreter.step(*ndf) for _ in range(8)], [LOP] * 8)
+
+    def test_third_new_before_loss(self):
+        h1, h2 = encode(100)
+        interpreter = self.locked()
+        for _ in range(5):
+            interpreter.step(h1 & 0x0F, h2)
+        self.assertEqual(interpreter.step(*encode(500)), NORM)
+        self.assertEqual(interpreter.step(*encode(500)), NORM)
+        self.assertEqual(interpreter.step(*encode(500)), "new")
+        self.assertEqual(interpreter.pointer, 500)
+
+        # the invalid count starts again
+        for _ in range(7):
+            interpreter.step(h1 & 0x0F, h2)
+        self.assertEqual(interpreter.state, NORM)
+        self.assertEqual(interpreter.step(h1 & 0x0F, h2), LOP)
+
     def test_frame_events(self):
         tributary = Tributary(5, 700)
         tributary.events = {4: "inc", 8: "dec", 12: "dec", 16: "inc", 20: ("ndf", 40), 25: "inc"}
