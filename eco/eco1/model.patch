diff --git a/model/gen_cases.py b/model/gen_cases.py
index ce9f9da..8449c7f 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -300,17 +300,25 @@ def build():
     cubes[3][0, :, 0] = stimulus.leakage(amplitudes, 0, 5)
     cubes[3][2, :, 0] = 0
     assert model.search(cubes[3])[0] == 0 and model.search(cubes[3])[2] == 0
+
+    # every row at both limits, in I and Q, at each range bin's shift and offsets
+    for shift, cube in enumerate(cubes):
+        offsets = model.frame_offsets(cube, model.Config(0x01 | shift << 4, 0, 0x8008))
+        stimulus.place_limit_vectors(cube, shift, offsets)
     case = Case(cubes)
     for shift in range(8):
         case.config(shift, model.Config(0x01 | shift << 4, 0, 0x8008))
     frames = case.segment(0, 0, 8, [list(range(8))])
     for (index, shift), frame in frames.items():
-        x = np.concatenate([model.hadamard(model.rotate(cubes[index][t], frame.offsets[t])).ravel()
-                            for t in range(4)])
+        x = np.concatenate([model.hadamard(model.rotate(cubes[index][t], frame.offsets[t]))
+                            for t in range(4)]).reshape(-1, 2, 16)[..., list(model.CODE_ROWS)]
         s = min(shift, 4)
         rounded = model.round_shift(x, s)
         assert s == 0 or np.any(x - ((x >> s) << s) == 1 << (s - 1)), f"no tie at shift {shift}"
         assert np.any(rounded > 32767) and (s == 4 or np.any(rounded < -32768)), f"no limit at shift {shift}"
+        for limit, met in (("-32768", rounded == -32768), ("-32767", rounded == -32767), ("32767", rounded >= 32767),
+                           ("below -32768", (rounded < -32768) | (s == 4))):
+            assert np.all(np.any(met, axis=0)), f"shift {shift}: a TX misses {limit} in I or Q"
     cases["scale"] = case
 
     # one range bin per frame, each with a close search decision
diff --git a/model/mimo_dec_model.py b/model/mimo_dec_model.py
index 3f63512..9684cf2 100644
--- a/model/mimo_dec_model.py
+++ b/model/mimo_dec_model.py
@@ -14,7 +14,7 @@ SAMPLE_MIN = -32768
 SAMPLE_MAX = 32767
 
 # scale stage's lower limit: -32768 in the base build, -32767 from ECO 1 on
-SYMMETRIC_SATURATION = False
+SYMMETRIC_SATURATION = True
 SCALE_MIN = -SAMPLE_MAX if SYMMETRIC_SATURATION else SAMPLE_MIN
 
 # Sylvester matrix, W[k][p] = (-1)^popcount(k & p)
diff --git a/model/stimulus.py b/model/stimulus.py
index 6d02f1e..79b6149 100644
--- a/model/stimulus.py
+++ b/model/stimulus.py
@@ -287,3 +287,65 @@ def bit_9_leakage(rng, transceiver, winner, rival):
         if vectors is not None:
             return vectors
     raise RuntimeError(f"no vector for transceiver {transceiver}, winner {winner}, rival {rival}")
+
+
+# rows at the limits of the scale stage
+
+def row_phases(row, total):
+    """Phases Z whose Hadamard row sums to total, spread evenly within the sample range.
+
+    Z[p] = W[row][p] b[p] gives X[row] = sum of b, and every other row m gets
+    the sum of W[row ^ m][p] b[p], which stays within 16 of 0 for an even spread.
+    """
+    sign = WALSH[row]
+    low = np.where(sign > 0, SAMPLE_MIN, -SAMPLE_MAX)
+    high = np.where(sign > 0, SAMPLE_MAX, -SAMPLE_MIN)
+    spread = np.clip(np.full(PHASES, total // PHASES) + (np.arange(PHASES) < total % PHASES), low, high)
+    for p in range(PHASES):
+        spread[p] = np.clip(spread[p] + total - spread.sum(), low[p], high[p])
+    assert spread.sum() == total, f"row {row} cannot reach {total}"
+    return sign * spread
+
+
+def limit_rows(row, shift):
+    """Values of X for a row that meet the lower and upper limits after the shift and rounding.
+
+    In order: rounds to exactly -32768, a tie that rounds to -32768, below
+    -32768, exactly -32767, exactly 32767, above 32767. At shift 4 no row
+    reaches below -32768, only row 0 reaches -32768 exactly, and row 0 stays
+    at or under 32767.
+    """
+    s = min(shift, 4)
+    reach = 16 * SAMPLE_MIN if row == 0 else 8 * (SAMPLE_MIN - SAMPLE_MAX)
+    top = 16 * SAMPLE_MAX if row == 0 else -reach
+    tie = -(2 * SAMPLE_MAX + 1) << s >> 1
+    values = [max(SAMPLE_MIN << s, reach), tie, (SAMPLE_MIN - 1) << s, -SAMPLE_MAX << s, SAMPLE_MAX << s,
+              (SAMPLE_MAX + 1) << s]
+    return [min(max(v, reach), top) for v in values]
+
+
+def limit_vectors(shift, offset):
+    """Capture vectors (n, 2 IQ, 16) whose decode at the offset puts every row at every limit, in I and in Q."""
+    vectors = []
+    for row in range(PHASES):
+        values = limit_rows(row, shift)
+        for k, value in enumerate(values):
+            z = np.stack([row_phases(row, value), row_phases(row, values[(k + 1) % len(values)])])
+            vectors.append(z[:, (np.arange(PHASES) + offset) % PHASES])
+    return np.array(vectors, dtype=np.int64)
+
+
+def place_limit_vectors(cube, shift, offsets):
+    """Puts the limit vectors in Doppler bins that hold no crafted vector, each at its transceiver's offset.
+
+    Transceiver t takes every fourth vector, so each row meets each limit in I
+    and in Q over the four transceivers.
+    """
+    crafted = {vector.tobytes() for vector in crafted_vectors()}
+    for t in range(TRANSCEIVERS):
+        free = [(t, r, d) for d in range(DOPPLER_BINS - 1, 0, -1) for r in range(LOCAL_RX)
+                if cube[t, r, d].tobytes() not in crafted]
+        vectors = limit_vectors(shift, offsets[t])[t::TRANSCEIVERS]
+        assert len(free) >= len(vectors)
+        for vector, place in zip(vectors, free):
+            cube[place] = vector
diff --git a/model/test_model.py b/model/test_model.py
index abef637..d98b277 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -218,6 +218,22 @@ class Scale(unittest.TestCase):
             expected = eco1 if model.SYMMETRIC_SATURATION else base
             self.assertEqual(int(model.scale(x, shift)), expected, f"x {x} shift {shift}")
 
+    def test_limit_vectors_at_every_offset(self):
+        for shift in range(8):
+            s = min(shift, 4)
+            for offset in range(16):
+                x = model.hadamard(model.rotate(stimulus.limit_vectors(shift, offset), offset))
+                rounded = model.round_shift(x, s)
+                y = model.scale(x, shift)
+                for row in range(16):
+                    for iq in range(2):
+                        values = set(rounded[:, iq, row].tolist())
+                        where = f"shift {shift} offset {offset} row {row}"
+                        self.assertTrue({-32768, -32767, 32767} <= values, where)
+                        self.assertTrue(s == 4 or min(values) < -32768, where)
+                        self.assertTrue((row == 0 and s == 4) or max(values) > 32767, where)
+                        self.assertEqual(int(y[:, iq, row].min()), self.LOW, where)
+
     def test_crafted_vectors_reach_ties_and_limits(self):
         vectors = stimulus.crafted_vectors()
         for offset in range(16):
