Clip flag of the reference model's live path, set by a clamped valid word and
cleared by CLEAR_CLIP unless a clamp comes in the same cycle, with its model
check.

diff --git a/model/test_model.py b/model/test_model.py
index eb8b3cb..61537e0 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -117,6 +117,65 @@ def farrow_reference_tap():
     return True, "r3 equals u1 on 396 random samples"
 
 
+def clip_trace(amp, centre, tau=0, clears=()):
+    """One valid sample through a path with only the centre tap set.
+
+    Returns the edges, counted from the sample's, after which tx_valid is 1,
+    the words then on tx_env, and the edges after which CLIPPED is 1.
+    """
+    path = model.LivePath(7, [0, 0, 0, centre], [0, 0, 0, 0], 0, tau)
+    valid_edges, words, clipped_edges = [], [], []
+    for edge in range(30):
+        path.step(amp if edge == 0 else 0, 0x1357, int(edge == 0), clear_clip=int(edge in clears))
+        valid, _, env = path.outputs()
+        if valid:
+            valid_edges.append(edge)
+            words.append(env)
+        if path.clipped:
+            clipped_edges.append(edge)
+    return valid_edges, words, clipped_edges
+
+
+@check
+def clip_flag():
+    # A centre tap of -1024 inverts the word, one of 2047 doubles it
+    cases = [("clamped low", 1000, -1024, 0, (12, 0, 13)),
+             ("clamped high", 3000, 2047, 0, (12, 4095, 13)),
+             ("4095 unclamped", 4095, 1024, 0, (12, 4095, None)),
+             ("0 unclamped", 0, 1024, 0, (12, 0, None))]
+    for name, amp, centre, tau, (edge, word, first_clipped) in cases:
+        valid_edges, words, clipped_edges = clip_trace(amp, centre, tau)
+        if valid_edges != [edge] or words != [word]:
+            return False, "%s: words %s after edges %s" % (name, words, valid_edges)
+        if first_clipped is None and clipped_edges:
+            return False, "%s: CLIPPED set after edge %d" % (name, clipped_edges[0])
+        if first_clipped is not None and clipped_edges[:1] != [first_clipped]:
+            return False, "%s: CLIPPED from edge %s" % (name, clipped_edges[:1])
+        if first_clipped is not None and clipped_edges != list(range(first_clipped, 30)):
+            return False, "%s: CLIPPED did not hold" % name
+
+    # At tau = -2048 the phase of the clamped word comes two edges after it,
+    # so tx_valid never rises
+    path = model.LivePath(7, [0, 0, 0, 2047], [0, 0, 0, 0], 0, -2048)
+    clamped_invalid = 0
+    for edge in range(30):
+        path.step(3000 if edge == 0 else 0, 0, int(edge == 0))
+        clamped_invalid += path.env_valid and path.env_clamp and not path.phase_valid
+        if path.outputs()[0] or path.clipped:
+            return False, "tx_valid = 0: tx_valid or CLIPPED after edge %d" % edge
+    if clamped_invalid != 1:
+        return False, "tx_valid = 0: %d clamped envelope words" % clamped_invalid
+
+    # A clear after the set clears, a clear in the set's own cycle does not
+    _, _, cleared = clip_trace(1000, -1024, clears=(20,))
+    if cleared != list(range(13, 20)):
+        return False, "clear at edge 20 left CLIPPED after edges %s" % cleared
+    _, _, same_cycle = clip_trace(1000, -1024, clears=(13,))
+    if same_cycle != list(range(13, 30)):
+        return False, "clear in the set's cycle left CLIPPED after edges %s" % same_cycle
+    return True, "set one edge after a clamped valid word low or high, not by 0, 4095 or tx_valid = 0"
+
+
 # ---------------------------------------------------------------------------
 # Chirp generator
 # ---------------------------------------------------------------------------
diff --git a/model/txcal_model.py b/model/txcal_model.py
index c3ae630..fb35101 100644
--- a/model/txcal_model.py
+++ b/model/txcal_model.py
@@ -117,6 +117,10 @@ class LivePath:
         self.phase_out = 0
         self.phase_valid = 0
 
+        # clip status
+        self.env_clamp = 0
+        self.clipped = 0
+
     def configure(self, coef_a, coef_b, beta, tau):
         if len(coef_a) != self.centre + 1 or len(coef_b) != self.centre + 1:
             raise ValueError("need M + 1 coefficients")
@@ -137,15 +141,25 @@ class LivePath:
         valid, phase, env = self.outputs()
         return (valid << 28) | (phase << 12) | env
 
-    def step(self, amp, phase, valid, flush=0):
-        """One core edge. Returns (tx_valid, tx_phase, tx_env) after it."""
+    def step(self, amp, phase, valid, flush=0, clear_clip=0):
+        """One core edge. Returns (tx_valid, tx_phase, tx_env) after it.
+
+        clear_clip stands for a CMD with CLEAR_CLIP answered OKAY whose clear
+        reaches the core at this edge.
+        """
         integer, mu = split_tau(self.tau)
         delay = LIVE_LATENCY - integer
 
+        # clip status, from the word on tx_env before this edge
+        clip_set = self.env_clamp and self.env_valid and self.phase_valid
+        clipped = int(clip_set or (self.clipped and not clear_clip))
+
         # output registers
         r3 = self.horner3
+        rounded = (r3 + 2) >> 2
+        env_clamp = int(rounded < 0 or rounded > 4095)
         env_valid = self.valid_line[11] and not flush
-        env_out = max(0, min(4095, (r3 + 2) >> 2)) if env_valid else 0
+        env_out = max(0, min(4095, rounded)) if env_valid else 0
         phase_sample, phase_valid = self.phase_line[delay - 2]
         phase_valid = phase_valid and not flush
         phase_out = phase_sample if phase_valid else 0
@@ -196,6 +210,7 @@ class LivePath:
             phase_line = [(sample, 0) for sample, _ in phase_line]
 
         # commit
+        self.clipped, self.env_clamp = clipped, env_clamp
         self.env_out, self.env_valid = env_out, int(env_valid)
         self.phase_out, self.phase_valid = phase_out, int(phase_valid)
         self.horner3 = r3_next
