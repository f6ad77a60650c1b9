--- a/model/cases.py
+++ b/model/cases.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 """Writes tests/cases/ from seeded synthetic sweeps; --check compares instead."""
 
+import argparse
 import os
 import sys
 
@@ -335,7 +336,9 @@
               len(case.sweeps), 1 if case.refcap else 0, len(frames), case.timeout]
     sweeps = [(int(dropped) << 8) | (int(is_reference) << 4) | fiber
               for (fiber, _, _, is_reference), dropped in zip(case.sweeps, case.expect_drop)]
-    frame_bytes = [byte for frame in frames for byte in frame]
+    # The files keep release 1.0's frames, so that both releases share them.
+    # The testbench adds the check flag and the check byte itself.
+    frame_bytes = [byte for frame in frames for byte in hm.release_body(frame)]
     return {
         "adc.hex": hex_lines(adc, 8),
         "params.hex": hex_lines(params, 4),
@@ -362,19 +365,19 @@
         return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
 
 
-def write_all():
+def write_all(folder):
     for name, lines in all_files().items():
-        path = os.path.join(CASES_DIR, name)
+        path = os.path.join(folder, name)
         os.makedirs(os.path.dirname(path), exist_ok=True)
         with open(path, "w") as handle:
             handle.write("\n".join(lines) + "\n")
         print(f"wrote {path} ({len(lines) - 1} values)")
 
 
-def check_all():
+def check_all(folder):
     failures = 0
     for name, lines in all_files().items():
-        path = os.path.join(CASES_DIR, name)
+        path = os.path.join(folder, name)
         if not os.path.exists(path):
             print(f"FAIL: {path} missing")
             failures += 1
@@ -383,11 +386,13 @@
             if handle.read() != "\n".join(lines) + "\n":
                 print(f"FAIL: {path} differs from the generator")
                 failures += 1
-    print("FAIL" if failures else "PASS", f"tests/cases checked, {failures} mismatches")
+    print("FAIL" if failures else "PASS", f"{folder} checked, {failures} mismatches")
     return 1 if failures else 0
 
 
 if __name__ == "__main__":
-    if len(sys.argv) > 1 and sys.argv[1] == "--check":
-        sys.exit(check_all())
-    write_all()
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
+    parser.add_argument("--cases", default=CASES_DIR, help="case folder, by default tests/cases beside model/")
+    args = parser.parse_args()
+    sys.exit(check_all(args.cases) if args.check else write_all(args.cases))
--- a/model/hopeite_model.py
+++ b/model/hopeite_model.py
@@ -9,8 +9,11 @@
 SEGMENTS = 32
 BINS = 32
 LAGS = 16
-FRAME_BYTES = 132
+FRAME_BYTES = 133
+BODY_BYTES = 132
 FRAME_MARK = 0xA5
+FRAME_CHECKED = 0x10
+CHECK_POLY = 0x07
 DEFAULT_TIMEOUT = 8192
 DEFAULT_SCALE = 0xFFFF
 
@@ -46,6 +49,15 @@
     return value
 
 
+def crc8(data, state=0):
+    """CRC-8 with polynomial x^8 + x^2 + x + 1, most significant bit first."""
+    for byte in data:
+        state ^= byte
+        for _ in range(8):
+            state = ((state << 1) ^ CHECK_POLY) & 0xFF if state & 0x80 else (state << 1) & 0xFF
+    return state
+
+
 def bitrev(value, bits):
     result = 0
     for _ in range(bits):
@@ -419,7 +431,7 @@
         self.trk_valid[fiber] = False
 
     def sweep(self, fiber, samples_main, samples_aux, is_reference):
-        """Frame of one sweep as 132 bytes, or None when the sweep is dropped."""
+        """Frame of one sweep as 133 bytes, or None when the sweep is dropped."""
         words = capture(samples_main, samples_aux, self.timeout)
         if words is None:
             self.drops += 1
@@ -466,10 +478,18 @@
         return records, drift
 
     def frame(self, fiber, is_reference, drift, records):
-        head = [FRAME_MARK, (8 if is_reference else 0) | fiber, self.sequence & 0xFF, drift & 0xFF]
+        head = [FRAME_MARK, FRAME_CHECKED | (8 if is_reference else 0) | fiber, self.sequence & 0xFF,
+                drift & 0xFF]
         self.sequence = (self.sequence + 1) & 0xFF
-        body = [byte for record in records for byte in record]
-        return head + body
+        frame = head + [byte for record in records for byte in record]
+        return frame + [crc8(frame)]
+
+
+def release_body(frame):
+    """Bytes 0 to 131 of a frame as release 1.0 sent them: no check flag, no check byte."""
+    body = list(frame[:BODY_BYTES])
+    body[1] &= ~FRAME_CHECKED
+    return body
 
 
 def run_sequence(chip, sweeps):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -276,16 +276,71 @@
     chip = hm.Chip(1, cases.CASE_SCALE, 0, 0, cases.CASE_TIMEOUT)
     sweep = cases.synth_sweep(fiber, cases.zero_shifts(), 42)
     reference = chip.sweep(0, *sweep, True)
-    assert reference[:4] == [0xA5, 0x08, 0, 0]
-    assert reference[4:] == [0] * 128
+    assert len(reference) == hm.FRAME_BYTES
+    assert reference[:4] == [0xA5, 0x18, 0, 0]
+    assert reference[4:132] == [0] * 128
+    assert reference[132] == 0xC9
 
     frame = chip.sweep(0, *sweep, False)
     assert len(frame) == hm.FRAME_BYTES
-    assert frame[:4] == [0xA5, 0x00, 1, 0]
+    assert frame[:4] == [0xA5, 0x10, 1, 0]
     for g in range(hm.SEGMENTS):
         y_high, y_low, p, flags = frame[4 + 4 * g:8 + 4 * g]
         assert (y_high, y_low, p) == (0, 0, 0xF8)
         assert flags == hm.FLAG_VALID | hm.FLAG_FIRST | (hm.FLAG_BASE if g == 0 else 0)
+    assert frame[132] == 0x19
+
+
+# Frame check
+
+def crc_by_division(data):
+    """Remainder of data times x^8 over x^8 + x^2 + x + 1, by long division."""
+    remainder = int.from_bytes(bytes(data), "big") << 8
+    poly = 0x107
+    for shift in range(remainder.bit_length() - 9, -1, -1):
+        if remainder >> (shift + 8) & 1:
+            remainder ^= poly << shift
+    return remainder
+
+
+def test_crc_check_value():
+    assert hm.crc8(b"123456789") == 0xF4
+    assert crc_by_division(b"123456789") == 0xF4
+    assert hm.crc8([]) == 0
+    assert hm.crc8([0x80]) == crc_by_division([0x80]) == 0x89
+
+
+def test_frame_check_byte():
+    chip = hm.Chip(8, cases.CASE_SCALE, 0, 0, cases.CASE_TIMEOUT)
+    rng = np.random.default_rng(61)
+    for fiber in range(8):
+        chip.sequence = int(rng.integers(256))
+        records = [[int(v) for v in rng.integers(256, size=4)] for _ in range(hm.SEGMENTS)]
+        frame = chip.frame(fiber, fiber % 2 == 1, int(rng.integers(-31, 32)), records)
+        assert len(frame) == hm.FRAME_BYTES
+        assert frame[1] & hm.FRAME_CHECKED
+        assert frame[132] == crc_by_division(frame[:132]), fiber
+        assert hm.crc8(frame) == 0, fiber
+
+        # one flipped bit anywhere in the body changes the check byte
+        for index in (0, 1, 2, 3, 70, 131):
+            damaged = list(frame[:132])
+            damaged[index] ^= 1 << (index % 8)
+            assert hm.crc8(damaged) != frame[132], (fiber, index)
+
+    # nothing carries over from the frames before
+    chip.sequence = 0
+    frame = chip.frame(0, True, 0, [[0, 0, 0, 0]] * hm.SEGMENTS)
+    assert frame == [0xA5, 0x18, 0, 0] + [0] * 128 + [0xC9]
+
+
+def test_release_body():
+    chip = hm.Chip(1, cases.CASE_SCALE, 0, 0, cases.CASE_TIMEOUT)
+    frame = chip.frame(5, True, 3, [[1, 2, 3, 4]] * hm.SEGMENTS)
+    body = hm.release_body(frame)
+    assert len(body) == hm.BODY_BYTES
+    assert body[1] == 0x0D
+    assert body[:1] + body[2:] == frame[:1] + frame[2:132]
 
 
 # Saturation
