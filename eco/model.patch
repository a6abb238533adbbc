--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Write the testbench cases into tests/cases/ from the reference model."""
+"""Write the testbench cases of the unity gain ECO into a folder of their own."""
 
 import argparse
 import os
@@ -230,6 +230,16 @@
     return image
 
 
+def dark(image):
+    """Every luma in bin 0."""
+    return [[luma * 170 // 1023 for luma in row] for row in image]
+
+
+def bright(image):
+    """Every luma from 600 to 700, so that bins 3 and 4 are sliced."""
+    return [[600 + luma * 100 // 1023 for luma in row] for row in image]
+
+
 def luma_extremes(image):
     """Put both end codes in the image, so bins 0 and B-1 are sliced at their edges."""
     image[0][-1] = 1023
@@ -345,13 +355,14 @@
     second = settings(48, 16, 8, 2, (200, 200, 600, 100), (256, 256, 256, 256))
     frames = []
 
-    # refused set and wrong pix_eol
-    frames.append(Frame(first, procedural_image(rng, 64, 16), random_map(rng, 64, 16),
+    # refused set and wrong pix_eol, in a dark frame
+    frames.append(Frame(first, dark(procedural_image(rng, 64, 16)), random_map(rng, 64, 16),
                         program=True, refuse_first=True, eol_flips=(5, 3 * 64 + 63, 130)))
 
-    # late pix_sof
+    # late pix_sof, in a bright frame whose bins the dark one left empty, so
+    # that it shows zero weights and zero gains
     strays = [(0, 0, rng.randint(0, 1023)) for _ in range(6)]
-    frames.append(Frame(first, procedural_image(rng, 64, 16), random_map(rng, 64, 16),
+    frames.append(Frame(first, bright(procedural_image(rng, 64, 16)), random_map(rng, 64, 16),
                         strays=strays))
 
     # frame without pix_sof, dropped whole
@@ -398,7 +409,11 @@
     cleared = settings(96, 20, 240, 270, (256,) * 4, (256,) * 4)
     frames.append(Frame(cleared, luma_extremes(procedural_image(rng, 96, 20)),
                         random_map(rng, 96, 20), program=True, reset_before=True,
-                        clear_update=True))
+                        clear_update=True, length=1200, early_end=True))
+
+    # an early end writes no weights, so the next frame still has unity gains
+    frames.append(Frame(cleared, luma_extremes(procedural_image(rng, 96, 20)),
+                        random_map(rng, 96, 20)))
     sliced = settings(64, 16, 8, 2, (300, 200, 100, 400), (100, 400, 300, 200))
     frames.append(Frame(sliced, procedural_image(rng, 64, 16), random_map(rng, 64, 16),
                         program=True))
@@ -472,7 +487,7 @@
 
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
-    parser.add_argument("--out", default="tests/cases")
+    parser.add_argument("--out", required=True)
     parser.add_argument("cases", nargs="*", default=sorted(CASES))
     args = parser.parse_args()
     for name in args.cases:
--- a/model/refiner_model.py
+++ b/model/refiner_model.py
@@ -9,6 +9,7 @@
 SUM_LIMIT = 1 << 24
 COUNT_LIMIT = 1 << 16
 GAIN_LIMIT = 4095
+UNITY_GAIN = 256
 
 # status flags
 STRAY_PIXEL = 0x01
@@ -243,6 +244,7 @@
         self.active = registers_to_settings(self.registers)
         self.accumulation = empty_grid(self.bins)
         self.weights = empty_grid(self.bins, CLASSES)
+        self.weights_written = False
         self.frame_open = False
         self.x = 0
         self.y = 0
@@ -302,6 +304,7 @@
 
     def close_frame(self):
         self.weights = grid_pass(self.accumulation)
+        self.weights_written = True
         self.accumulation = empty_grid(self.bins)
         self.frame_open = False
         self.closed_status.append(self.status)
@@ -336,10 +339,13 @@
         word = self.map_stream[self.map_base + coarse_word_index(x, y, settings.width)]
         splat(self.accumulation, location, coarse_probabilities(word))
         weights = interpolate(self.weights, location)
+        saturation = UNITY_GAIN
+        hue = UNITY_GAIN
+        if self.weights_written:
+            saturation = gain_blend(weights, settings.sat_gains)
+            hue = gain_blend(weights, settings.hue_gains)
         output = OutputWord(
-            int(x == 0 and y == 0), int(last_in_row), tuple(weights),
-            gain_blend(weights, settings.sat_gains),
-            gain_blend(weights, settings.hue_gains))
+            int(x == 0 and y == 0), int(last_in_row), tuple(weights), saturation, hue)
 
         if last_in_row:
             self.x = 0
--- a/model/test_refiner_model.py
+++ b/model/test_refiner_model.py
@@ -9,11 +9,12 @@
 import refiner_model
 from refiner_model import (
     CONTROL, EOL_MISMATCH, FRAME_SHORT, IMAGE_WIDTH, SET_REFUSED, STATUS,
-    STRAY_PIXEL, WRITE_IGNORED, Refiner, Settings, blur, blur_step, empty_grid,
+    STRAY_PIXEL, UNITY_GAIN, WRITE_IGNORED, Refiner, Settings, blur, blur_step, empty_grid,
     gain_blend, geometry_legal, grid_pass, lerp, locate, luma_position,
     map_word_count, normalize, slice_position, splat_cell)
 
-CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
+# the patched copy stands in build/eco/src, and its cases in build/eco/cases
+CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "cases")
 
 
 def make_settings(width, height, cell_width, cell_height, recip_x=None, recip_y=None,
@@ -267,6 +268,84 @@
         self.assertTrue(all(word.weights == (0, 0, 0, 0) for word in first))
 
 
+class UnityGains(unittest.TestCase):
+
+    # luma 448 sits on the centre of bin 3 of eight, as in the frame sequence tests
+    def setUp(self):
+        self.model = Refiner()
+        self.settings = make_settings(128, 16, 8, 2, gains=(300, 200, 100, 400))._replace(
+            hue_gains=(100, 400, 300, 200))
+        self.model.program(self.settings)
+
+    def frame(self, word, luma=lambda x, y: 448):
+        return feed_frame(self.model, 128, 16, luma, word)
+
+    def early_frame(self, word, length):
+        self.model.map_stream.extend([word] * 8)
+        outputs = []
+        for i in range(length):
+            outputs.append(self.model.pixel(int(i == 0), int(i % 128 == 127), 448))
+        return outputs
+
+    def assertUnity(self, words):
+        self.assertTrue(all(word.weights == (0, 0, 0, 0) for word in words))
+        self.assertTrue(all((word.saturation, word.hue) == (UNITY_GAIN, UNITY_GAIN)
+                            for word in words))
+
+    def test_first_frame_has_unity_gains(self):
+        self.assertUnity(self.frame(0x000000FF))
+        second = self.frame(0x0000FF00)
+        self.assertTrue(all(word.weights == (255, 0, 0, 0) for word in second))
+        self.assertTrue(all((word.saturation, word.hue) == (299, 100) for word in second))
+
+    def test_gains_follow_the_set_once_written(self):
+        self.frame(0x00FF0000)
+        self.model.program(self.settings._replace(sat_gains=(4095,) * 4, hue_gains=(0,) * 4))
+        second = self.frame(0x00FF0000)
+        self.assertTrue(all((word.saturation, word.hue) == (100, 299) for word in second))
+        third = self.frame(0)
+        self.assertTrue(all(word.weights == (0, 0, 255, 0) for word in third))
+        self.assertTrue(all((word.saturation, word.hue) == (4079, 0) for word in third))
+
+    def test_early_end_writes_no_weights(self):
+        self.assertUnity(self.early_frame(0x000000FF, 200))
+        self.assertUnity(self.frame(0x000000FF))
+        self.assertTrue(self.model.status & FRAME_SHORT)
+        third = self.frame(0)
+        self.assertTrue(all((word.saturation, word.hue) == (299, 100) for word in third))
+
+    def test_early_end_after_a_grid_keeps_it(self):
+        self.frame(0x000000FF)
+        self.early_frame(0, 200)
+        third = self.frame(0)
+        self.assertTrue(all(word.weights == (255, 0, 0, 0) for word in third))
+        self.assertTrue(all((word.saturation, word.hue) == (299, 100) for word in third))
+
+    def test_core_reset_restores_unity_gains(self):
+        self.frame(0x000000FF)
+        self.early_frame(0x000000FF, 300)
+        self.model.reset()
+        self.model.program(self.settings)
+        self.assertUnity(self.frame(0x000000FF))
+        self.assertTrue(all(word.saturation == 299 for word in self.frame(0)))
+
+    def test_cut_frame_writes_no_weights(self):
+        self.early_frame(0x000000FF, 1000)
+        self.model.reset()
+        self.model.program(self.settings)
+        self.assertUnity(self.frame(0x000000FF))
+
+    # bin 0 alone is filled, and after the luma blur bins 2 to 5 have no count
+    def test_empty_bins_give_zero_gains(self):
+        self.model = Refiner(6)
+        self.model.program(self.settings)
+        self.assertUnity(self.frame(0x40404040, lambda x, y: (x + y) % 171))
+        bright = self.frame(0, lambda x, y: 100 if y == 0 else 600 + (x * 3 + y) % 101)
+        self.assertTrue(all(min(word.weights) > 0 and word.saturation > 0 for word in bright[:128]))
+        self.assertTrue(all(word.weights == (0, 0, 0, 0) for word in bright[128:]))
+        self.assertTrue(all((word.saturation, word.hue) == (0, 0) for word in bright[128:]))
+
+
 class Cases(unittest.TestCase):
 
     def test_committed_cases_are_current(self):
