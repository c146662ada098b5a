diff --git frozen/model/README.rst eco/model/README.rst
index 153d37e..29b51fe 100644
--- frozen/model/README.rst
+++ eco/model/README.rst
@@ -3,13 +3,15 @@ Reference model
 
 ``eboli_model.py`` computes the output of eboli-seam bit for bit from the
 specification (doc/spec.rst) and the interface description (doc/interface.rst).
-It covers the pixel function (census, matching cost, the four paths, selection,
-warp and feather, seam cost, dynamic programming and traceback) and the control
-that decides which settings and which stored seam each band uses: band and frame
-indices, framing errors, shadow registers with their clamps, commits, the
+It covers the pixel function (census, left-view gradient, matching cost, the
+gradient threshold and the four paths, selection, warp and feather, seam cost,
+dynamic programming and traceback) and the control that decides which settings
+and which stored seam each band uses: band and frame indices, framing errors,
+shadow registers with their clamps (``P1`` to ``GRAD_THRESHOLD``), commits, the
 stored-seam flags and both resets. It needs Python 3.11 and NumPy. The search
 range D is read from ``rtl/eboli_pkg.sv``, and the model stops if the register
-defaults in that package differ from the register table.
+defaults in that package (``P1_RESET`` to ``GSHIFT_RESET`` and
+``THRESHOLD_RESET``) differ from the register table.
 
 Usage
 -----
@@ -60,16 +62,21 @@ stops with ``left path 0..274``.
 ``check_range.py`` runs the left path and the three upper paths over random
 cost volumes (uniform costs, costs whose row minimum jumps between 0 and 24,
 columns with a single low cost, and census costs of random images) with three
-random values of P1 for each pattern. It checks the left path against
-[-24, 255] and against the tighter bound [min(0, P2-24), 24+P2], s(x) against
-[-24, 255], and the path sum against [-24, 1020] and the 11-bit signed range.
-It exits with 1 when a bound is broken. The run ``python3 model/check_range.py``
-(seed 7, 384 rows of 256 for each P2, D = 64) printed:
+random values of P1 for each pattern. Each P2 is run with P2(x, y) constant
+(``full``) and, for P2 above 0, mixed with its half as the gradient threshold
+makes it, once pixel by pixel at random (``pixels``) and once in runs of 1 to
+12 columns (``stretches``). It checks the left path against [-24, 255] and
+against the tighter bound [min(0, Pl - 24), 24 + P2], where Pl is the least
+P2(x, y) of the run, s(x) against [-24, 255], and the path sum against
+[-24, 1020] and the 11-bit signed range. It exits with 1 when a bound is
+broken. The run ``python3 model/check_range.py`` (seed 7, D = 56, 384 rows of
+256 for each line) printed:
 
 .. list-table::
    :header-rows: 1
 
    * - P2
+     - Mix
      - L min
      - L max
      - s min
@@ -77,6 +84,7 @@ It exits with 1 when a bound is broken. The run ``python3 model/check_range.py``
      - S min
      - S max
    * - 0
+     - full
      - -24
      - 24
      - -24
@@ -84,20 +92,71 @@ It exits with 1 when a bound is broken. The run ``python3 model/check_range.py``
      - -24
      - 96
    * - 8
+     - full
      - -16
      - 32
      - -16
      - 24
      - -15
      - 128
+   * - 8
+     - pixels
+     - -20
+     - 32
+     - -20
+     - 24
+     - -19
+     - 128
+   * - 8
+     - stretches
+     - -20
+     - 32
+     - -20
+     - 24
+     - -19
+     - 128
    * - 23
+     - full
      - -1
      - 47
      - -1
      - 24
      - 0
      - 188
+   * - 23
+     - pixels
+     - -13
+     - 47
+     - -13
+     - 24
+     - -13
+     - 188
+   * - 23
+     - stretches
+     - -13
+     - 47
+     - -13
+     - 24
+     - -12
+     - 188
    * - 96
+     - full
+     - 0
+     - 120
+     - 0
+     - 24
+     - 0
+     - 480
+   * - 96
+     - pixels
+     - 0
+     - 120
+     - 0
+     - 24
+     - 0
+     - 464
+   * - 96
+     - stretches
      - 0
      - 120
      - 0
@@ -105,25 +164,44 @@ It exits with 1 when a bound is broken. The run ``python3 model/check_range.py``
      - 0
      - 480
    * - 231
+     - full
      - 0
      - 255
      - 0
      - 24
      - 0
      - 1020
+   * - 231
+     - pixels
+     - 0
+     - 255
+     - 0
+     - 24
+     - 0
+     - 820
+   * - 231
+     - stretches
+     - 0
+     - 255
+     - 0
+     - 24
+     - 0
+     - 905
 
-Both bounds of the left path are reached at every P2, and s(x) never exceeds
-24. The option ``--unshifted`` subtracts m(x-2) itself, as the recurrence did
-before the specification moved the minimum onto the scale of L(x-1). That run
-printed the following and exited with 1:
+Both bounds of the left path are reached on every line, and s(x) never exceeds
+24. At P2 = 8 and 23 the mixed runs go below the bound of a constant P2
+(-16 and -1), so the halved value sets the lower bound. At P2 = 231 the halved
+value is 115, and the range stays [0, 255]. The option ``--unshifted``
+subtracts m(x-2) itself, as the recurrence did before the specification moved
+the minimum onto the scale of L(x-1). That run broke 48 bounds, on every line
+but P2 = 0, and exited with 1. Its last lines were:
 
 .. code-block:: text
 
-     8   384    -32     32    -32     32    -29    128  [-16, 32]  FAIL: L outside [-24, 255], L outside [-16, 32], s outside [-24, 255], S outside [-24, 1020]
-    23   384    -46     47    -46     47    -44    188  [-1, 47]  FAIL: L outside [-24, 255], L outside [-1, 47], s outside [-24, 255], S outside [-24, 1020]
-    96   384   -117    120   -117    120   -117    480  [0, 120]  FAIL: L outside [-24, 255], L outside [0, 120], s outside [-24, 255], S outside [-24, 1020]
-   231   384   -252    255   -252    252   -250   1020  [0, 255]  FAIL: L outside [-24, 255], L outside [0, 255], s outside [-24, 255], S outside [-24, 1020]
-   range check failed: 16 bounds broken
+    231      full   384   -252    255   -252    252   -250   1020  [0, 255]  FAIL: L outside [-24, 255], L outside [0, 255], s outside [-24, 255], S outside [-24, 1020]
+    231    pixels   384   -230    255   -230    252   -213    845  [0, 255]  FAIL: L outside [-24, 255], L outside [0, 255], s outside [-24, 255], S outside [-24, 1020]
+    231 stretches   384   -211    255   -211    230   -193    901  [0, 255]  FAIL: L outside [-24, 255], L outside [0, 255], s outside [-24, 255], S outside [-24, 1020]
+   range check failed: 48 bounds broken
 
 Readings of the specification
 -----------------------------
diff --git frozen/model/check_range.py eco/model/check_range.py
index 8336b6b..50e659d 100644
--- frozen/model/check_range.py
+++ eco/model/check_range.py
@@ -7,6 +7,7 @@ import numpy as np
 import eboli_model as model
 
 P2_VALUES = (0, 8, 23, 96, 231)
+MIXES = ("full", "pixels", "stretches")
 
 
 def costs(rng, kind, rows, d):
@@ -32,6 +33,26 @@ def costs(rng, kind, rows, d):
     raise ValueError(kind)
 
 
+# P2(x, y) of the gradient threshold: the register value, or a mix of it and its half
+def p2_map(rng, mix, rows, p2):
+    width = model.WIDTH
+    if mix == "full":
+        return np.full((rows, width), p2)
+    if mix == "pixels":
+        halved = rng.rand(rows, width) < 0.5
+    elif mix == "stretches":
+        # runs of 1 to 12 columns, alternately full and halved
+        runs = rng.randint(1, 13, size=(rows, width))
+        ends = np.cumsum(runs, axis=1)
+        halved = np.zeros((rows, width), dtype=bool)
+        for y in range(rows):
+            run = np.searchsorted(ends[y], np.arange(width), side="right")
+            halved[y] = (run + rng.randint(2)) % 2 == 1
+    else:
+        raise ValueError(mix)
+    return np.where(halved, p2 >> 1, p2)
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--rows", type=int, default=32, help="rows of 256 per cost pattern and P1")
@@ -47,19 +68,21 @@ def main():
     failures = 0
     print(f"D = {d}, {args.rows} rows of {model.WIDTH} per pattern and P1, "
           f"{'unshifted' if args.unshifted else 'shifted'} left path")
-    print(f"{'P2':>4} {'rows':>5} {'L min':>6} {'L max':>6} {'s min':>6} {'s max':>6} {'S min':>6} {'S max':>6}  bound of L")
-    for p2 in P2_VALUES:
-        low_bound = min(0, p2 - 24)
+    print(f"{'P2':>4} {'mix':>9} {'rows':>5} {'L min':>6} {'L max':>6} {'s min':>6} {'s max':>6} {'S min':>6} "
+          f"{'S max':>6}  bound of L")
+    for p2, mix in [(p2, mix) for p2 in P2_VALUES for mix in MIXES if p2 > 0 or mix == "full"]:
+        low_bound = min(0, (p2 if mix == "full" else p2 >> 1) - 24)
         high_bound = 24 + p2
         seen = {"L": [1 << 30, -(1 << 30)], "s": [1 << 30, -(1 << 30)], "S": [1 << 30, -(1 << 30)]}
         rows = 0
         for kind in ("uniform", "steps", "spikes", "census"):
             for p1 in rng.randint(0, 256, size=3):
                 cost = costs(rng, kind, args.rows, d).astype(np.int16)
-                left, shift = model.left_path(cost, int(p1), p2, args.unshifted)
+                pixel_p2 = p2_map(rng, mix, args.rows, p2)
+                left, shift = model.left_path(cost, int(p1), pixel_p2, args.unshifted)
                 total = left.copy()
                 for direction in (-1, 0, 1):
-                    total += model.upper_path(cost, int(p1), p2, direction)
+                    total += model.upper_path(cost, int(p1), pixel_p2, direction)
                 for key, values in (("L", left), ("s", shift[:, 2:]), ("S", total)):
                     seen[key][0] = min(seen[key][0], int(values.min()))
                     seen[key][1] = max(seen[key][1], int(values.max()))
@@ -77,7 +100,7 @@ def main():
         if seen["S"][0] < -1024 or seen["S"][1] > 1023:
             broken.append("S outside 11 bits signed")
         failures += len(broken)
-        print(f"{p2:>4} {rows:>5} {seen['L'][0]:>6} {seen['L'][1]:>6} {seen['s'][0]:>6} {seen['s'][1]:>6} "
+        print(f"{p2:>4} {mix:>9} {rows:>5} {seen['L'][0]:>6} {seen['L'][1]:>6} {seen['s'][0]:>6} {seen['s'][1]:>6} "
               f"{seen['S'][0]:>6} {seen['S'][1]:>6}  [{low_bound}, {high_bound}]"
               + ("  FAIL: " + ", ".join(broken) if broken else ""))
 
diff --git frozen/model/eboli_model.py eco/model/eboli_model.py
index 622de36..9002d46 100644
--- frozen/model/eboli_model.py
+++ eco/model/eboli_model.py
@@ -34,6 +34,7 @@ class Config:
     feather: int = 3
     ramp: int = 6
     gshift: int = 2
+    grad_threshold: int = 255
 
 
 DEFAULTS = Config()
@@ -47,6 +48,7 @@ REGISTERS = {
     0x020: ("feather", 3, lambda v: v),
     0x024: ("ramp", 3, lambda v: v),
     0x028: ("gshift", 2, lambda v: v),
+    0x02C: ("grad_threshold", 8, lambda v: v),
 }
 
 
@@ -70,9 +72,10 @@ def package_search_range(path=PACKAGE):
 
     # the package defaults must agree with the register table
     names = {"P1_RESET": "p1", "P2_RESET": "p2", "UNIQ_RESET": "uniq", "HEIGHT_RESET": "height",
-             "FEATHER_RESET": "feather", "RAMP_RESET": "ramp", "GSHIFT_RESET": "gshift"}
+             "FEATHER_RESET": "feather", "RAMP_RESET": "ramp", "GSHIFT_RESET": "gshift",
+             "THRESHOLD_RESET": "grad_threshold"}
     for name, field in names.items():
-        found = re.search(rf"{name}\s*=\s*\d+'d(\d+)\s*;", text)
+        found = re.search(rf"\b{name}\s*=\s*\d+'d(\d+)\s*;", text)
         if not found or int(found.group(1)) != getattr(DEFAULTS, field):
             raise SystemExit(f"{name} in {path} differs from the register default")
     return d
@@ -114,6 +117,11 @@ def gradient(luma):
     return np.abs(right - left)
 
 
+# P2 halves where the gradient is strictly above the threshold
+def pixel_p2(grad, cfg):
+    return np.where(grad > cfg.grad_threshold, cfg.p2 >> 1, cfg.p2)
+
+
 def matching_cost(census_left, census_right, d):
     rows, width = census_left.shape
     cost = np.empty((rows, width, d), dtype=np.int16)
@@ -133,8 +141,10 @@ def step(previous, p1, p2_term):
     return np.minimum(best, p2_term[..., None])
 
 
+# p2 is the register value or a map of P2(x, y) for every pixel
 def upper_path(cost, p1, p2, direction):
     rows, width, d = cost.shape
+    p2 = np.broadcast_to(p2, (rows, width))
     path = np.empty((rows, width, d), dtype=np.int32)
     path[0] = cost[0]
     for y in range(1, rows):
@@ -149,7 +159,7 @@ def upper_path(cost, p1, p2, direction):
             source[:-1] = above[1:]
             source[-1] = 0
         low = source.min(axis=1)
-        path[y] = cost[y] + step(source, p1, low + p2) - low[:, None]
+        path[y] = cost[y] + step(source, p1, low + p2[y]) - low[:, None]
         if direction < 0:
             path[y, 0] = cost[y, 0]
         elif direction > 0:
@@ -161,6 +171,7 @@ def upper_path(cost, p1, p2, direction):
 # that the range check can be seen to fail
 def left_path(cost, p1, p2, unshifted=False):
     rows, width, d = cost.shape
+    p2 = np.broadcast_to(p2, (rows, width))
     path = np.empty((rows, width, d), dtype=np.int32)
     shift = np.zeros((rows, width), dtype=np.int32)
     minimum = np.empty((rows, width), dtype=np.int32)
@@ -173,7 +184,7 @@ def left_path(cost, p1, p2, unshifted=False):
             else:
                 shift[:, x] = minimum[:, x - 2] - shift[:, x - 1]
         s = shift[:, x]
-        path[:, x] = cost[:, x] + step(path[:, x - 1], p1, s + p2) - s[:, None]
+        path[:, x] = cost[:, x] + step(path[:, x - 1], p1, s + p2[:, x]) - s[:, None]
         minimum[:, x] = path[:, x].min(axis=1)
     return path, shift
 
@@ -281,7 +292,8 @@ def seam_search(cells):
 
 # one band
 
-def run_band(beats, cfg, seam_column, d, keep=False):
+# p2_maps replaces P2(x, y) of the left, upper-left, up and upper-right paths, for the case checks
+def run_band(beats, cfg, seam_column, d, keep=False, p2_maps=None):
     rows = beats.shape[0]
     left = (beats & 0xFFFFF).astype(np.int64)
     right = ((beats >> 20) & 0xFFFFF).astype(np.int64)
@@ -289,15 +301,21 @@ def run_band(beats, cfg, seam_column, d, keep=False):
     census_left = census(left & 0xFF)
     census_right = census(right & 0xFF)
     cost = matching_cost(census_left, census_right, d)
+    grad = gradient(left & 0xFF)
+    p2 = pixel_p2(grad, cfg)
+    if p2_maps is None:
+        p2_maps = [p2] * 4
 
-    lpath, shift = left_path(cost, cfg.p1, cfg.p2)
+    lpath, shift = left_path(cost, cfg.p1, p2_maps[0])
     check(lpath.min() >= -24 and lpath.max() <= 255, f"left path {lpath.min()}..{lpath.max()}")
     check(shift.min() >= -24 and shift.max() <= 255, f"s(x) {shift.min()}..{shift.max()}")
     total = lpath.astype(np.int32)
-    stats = {"left_min": int(lpath.min()), "left_max": int(lpath.max())}
+    stats = {"left_min": int(lpath.min()), "left_max": int(lpath.max()),
+             "halved": int(np.count_nonzero(grad > cfg.grad_threshold)),
+             "at_threshold": int(np.count_nonzero(grad == cfg.grad_threshold))}
     del lpath
-    for direction in (-1, 0, 1):
-        path = upper_path(cost, cfg.p1, cfg.p2, direction)
+    for direction, plane in zip((-1, 0, 1), p2_maps[1:]):
+        path = upper_path(cost, cfg.p1, plane, direction)
         check(path.min() >= 0 and path.max() <= 255, "upper path out of 8 bits")
         total += path
         del path
@@ -317,7 +335,7 @@ def run_band(beats, cfg, seam_column, d, keep=False):
     debug = None
     if keep:
         debug = {"census_left": census_left, "census_right": census_right,
-                 "grad": gradient(left & 0xFF), "sums": total, "disp": disp, "vdiff": vdiff,
+                 "grad": grad, "sums": total, "disp": disp, "vdiff": vdiff,
                  "e": e, "cells": cells, "energy": energy, "back": back}
     return words, seam, stats, debug
 
diff --git frozen/model/make_cases.py eco/model/make_cases.py
index 7e55759..1aece79 100644
--- frozen/model/make_cases.py
+++ eco/model/make_cases.py
@@ -13,7 +13,7 @@ import eboli_model as model
 ROOT = pathlib.Path(__file__).resolve().parent.parent
 WIDTH = model.WIDTH
 ADDRESS = {"P1": 0x010, "P2": 0x014, "UNIQUENESS": 0x018, "HEIGHT": 0x01C, "FEATHER": 0x020,
-           "RAMP": 0x024, "GSHIFT": 0x028}
+           "RAMP": 0x024, "GSHIFT": 0x028, "GRAD_THRESHOLD": 0x02C}
 
 
 class Stimulus:
@@ -167,28 +167,34 @@ def case_commits():
     s = Stimulus("commits", "settings committed between back-to-back bands, two commits before one band start")
     s.write("HEIGHT", 0)
     s.write("P2", 40)
+    s.write("GRAD_THRESHOLD", 4)
     s.commit()
     s.beats(plain_band(201, 8), frame=True)
     s.write("GSHIFT", 0)
+    s.write("GRAD_THRESHOLD", 14)
     s.commit()
     s.beats(plain_band(202, 8), frame=False)
     pixels = plain_band(203, 8)
     s.beats(pixels, frame=False, stop=1024)
     s.write("FEATHER", 1)
     s.write("RAMP", 3)
+    s.write("GRAD_THRESHOLD", 0x31A)
     s.commit()
     s.beats(pixels, frame=False, start=1024)
 
     s.write("FEATHER", 6)
     s.write("UNIQUENESS", 20)
+    s.write("GRAD_THRESHOLD", 0)
     s.commit()
     s.beats(plain_band(204, 8), frame=True)
     s.write("P1", 20)
     s.write("P2", 255)
+    s.write("GRAD_THRESHOLD", 0x709)
     s.commit()
     s.beats(plain_band(205, 8), frame=False)
     s.write("GSHIFT", 3)
     s.write("RAMP", 0)
+    s.write("GRAD_THRESHOLD", 255)
     s.commit()
     s.beats(plain_band(206, 8), frame=False)
 
@@ -208,19 +214,24 @@ def case_commits():
     s.checks.append(lambda m: check_seams(m, [False, False, False, True, True, True, False, True]))
     s.checks.append(lambda m: check_late_commit(m, 6, pixels))
     s.checks.append(lambda m: check_configs(m, [
-        dict(height=1, p2=40, gshift=2),
-        dict(gshift=0, feather=3, ramp=6),
-        dict(gshift=0, feather=3, ramp=6),
-        dict(feather=6, ramp=3, uniq=20, p1=8),
-        dict(p1=20, p2=231),
-        dict(gshift=3, ramp=0),
-        dict(height=2, uniq=0, p2=231, p1=20, feather=6, ramp=0, gshift=3),
-        dict(height=2, p1=5, p2=60, uniq=12, feather=2, ramp=5, gshift=1),
+        dict(height=1, p2=40, gshift=2, grad_threshold=4),
+        dict(gshift=0, feather=3, ramp=6, grad_threshold=14),
+        dict(gshift=0, feather=3, ramp=6, grad_threshold=14),
+        dict(feather=6, ramp=3, uniq=20, p1=8, grad_threshold=0),
+        dict(p1=20, p2=231, grad_threshold=9),
+        dict(gshift=3, ramp=0, grad_threshold=255),
+        dict(height=2, uniq=0, p2=231, p1=20, feather=6, ramp=0, gshift=3, grad_threshold=255),
+        dict(height=2, p1=5, p2=60, uniq=12, feather=2, ramp=5, gshift=1, grad_threshold=8),
     ]))
+    s.checks.append(lambda m: check_threshold(m, 0, paths=True))
+    s.checks.append(lambda m: check_threshold(m, 1, paths=True))
+    s.checks.append(lambda m: check_threshold(m, 3))
+    s.checks.append(lambda m: check_threshold(m, 4, equal=True))
+    s.checks.append(lambda m: check_threshold(m, 7, paths=True, equal=True))
     return s
 
 
-LATE_SETTINGS = {"P1": 5, "P2": 60, "UNIQUENESS": 12, "FEATHER": 2, "RAMP": 5, "GSHIFT": 1}
+LATE_SETTINGS = {"P1": 5, "P2": 60, "UNIQUENESS": 12, "FEATHER": 2, "RAMP": 5, "GSHIFT": 1, "GRAD_THRESHOLD": 8}
 
 
 def case_left_negative():
@@ -229,10 +240,12 @@ def case_left_negative():
     s.write("P1", 2)
     s.write("P2", 4)
     s.write("UNIQUENESS", 1)
+    s.write("GRAD_THRESHOLD", 23)
     s.commit()
     s.beats(scene_band(41, 16, [(128, 8, 40, 7, 20)], noise=24), frame=True)
     s.drain()
     s.checks.append(check_left_negative)
+    s.checks.append(lambda m: check_threshold(m, 0, paths=True, equal=True))
     return s
 
 
@@ -252,10 +265,15 @@ def case_heights():
     s.commit()
     s.beats(pixels, frame=False, start=2000)
     s.beats(plain_band(306, 32), frame=True)
+    s.write("P2", 231)
+    s.write("GRAD_THRESHOLD", 0)
+    s.commit()
     s.beats(plain_band(307, 32), frame=False)
     s.drain()
     s.checks.append(lambda m: check_seams(m, [False, False, False, True, True, False, False]))
     s.checks.append(lambda m: check_configs(m, [dict(height=h) for h in (1, 2, 2, 2, 2, 4, 4)]))
+    s.checks.append(lambda m: check_configs(m, [dict(p2=96, grad_threshold=255)] * 6 + [dict(p2=231, grad_threshold=0)]))
+    s.checks.append(lambda m: check_threshold(m, 6))
     return s
 
 
@@ -267,6 +285,7 @@ def case_core_reset(odd):
     s.write("HEIGHT", 1)
     if not odd:
         s.write("P2", 50)
+        s.write("GRAD_THRESHOLD", 30)
     s.commit()
     s.beats(plain_band(401, 8), frame=True)
     s.write("P2", 30) if odd else s.write("FEATHER", 1)
@@ -296,7 +315,7 @@ def case_core_reset(odd):
     s.beats(plain_band(405, 8), frame=False)
     s.beats(plain_band(406, 8), frame=True)
     s.drain()
-    after = dict(height=1, p2=30, ramp=3, uniq=10) if odd else dict(height=1, p2=50, feather=1)
+    after = dict(height=1, p2=30, ramp=3, uniq=10) if odd else dict(height=1, p2=50, feather=1, grad_threshold=30)
     if odd:
         s.checks.append(lambda m: check_seams(m, [False, False, False, False, False, True]))
         s.checks.append(lambda m: check_indices(m, [0, 1, 2, 0, 1, 0]))
@@ -306,6 +325,8 @@ def case_core_reset(odd):
         s.checks.append(lambda m: check_indices(m, [0, 1, 2, 0, 0, 1, 0]))
         s.checks.append(lambda m: check_configs(m, [{}, {}, {}, model.DEFAULTS.__dict__, after, after, after]))
         s.checks.append(check_default_band)
+        s.checks.append(lambda m: check_threshold(m, 4))
+        s.checks.append(lambda m: check_setting_matters(m, 3, grad_threshold=30))
     s.checks.append(lambda m: check_status(m, err_frame=odd, err_band=False, frame_count=2))
     return s
 
@@ -315,6 +336,7 @@ def case_reg_reset():
     s.write("HEIGHT", 1)
     s.write("P2", 40)
     s.write("FEATHER", 2)
+    s.write("GRAD_THRESHOLD", 12)
     s.commit()
     s.beats(plain_band(501, 8), frame=True)
     pixels = plain_band(502, 8)
@@ -329,10 +351,12 @@ def case_reg_reset():
     s.beats(plain_band(504, 8), frame=False)
     s.beats(plain_band(505, 8), frame=True)
     s.drain()
-    kept = dict(height=1, p2=40, feather=2)
+    kept = dict(height=1, p2=40, feather=2, grad_threshold=12)
     fresh = dict(model.DEFAULTS.__dict__, height=1)
     s.checks.append(lambda m: check_configs(m, [kept, kept, kept, fresh, fresh]))
     s.checks.append(lambda m: check_seams(m, [False, False, False, False, True]))
+    s.checks.append(lambda m: check_threshold(m, 2))
+    s.checks.append(lambda m: check_setting_matters(m, 3, grad_threshold=12))
     return s
 
 
@@ -432,7 +456,8 @@ def check_left_negative(m):
 def check_late_commit(m, sequence, pixels):
     band = m.bands[sequence]
     words, _, _, _ = model.run_band(pixels, band.cfg, band.seam_column, m.d)
-    fields = {"P1": "p1", "P2": "p2", "UNIQUENESS": "uniq", "FEATHER": "feather", "RAMP": "ramp", "GSHIFT": "gshift"}
+    fields = {"P1": "p1", "P2": "p2", "UNIQUENESS": "uniq", "FEATHER": "feather", "RAMP": "ramp", "GSHIFT": "gshift",
+              "GRAD_THRESHOLD": "grad_threshold"}
     for register, value in LATE_SETTINGS.items():
         cfg = dataclasses.replace(band.cfg, **{fields[register]: value})
         mixed, seam, _, _ = model.run_band(pixels, cfg, band.seam_column, m.d)
@@ -442,6 +467,57 @@ def check_late_commit(m, sequence, pixels):
         require(differ > 0, f"a late {register} changes nothing in band {sequence}")
 
 
+PATHS = ("left", "upper-left", "up", "upper-right")
+
+
+# halving must change the output in every path, both where it applies and where it does not, and with
+# equal the pixels whose gradient equals the threshold must matter too
+def check_threshold(m, sequence, paths=False, equal=False):
+    band = m.bands[sequence]
+    cfg = band.cfg
+    pixels = np.array(band.beats, dtype=np.int64).reshape(-1, WIDTH)
+    words, _, _, _ = model.run_band(pixels, cfg, band.seam_column, m.d)
+    grad = model.gradient(pixels & 0xFF)
+    rule = model.pixel_p2(grad, cfg)
+    full = np.full_like(rule, cfg.p2)
+    half = np.full_like(rule, cfg.p2 >> 1)
+    effect = {}
+
+    def differ(maps):
+        other, _, _, _ = model.run_band(pixels, cfg, band.seam_column, m.d, p2_maps=maps)
+        return int(np.count_nonzero(other != words))
+
+    effect["none"] = differ([full] * 4)
+    require(effect["none"] > 0, f"the threshold of band {sequence} changes nothing")
+    if paths:
+        for k, name in enumerate(PATHS):
+            for plane, what, key in ((full, "without halving", "none"), (half, "halved everywhere", "all")):
+                maps = [rule] * 4
+                maps[k] = plane
+                effect[f"{name}_{key}"] = differ(maps)
+                require(effect[f"{name}_{key}"] > 0, f"band {sequence}: P2 {what} in the {name} path changes nothing")
+    if equal:
+        effect["equal"] = differ([np.where(grad >= cfg.grad_threshold, half, full)] * 4)
+        require(effect["equal"] > 0, f"band {sequence}: halving at a gradient equal to the threshold changes nothing")
+    band.stats["threshold_effect"] = effect
+
+
+# a band on the reset settings would show a setting that a reset failed to restore
+def check_setting_matters(m, sequence, **fields):
+    band = m.bands[sequence]
+
+    # a defined output of an interrupted band needs no row below the last one received
+    rows = min(band.cfg.height * 8, -(-(len(band.beats) // WIDTH + 3) // 8) * 8)
+    pixels = np.zeros(rows * WIDTH, dtype=np.int64)
+    pixels[:len(band.beats)] = band.beats
+    pixels = pixels.reshape(rows, WIDTH)
+    column = band.seam_column[:rows]
+    words, _, _, _ = model.run_band(pixels, band.cfg, column, m.d)
+    other, _, _, _ = model.run_band(pixels, dataclasses.replace(band.cfg, **fields), column, m.d)
+    differ = int(np.count_nonzero(words.ravel()[:band.outputs] != other.ravel()[:band.outputs]))
+    require(differ > 0, f"band {sequence} would be the same with {fields}")
+
+
 def check_default_band(m):
     band = next(b for b in m.bands if b.interrupted and b.cfg == model.DEFAULTS)
     require(band.outputs > 0, "the band on the defaults after a core reset has no defined output")
@@ -509,8 +585,14 @@ def meta_lines(s, m):
         c = b.cfg
         lines.append((f"band{b.sequence}",
                       f"index={b.index} frame={int(b.frame)} height={c.height} p1={c.p1} p2={c.p2} uniq={c.uniq} "
-                      f"feather={c.feather} ramp={c.ramp} gshift={c.gshift} seam={'stored' if b.seam_used else 'centre'} "
-                      f"outputs={b.outputs}{' interrupted' if b.interrupted else ''}"))
+                      f"feather={c.feather} ramp={c.ramp} gshift={c.gshift} threshold={c.grad_threshold} "
+                      f"seam={'stored' if b.seam_used else 'centre'} outputs={b.outputs}"
+                      f"{' interrupted' if b.interrupted else ''}"))
+    for b in m.bands:
+        effect = b.stats.get("threshold_effect")
+        if effect:
+            text = f"halved={b.stats['halved']} " + " ".join(f"{k}={v}" for k, v in effect.items())
+            lines.append((f"band{b.sequence}_threshold", text))
     low = min(b.stats["left_min"] for b in m.bands)
     lines.append(("left_path_min", low))
     return [f"{k} = {v}\n" for k, v in lines]
diff --git frozen/rtl/agg_array.sv eco/rtl/agg_array.sv
index e0732fc..3c4aa14 100644
--- frozen/rtl/agg_array.sv
+++ eco/rtl/agg_array.sv
@@ -7,16 +7,13 @@ module agg_array
   input  logic            slot_a,
   input  logic            slot_b,
   /* verilator lint_off UNUSEDSIGNAL */
-  // only P1 and P2 are used here
+  // only P1, P2 and the gradient threshold are used here
   input  cfg_t            cfg,
   /* verilator lint_on UNUSEDSIGNAL */
   input  tag_t            cen_tag,
   input  logic [23:0]     cen_left,
   input  logic [23:0]     cen_right,
-  /* verilator lint_off UNUSEDSIGNAL */
-  // the gradient is carried for a later P2 threshold
   input  logic [7:0]      cen_grad,
-  /* verilator lint_on UNUSEDSIGNAL */
   output tag_t            sum_tag,
   output logic [D*11-1:0] sum_cost
 );
@@ -53,18 +50,66 @@ module agg_array
 
   // settings of the band
   logic [7:0] p1;
-  logic [7:0] p2;
-  logic [8:0] p1_p2;
+  logic [7:0] p2_band;
+  logic [7:0] threshold;
 
   always_ff @(posedge clk_b) begin
     if (rst_local) begin
       p1 <= P1_RESET;
-      p2 <= P2_RESET;
-      p1_p2 <= {1'b0, P1_RESET} + {1'b0, P2_RESET};
+      p2_band <= P2_RESET;
+      threshold <= THRESHOLD_RESET;
     end else if (cen_tag.valid && cen_tag.first) begin
       p1 <= cfg.p1;
-      p2 <= cfg.p2;
-      p1_p2 <= {1'b0, cfg.p1} + {1'b0, cfg.p2};
+      p2_band <= cfg.p2;
+      threshold <= cfg.grad_threshold;
+    end
+  end
+
+  // gradient flags in step with the tags; the first pixel of a band meets the new threshold
+  logic [7:0] threshold_now;
+  logic       steep_delay1;
+  logic       steep_delay2;
+  logic       steep_path;
+
+  assign threshold_now = (cen_tag.valid && cen_tag.first) ? cfg.grad_threshold : threshold;
+
+  always_ff @(posedge clk_b) begin
+    if (rst_local) begin
+      steep_delay1 <= 1'b0;
+      steep_delay2 <= 1'b0;
+      steep_path <= 1'b0;
+    end else begin
+      steep_delay1 <= cen_grad > threshold_now;
+      steep_delay2 <= steep_delay1;
+      steep_path <= steep_delay2;
+    end
+  end
+
+  // P2 of each pixel, halved on a steep gradient
+  logic [7:0] p2_next;
+  logic [7:0] p2_now;
+
+  assign p2_next = steep_delay2 ? {1'b0, p2_band[7:1]} : p2_band;
+  assign p2_now = steep_path ? {1'b0, p2_band[7:1]} : p2_band;
+
+  // The tiles read P2 from cycle B of the pixel's slot to cycle A of the next one, so it loads in
+  // cycle A. Their sum with P1 is read in cycle B only and loads a slot ahead.
+  logic [7:0] p2;
+  logic [8:0] p1_p2;
+
+  always_ff @(posedge clk_a) begin
+    if (rst_local) begin
+      p2 <= P2_RESET;
+    end else begin
+      p2 <= p2_now;
+    end
+  end
+
+  always_ff @(posedge clk_b) begin
+    if (rst_local) begin
+      p1_p2 <= {1'b0, P1_RESET} + {1'b0, P2_RESET};
+    end else begin
+      p1_p2 <= {1'b0, p1} + {1'b0, p2_next};
     end
   end
 
@@ -281,7 +326,7 @@ module agg_array
   always_ff @(posedge clk_a) begin
     if (tag_path.x < 8'd2) begin
       left_s <= '0;
-      left_s_p2 <= signed'({2'b0, p2});
+      left_s_p2 <= signed'({2'b0, p2_now});
       left_p1_s <= signed'({2'b0, p1});
     end else begin
       left_s <= left_s_next;
@@ -292,7 +337,7 @@ module agg_array
 
   // offsets for the next pixel's root
   always_ff @(posedge clk_b) begin
-    p2_minus_s <= signed'({2'b0, p2}) - left_s;
+    p2_minus_s <= signed'({2'b0, p2_next}) - left_s;
     p1_plus_s <= signed'({2'b0, p1}) + left_s;
   end
 
@@ -318,14 +363,14 @@ module agg_array
       least_p2 = '0;
       for (int g = 0; g < GROUPS; g++) begin
         least = least | (path_group_q[p][g] & {8{pick[g]}});
-        least_p2 = least_p2 | (({1'b0, path_group_q[p][g]} + {1'b0, p2}) & {9{pick[g]}});
+        least_p2 = least_p2 | (({1'b0, path_group_q[p][g]} + {1'b0, p2_now}) & {9{pick[g]}});
       end
     end
 
     always_ff @(posedge clk_a) begin
       if (path_restart[p]) begin
         least_q <= '0;
-        least_p2_q <= {1'b0, p2};
+        least_p2_q <= {1'b0, p2_now};
       end else begin
         least_q <= least;
         least_p2_q <= least_p2;
diff --git frozen/rtl/eboli_pkg.sv eco/rtl/eboli_pkg.sv
index 1330890..0963820 100644
--- frozen/rtl/eboli_pkg.sv
+++ eco/rtl/eboli_pkg.sv
@@ -20,8 +20,10 @@ package eboli_pkg;
   localparam logic [2:0] FEATHER_RESET = 3'd3;
   localparam logic [2:0] RAMP_RESET = 3'd6;
   localparam logic [1:0] GSHIFT_RESET = 2'd2;
+  localparam logic [7:0] THRESHOLD_RESET = 8'd255;
 
   typedef struct packed {
+    logic [7:0] grad_threshold;
     logic [7:0] p1;
     logic [7:0] p2;
     logic [5:0] uniq;
@@ -32,6 +34,7 @@ package eboli_pkg;
   } cfg_t;
 
   localparam cfg_t CFG_RESET = '{
+    grad_threshold: THRESHOLD_RESET,
     p1: P1_RESET,
     p2: P2_RESET,
     uniq: UNIQ_RESET,
diff --git frozen/rtl/reg_port.sv eco/rtl/reg_port.sv
index 9da9172..7f336a8 100644
--- frozen/rtl/reg_port.sv
+++ eco/rtl/reg_port.sv
@@ -31,6 +31,7 @@ module reg_port
   localparam logic [9:0] ADDR_FEATHER = 10'h008;
   localparam logic [9:0] ADDR_RAMP = 10'h009;
   localparam logic [9:0] ADDR_GSHIFT = 10'h00A;
+  localparam logic [9:0] ADDR_GRAD_THRESHOLD = 10'h00B;
 
   localparam logic [31:0] ID_VALUE = {16'hEB05, 8'd1, 8'(D)};
 
@@ -96,6 +97,7 @@ module reg_port
         ADDR_FEATHER: shadow.feather <= reg_wdata[2:0];
         ADDR_RAMP: shadow.ramp <= reg_wdata[2:0];
         ADDR_GSHIFT: shadow.gshift <= reg_wdata[1:0];
+        ADDR_GRAD_THRESHOLD: shadow.grad_threshold <= reg_wdata[7:0];
         default: ;
       endcase
     end
@@ -159,6 +161,7 @@ module reg_port
       ADDR_FEATHER: read_low = {6'd0, shadow.feather};
       ADDR_RAMP: read_low = {6'd0, shadow.ramp};
       ADDR_GSHIFT: read_low = {7'd0, shadow.gshift};
+      ADDR_GRAD_THRESHOLD: read_low = {1'b0, shadow.grad_threshold};
       default: ;
     endcase
   end
diff --git frozen/tb/README.rst eco/tb/README.rst
index e4d4513..cf57ebf 100644
--- frozen/tb/README.rst
+++ eco/tb/README.rst
@@ -135,23 +135,29 @@ Runs
      - a frame of twelve bands leaves without further input, then a frame on
        stored seams
    * - ``+test=core_reset_even``
-     - a core reset in mid-band after two commits, then a band on the default
-       settings whose first beat is offered in the first cycle after the reset
-       and held, cut short by a second core reset
+     - a core reset in mid-band after two commits (threshold 30), then a band
+       on the default settings (threshold 255) whose first beat is offered in
+       the first cycle after the reset and held, cut short by a second core
+       reset
    * - ``+test=core_reset_odd +stalls +seed=3``
      - a core reset in mid-band after three commits, under stalls
    * - ``+test=reg_reset``
-     - a register-domain reset in mid-band; then twice a commit with a core
-       reset 1 and 2 ``clk`` cycles after the ``COMMIT`` write is
-       acknowledged, after which ``STATUS.busy`` must fall and a band of the
-       case, sent again, must give its expected beats on the new settings
+     - a register-domain reset in mid-band, which returns ``GRAD_THRESHOLD``
+       to 255; then twice a commit with a core reset 1 and 2 ``clk`` cycles
+       after the ``COMMIT`` write is acknowledged, after which
+       ``STATUS.busy`` must fall and a band of the case, sent again, must give
+       its expected beats on the settings of its ``bandN`` line in
+       ``meta.txt``
    * - ``+test=commits``
      - commits between bands, in mid-band, two before one band start, and one
-       three beats after a band start that must apply from the next band
+       three beats after a band start that must apply from the next band;
+       gradient thresholds 4, 14, 0, 9 (written as 0x709), 255 and 8 on
+       back-to-back bands
    * - ``+test=left_negative``
-     - small P1 and P2, left path below zero
+     - small P1 and P2, left path below zero, threshold 23
    * - ``+test=heights``
-     - heights 1, 2 and 4, a height commit in mid-band
+     - heights 1, 2 and 4, a height commit in mid-band, a last band with
+       P2 = 231 and threshold 0
    * - ``+test=errors +stalls +seed=5``
      - framing errors and a commit with clear, then the register checks below
 
@@ -159,10 +165,14 @@ The register checks of the errors run read ``ID`` (also after a write to it),
 check that a commit without clear keeps the error bits and one with clear
 removes only them, write every shadow register and read it back, write the
 clamp values of ``P2`` (231, 232, 255, 0) and ``HEIGHT`` (0, 1, 480, 481, 511),
-address ``P1`` and ``GSHIFT`` with byte-address bits [1:0] set, check that
-``GRAD_THRESHOLD`` and ten unmapped addresses (aliases of the shadow
-registers among them) read 0 after a write, and raise a read during a
-register-domain reset that must complete after it with the reset value.
+address ``P1`` and ``GSHIFT`` with byte-address bits [1:0] set, read
+``GRAD_THRESHOLD`` at its reset value 255 and after writes with bits above
+[7:0] set (0xFFFF_FFFF, 0x100, 0x8000_0000, 0x1234_56C3 and 0xFE, at
+byte addresses 0x02C to 0x02F), check that eleven unmapped addresses (aliases
+of the shadow registers among them, 0x42C for ``GRAD_THRESHOLD``) read 0
+after a write, and raise a read during a register-domain reset that must
+complete after it with the reset value. Every shadow register, the threshold
+included, must then read its reset value.
 Writes while a commit is open are checked with ``clk`` stopped low: the
 commit cannot be taken, so ``STATUS.busy`` stays high while a ``COMMIT`` with
 clear and a ``P1`` write are made; after ``clk`` restarts, ``P1`` must be
@@ -207,8 +217,12 @@ mid-band, where the input has stopped.
 Mutant survivors
 ----------------
 
-The last mutants run drew five survivors, within the bars (28 of 30 and 17 of
-20 caught). Each was examined against the ports.
+The last mutants run, on the RTL with the gradient threshold, drew five
+survivors, within the bars (28 of 30 and 17 of 20 caught). They are the five
+of the run before the threshold, and each was examined against the ports. One
+mutant of that draw lies in the threshold logic (a bit of the sum of the
+range minimum and the pixel's P2 in ``agg_array``), and ``left_negative``
+caught it.
 
 .. list-table::
    :header-rows: 1
diff --git frozen/tb/eboli_seam_tb.sv eco/tb/eboli_seam_tb.sv
index 32316d1..5c8a186 100644
--- frozen/tb/eboli_seam_tb.sv
+++ eco/tb/eboli_seam_tb.sv
@@ -154,7 +154,8 @@ module eboli_seam_tb;
   endfunction
 
   // shadow registers as the host expects them
-  logic [31:0] shadow [7];
+  localparam int SHADOWS = 8;
+  logic [31:0] shadow [SHADOWS];
 
   function automatic int shadow_slot(logic [11:0] address);
     case (address[11:2])
@@ -165,6 +166,7 @@ module eboli_seam_tb;
       ADDR_FEATHER[11:2]: return 4;
       ADDR_RAMP[11:2]: return 5;
       ADDR_GSHIFT[11:2]: return 6;
+      ADDR_GRAD_THRESHOLD[11:2]: return 7;
       default: return -1;
     endcase
   endfunction
@@ -177,7 +179,8 @@ module eboli_seam_tb;
       3: return 32'd480;
       4: return 32'd3;
       5: return 32'd6;
-      default: return 32'd2;
+      6: return 32'd2;
+      default: return 32'd255;
     endcase
   endfunction
 
@@ -194,12 +197,13 @@ module eboli_seam_tb;
       end
       4: return {29'd0, data[2:0]};
       5: return {29'd0, data[2:0]};
-      default: return {30'd0, data[1:0]};
+      6: return {30'd0, data[1:0]};
+      default: return {24'd0, data[7:0]};
     endcase
   endfunction
 
   function automatic void reset_shadow();
-    for (int slot = 0; slot < 7; slot++) begin
+    for (int slot = 0; slot < SHADOWS; slot++) begin
       shadow[slot] = shadow_default(slot);
     end
   endfunction
@@ -1106,12 +1110,13 @@ module eboli_seam_tb;
     logic [31:0] value;
     logic [31:0] earlier;
     logic [11:0] address;
-    logic [11:0] unmapped [10];
+    logic [11:0] unmapped [11];
 
     reg_port_acquire();
     check_read(ADDR_ID, "ID");
     reg_write_word(ADDR_ID, 32'h0);
     check_read(ADDR_ID, "ID after a write");
+    check_read(ADDR_GRAD_THRESHOLD, "GRAD_THRESHOLD at its reset value");
 
     read_settled_status(status);
     earlier = status;
@@ -1152,7 +1157,7 @@ module eboli_seam_tb;
     end
 
     // shadow read-back, fields and clamps
-    for (int slot = 0; slot < 7; slot++) begin
+    for (int slot = 0; slot < SHADOWS; slot++) begin
       address = shadow_address(slot);
       reg_write_word(address, register_draw() & ((slot == 1 || slot == 3) ? 32'h0000_01FF : 32'hFFFF_FFFF));
       check_read(address, "shadow read-back");
@@ -1175,16 +1180,24 @@ module eboli_seam_tb;
     reg_write_word(ADDR_GSHIFT | 12'h2, 32'h0000_0001);
     check_read(ADDR_GSHIFT | 12'h3, "GSHIFT at a byte address");
 
-    reg_write_word(ADDR_GRAD_THRESHOLD, 32'hFFFF_FFFF);
-    check_read(ADDR_GRAD_THRESHOLD, "GRAD_THRESHOLD");
+    // bits above the threshold field are dropped, with no clamp
+    begin
+      logic [31:0] thresholds [5];
+      thresholds = '{32'hFFFF_FFFF, 32'h0000_0100, 32'h8000_0000, 32'h1234_56C3, 32'h0000_00FE};
+      for (int k = 0; k < 5; k++) begin
+        reg_write_word(ADDR_GRAD_THRESHOLD | 12'(k % 4), thresholds[k]);
+        check_read(ADDR_GRAD_THRESHOLD | 12'((k + 1) % 4),
+                   $sformatf("GRAD_THRESHOLD after a write of %08h", thresholds[k]));
+      end
+    end
 
     // unmapped addresses, including aliases of the shadow registers
-    unmapped = '{12'h00C, 12'h030, 12'h03C, 12'h040, 12'h0FC, 12'h100, 12'h410, 12'h814, 12'hC1C, 12'hFFC};
-    for (int k = 0; k < 10; k++) begin
+    unmapped = '{12'h00C, 12'h030, 12'h03C, 12'h040, 12'h0FC, 12'h100, 12'h410, 12'h42C, 12'h814, 12'hC1C, 12'hFFC};
+    for (int k = 0; k < 11; k++) begin
       reg_write_word(unmapped[k], 32'hFFFF_FFFF);
       check_read(unmapped[k], "unmapped address");
     end
-    for (int slot = 0; slot < 7; slot++) begin
+    for (int slot = 0; slot < SHADOWS; slot++) begin
       check_read(shadow_address(slot), "shadow after writes to unmapped addresses");
     end
 
@@ -1196,7 +1209,7 @@ module eboli_seam_tb;
     reg_access_now(1'b0, ADDR_P1, 32'd0, value);
     reset_shadow();
     if (value !== shadow[0]) report_error($sformatf("P1 read %08h after a register reset, expected %08h", value, shadow[0]));
-    for (int slot = 0; slot < 7; slot++) begin
+    for (int slot = 0; slot < SHADOWS; slot++) begin
       check_read(shadow_address(slot), "shadow default after a register reset");
     end
     reg_port_release();
@@ -1222,8 +1235,8 @@ module eboli_seam_tb;
     int index;
     int frame;
     int height;
-    int settings [7];
-    int chosen_settings [7];
+    int settings [SHADOWS];
+    int chosen_settings [SHADOWS];
     int outputs;
     int chosen_outputs;
     string seam;
@@ -1248,9 +1261,10 @@ module eboli_seam_tb;
     for (int band = 0; band < int'(value); band++) begin
       text = "";
       if (meta_text.exists($sformatf("band%0d", band))) text = meta_text[$sformatf("band%0d", band)];
-      if ($sscanf(text, "index=%d frame=%d height=%d p1=%d p2=%d uniq=%d feather=%d ramp=%d gshift=%d seam=%s outputs=%d",
+      if ($sscanf(text,
+                  "index=%d frame=%d height=%d p1=%d p2=%d uniq=%d feather=%d ramp=%d gshift=%d threshold=%d seam=%s outputs=%d",
                   index, frame, height, settings[0], settings[1], settings[2], settings[4], settings[5], settings[6],
-                  seam, outputs) != 11) begin
+                  settings[7], seam, outputs) != 12) begin
         report_error($sformatf("meta band%0d cannot be read: %s", band, text));
         return;
       end
@@ -1271,7 +1285,7 @@ module eboli_seam_tb;
              chosen, $realtime);
 
     reg_port_acquire();
-    for (int slot = 0; slot < 7; slot++) begin
+    for (int slot = 0; slot < SHADOWS; slot++) begin
       reg_write_word(shadow_address(slot), 32'(chosen_settings[slot]));
     end
 
diff --git frozen/tests/cases/README.rst eco/tests/cases/README.rst
index d06b6f4..2a6423e 100644
--- frozen/tests/cases/README.rst
+++ eco/tests/cases/README.rst
@@ -73,7 +73,11 @@ list. ``F000000000000000`` ends the file. A drain comes only between bands.
    * - id
      - the ID register
    * - bandN
-     - the settings in force for band N and its seam source
+     - the settings in force for band N (``threshold`` is ``GRAD_THRESHOLD``)
+       and its seam source
+   * - bandN_threshold
+     - for a band whose threshold the generator checks: pixels halved, and the
+       output beats that each change of P2(x, y) alters (below)
    * - left_path_min
      - the least left-path value of the case
 
@@ -103,23 +107,28 @@ Cases
    * - commits
      - 20,480
      - commits of P1, P2 (255 stored as 231), UNIQUENESS, HEIGHT (0 stored as
-       1), FEATHER, RAMP and GSHIFT between bands, one commit in mid-band, two
-       commits before one band start, and a commit of every setting but HEIGHT
-       three beats into a band, which applies from the next band (that band
-       blends on the seam found with the old GSHIFT)
+       1), FEATHER, RAMP, GSHIFT and GRAD_THRESHOLD between bands, one commit
+       in mid-band, two commits before one band start, and a commit of every
+       setting but HEIGHT three beats into a band, which applies from the next
+       band (that band blends on the seam found with the old GSHIFT); the
+       thresholds of the bands are 4, 14, 14, 0, 9 (written as 0x709), 255, 255
+       and 8, and the mid-band commit carries 0x31A, which the next commit
+       replaces
    * - left_negative
      - 4,096
-     - P1 = 2, P2 = 4 and a noisy scene; the left path reaches -5 and the path
-       sum -1
+     - P1 = 2, P2 = 4, threshold 23 and a noisy scene; the left path reaches
+       -5 and the path sum -2
    * - heights
      - 34,816
      - one cell row, two frames at height 2 (the second on stored seams), a
-       commit of height 4 in mid-band and a frame at height 4 on the centre
+       commit of height 4 in mid-band and a frame at height 4 on the centre,
+       whose second band runs at P2 = 231 with threshold 0
    * - core_reset_even
      - 12,640
-     - a core reset 1,300 beats into a band after two commits, 1,100 beats of a
-       band on the default settings sent straight after the reset, a second
-       core reset, a bare commit and three more bands
+     - a core reset 1,300 beats into a band after two commits (threshold 30),
+       1,100 beats of a band on the default settings (threshold 255) sent
+       straight after the reset, a second core reset, a bare commit that
+       restores threshold 30 and three more bands
    * - core_reset_odd
      - 11,940
      - a core reset 1,700 beats into a band after three commits, then a first
@@ -127,12 +136,72 @@ Cases
    * - reg_reset
      - 10,240
      - a register-domain reset in mid-band, a write in the first access after
-       it, a band on the settings already taken, then a commit of the defaults
+       it, a band on the settings already taken (threshold 12), then a commit
+       of the defaults (threshold 255)
    * - errors
      - 28,672
      - a missing band start, a band start and a frame start in mid-band, a
        thirteenth band, a commit with clear and one more band start in mid-band
 
+The generator refuses a case whose gradient threshold could be wrong
+unseen. For the bands listed below it runs the band again with P2(x, y)
+changed, and each change must alter at least one output beat: no halving at
+all, and with the per-path check, no halving in one path or halving at every
+pixel of one path, for each of the four paths. With the equality check,
+halving where the gradient equals the threshold must alter an output beat.
+The beats altered, as the generation of these files wrote them into the
+``bandN_threshold`` lines of ``meta.txt`` (8-row bands have 2,048 beats):
+
+.. list-table::
+   :header-rows: 1
+
+   * - Case, band
+     - Threshold, P2
+     - Halved pixels
+     - Checks (beats altered)
+   * - commits 0
+     - 4, 40
+     - 1,554 of 2,048
+     - none 122; per path 112/44, 6/1, 8/2, 15/4
+   * - commits 1
+     - 14, 40
+     - 1,032 of 2,048
+     - none 79; per path 78/107, 5/16, 3/8, 14/8
+   * - commits 3
+     - 0, 40
+     - 2,006 of 2,048
+     - none 74
+   * - commits 4
+     - 9, 231
+     - 1,275 of 2,048
+     - none 149; equality 5
+   * - commits 7
+     - 8, 60
+     - 2,567 of 4,096
+     - none 87; per path 96/35, 18/1, 20/1, 31/6; equality 8
+   * - left_negative 0
+     - 23, 4
+     - 2,036 of 4,096
+     - none 1,070; per path 248/235, 506/413, 443/367, 474/419; equality 54
+   * - heights 6
+     - 0, 231
+     - 7,922 of 8,192
+     - none 241
+   * - core_reset_even 4
+     - 30, 50
+     - 549 of 2,048
+     - none 60
+   * - reg_reset 2
+     - 12, 40
+     - 1,066 of 2,048
+     - none 119
+
+Per-path figures are given for the left, upper-left, up and upper-right paths,
+each as no halving in that path over halving at every pixel of it. The late
+commit of ``commits`` and the bands on the defaults after a reset
+(``core_reset_even`` band 3, ``reg_reset`` band 3) are checked in the same way:
+the threshold that must not reach them would alter their output.
+
 ``python3 model/make_cases.py --tall`` writes the case ``tall`` to
 ``build/model/cases/tall``, and ``tests/run_tall.sh`` runs it. It holds two
 frames of one band of 480 cell rows with the reset settings (1,966,080 beats,
diff --git frozen/tests/gatesim/reset_x_tb.sv eco/tests/gatesim/reset_x_tb.sv
index d8aae45..39eac06 100644
--- frozen/tests/gatesim/reset_x_tb.sv
+++ eco/tests/gatesim/reset_x_tb.sv
@@ -168,7 +168,7 @@ module reset_x_tb;
     read_register(12'h010, 32'd8, 32'hFFFF_FFFF);
     read_register(12'h014, 32'd96, 32'hFFFF_FFFF);
     read_register(12'h01C, 32'd480, 32'hFFFF_FFFF);
-    read_register(12'h02C, 32'd0, 32'hFFFF_FFFF);
+    read_register(12'h02C, 32'd255, 32'hFFFF_FFFF);
     read_register(12'h0F0, 32'd0, 32'hFFFF_FFFF);
 
     repeat (40) @(posedge clk);
