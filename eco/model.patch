--- a/model/bhc_model.py
+++ b/model/bhc_model.py
@@ -1,8 +1,9 @@
 """Reference model of bhc, bit-exact with the interface specification.
 
-It covers the hit list of a beam, the return record, the traversal of one
-sub-ray and the completion rule of a beam, plus encoders and decoders for
-every record on the streams. Timing and arbitration are not modelled.
+It covers the hit list of a beam, the intensity floor, the return record, the
+traversal of one sub-ray and the completion rule of a beam, plus encoders and
+decoders for every record on the streams. Timing and arbitration are not
+modelled.
 """
 
 RANGE_BITS = 24
@@ -14,7 +15,7 @@
 LIST_SIZE = 8
 STACK_ENTRIES = 17
 RAYS_PER_BEAM = 8
-COUNT_MODULUS = 2**16
+COUNT_MODULUS = 2**32
 
 MODE_FIRST = 0
 MODE_STRONGEST = 1
@@ -41,6 +42,9 @@
 
 ABSENT = (0, 0)
 
+INTENSITY_FLOOR_ADDRESS = 0x07
+INTENSITY_FLOOR_RESET = 0
+
 
 class ProtocolError(Exception):
     """An input that the block discards as a protocol error."""
@@ -104,6 +108,27 @@
     return result, dropped
 
 
+# Intensity floor
+
+def write_intensity_floor(data):
+    """Return INTENSITY_FLOOR after a write of the 32-bit data word."""
+    _check("write data", data, 2**32 - 1)
+    return data & INTENSITY_MAX
+
+
+def read_intensity_floor(floor):
+    """Return the 32-bit read data of INTENSITY_FLOOR."""
+    _check("floor", floor, INTENSITY_MAX)
+    return floor
+
+
+def kept(intensity, floor):
+    """True when a hit of this intensity reaches the list under the floor."""
+    _check("intensity", intensity, INTENSITY_MAX)
+    _check("floor", floor, INTENSITY_MAX)
+    return intensity >= floor
+
+
 def returns(entries, mode):
     """Return (mask, first, strongest, last) of a final list under a mode."""
     _check_entries(entries)
@@ -324,9 +349,10 @@
 class Beam:
     """Hit list, counts and completion of one beam in flight.
 
-    The window and mode are the values sampled at the beam start. Once the
-    beam has finished, any further hit, leaf or sub-ray event is a protocol
-    error, because the slot has left the active state.
+    The window and mode are the values sampled at the beam start. The
+    intensity floor is given with each hit, because a write can change it in
+    mid-beam. Once the beam has finished, any further hit, leaf or sub-ray
+    event is a protocol error, because the slot has left the active state.
     """
 
     def __init__(self, tag, window, mode):
@@ -340,12 +366,23 @@
         self.hits = 0
         self.leaf_sum = 0
         self.dropped = 0
+        self.discarded = 0
         self.subrays_done = 0
 
-    def hit(self, hit_range, intensity):
-        """Apply a hit and return True when it dropped entry 7."""
+    def hit(self, hit_range, intensity, floor=INTENSITY_FLOOR_RESET):
+        """Apply a hit and return True when it dropped entry 7.
+
+        A hit below the floor leaves the list alone but still counts towards
+        completion. A hit for a finished beam is a protocol error whatever its
+        intensity.
+        """
         self._check_active()
-        self.entries, dropped = apply_hit(self.entries, hit_range, intensity, self.window)
+        _check("hit range", hit_range, RANGE_MAX)
+        dropped = False
+        if kept(intensity, floor):
+            self.entries, dropped = apply_hit(self.entries, hit_range, intensity, self.window)
+        else:
+            self.discarded += 1
         self.hits = (self.hits + 1) % COUNT_MODULUS
         self.dropped += int(dropped)
         return dropped
--- a/model/test_bhc_model.py
+++ b/model/test_bhc_model.py
@@ -497,23 +497,30 @@
     assert beam.entries == [(meters(81), 20)] + [(meters(81 + k), 19 - k) for k in range(1, 8)]
 
 
-def test_beam_counts_wrap_at_sixteen_bits():
+def test_beam_waits_for_sixty_five_thousand_five_hundred_thirty_six_hits():
     beam = bhc.Beam(1, bhc.RANGE_MAX, bhc.MODE_ALL)
     total = 257 * 255 + 1
     for _ in range(257):
         beam.leaf(255)
     beam.leaf(1)
-    finish_subrays(beam, 7)
-    assert beam.leaf_sum == total % 2**16
+    finish_subrays(beam, 8)
+    assert beam.leaf_sum == 2**16
+    assert not beam.finished()
     for _ in range(total - 1):
         beam.hit(0, 0)
-    beam.subray_done()
     assert not beam.finished()
     beam.hit(0, 0)
-    assert beam.hits == total % 2**16
+    assert beam.hits == total
     assert beam.finished()
 
 
+def test_beam_counts_wrap_at_thirty_two_bits():
+    beam = bhc.Beam(1, bhc.RANGE_MAX, bhc.MODE_ALL)
+    beam.leaf_sum = 2**32 - 1
+    beam.leaf(1)
+    assert beam.leaf_sum == 0
+
+
 def test_beam_events_after_finish_are_protocol_errors():
     beam = bhc.Beam(1, 0, bhc.MODE_ALL)
     finish_subrays(beam, 8)
@@ -581,3 +588,166 @@
                 kept = before[:7] if dropped else before
                 assert (hit_range, intensity) in entries
                 assert [entry for entry in entries if entry != (hit_range, intensity)] == kept
+
+
+# Intensity floor
+
+def floor_beam(window, floor_hits, floor):
+    beam = bhc.Beam(3, window, bhc.MODE_ALL)
+    for hit_range, intensity in floor_hits:
+        beam.hit(hit_range, intensity, floor)
+    return beam
+
+
+def test_intensity_floor_register():
+    assert bhc.INTENSITY_FLOOR_ADDRESS == 0x07
+    assert bhc.INTENSITY_FLOOR_RESET == 0
+    assert bhc.write_intensity_floor(0xFFFF_FFFF) == 0xFFF
+    assert bhc.write_intensity_floor(0xFFFF_F000) == 0
+    assert bhc.write_intensity_floor(0x5A5A_5A5A) == 0xA5A
+    assert bhc.read_intensity_floor(0xFFF) == 0x0000_0FFF
+    with pytest.raises(ValueError):
+        bhc.write_intensity_floor(2**32)
+
+
+def test_floor_equal_kept_one_below_discarded():
+    for floor in (1, 50, 2048, 4095):
+        assert bhc.kept(floor, floor)
+        assert not bhc.kept(floor - 1, floor)
+    assert bhc.kept(bhc.INTENSITY_MAX, 0)
+
+
+def test_floor_zero_is_release_1_2():
+    generator = random.Random(13)
+    for _ in range(100):
+        window = generator.choice([0, meters(0.5), bhc.RANGE_MAX])
+        entries = []
+        beam = bhc.Beam(1, window, bhc.MODE_ALL)
+        for _ in range(generator.randint(1, 30)):
+            hit_range = generator.randint(0, meters(40))
+            intensity = generator.choice([0, 1, generator.randint(0, bhc.INTENSITY_MAX)])
+            entries, _ = bhc.apply_hit(entries, hit_range, intensity, window)
+            beam.hit(hit_range, intensity, 0)
+            assert beam.entries == entries
+        assert beam.discarded == 0
+
+
+def test_floor_maximum_keeps_only_saturated_hits():
+    beam = floor_beam(meters(0.5), [(meters(10), 4094), (meters(20), 0), (meters(30), 4095),
+                                    (meters(30.1), 4095)], 4095)
+    assert beam.entries == [(meters(30), 4095)]
+    assert beam.discarded == 2
+    assert beam.hits == 4
+    beam = floor_beam(meters(0.5), [(meters(10), 4094), (meters(20), 0)], 4095)
+    assert beam.entries == []
+    assert beam.record() == 3 << 112
+
+
+def test_floor_equal_and_one_below():
+    beam = floor_beam(meters(0.5), [(meters(10), 100), (meters(10.2), 49)], 50)
+    assert beam.entries == [(meters(10), 100)]
+    beam = floor_beam(meters(0.5), [(meters(10), 100), (meters(10.2), 50)], 50)
+    assert beam.entries == [(meters(10), 150)]
+
+
+def test_floor_discards_hit_that_would_merge():
+    hits = [(meters(10), 100), (meters(20), 200), (meters(10.2), 40)]
+    beam = floor_beam(meters(0.5), hits, 0)
+    assert beam.entries == [(meters(10), 140), (meters(20), 200)]
+    beam = floor_beam(meters(0.5), hits, 50)
+    assert beam.entries == [(meters(10), 100), (meters(20), 200)]
+    assert beam.dropped == 0
+    assert beam.discarded == 1
+
+
+def test_floor_discards_hit_that_would_push_entry_seven_out():
+    beam = floor_beam(0, full_list() + [(meters(95), 99), (meters(5), 99), (meters(45), 99)], 100)
+    assert beam.entries == full_list()
+    assert beam.dropped == 0
+    assert beam.discarded == 3
+    assert not beam.hit(meters(75), 99, 100)
+    assert beam.hit(meters(95), 100, 100)
+    assert beam.entries == full_list()[:7] + [(meters(95), 100)]
+    assert beam.dropped == 1
+
+
+def test_floor_protocol_error_whatever_the_intensity():
+    beam = bhc.Beam(1, 0, bhc.MODE_ALL)
+    finish_subrays(beam, 8)
+    for intensity in (0, 99, 100, 4095):
+        with pytest.raises(bhc.ProtocolError):
+            beam.hit(meters(10), intensity, 100)
+    assert beam.hits == 0
+    assert beam.discarded == 0
+
+
+def test_floor_discarded_hit_completes_beam():
+    beam = bhc.Beam(9, meters(0.5), bhc.MODE_ALL)
+    beam.leaf(2)
+    finish_subrays(beam, 8)
+    beam.hit(meters(12), 300, 200)
+    assert not beam.finished()
+    beam.hit(meters(40), 199, 200)
+    assert beam.finished()
+    assert beam.entries == [(meters(12), 300)]
+    decoded = bhc.decode_record(beam.record())
+    assert decoded["last"] == (meters(12), 300)
+    with pytest.raises(bhc.ProtocolError):
+        beam.hit(meters(50), 0, 200)
+
+
+def test_floor_changed_in_mid_beam():
+    hits = [(meters(10), 100), (meters(10.1), 60), (meters(20), 60), (meters(20.1), 100)]
+    beam = bhc.Beam(5, meters(0.5), bhc.MODE_ALL)
+    for index, (hit_range, intensity) in enumerate(hits):
+        beam.hit(hit_range, intensity, 0 if index < 2 else 80)
+    assert beam.entries == [(meters(10), 160), (meters(20.1), 100)]
+    assert beam.discarded == 1
+
+
+def test_floor_raised_above_listed_entry():
+    beam = bhc.Beam(7, meters(0.5), bhc.MODE_FIRST)
+    beam.leaf(4)
+    finish_subrays(beam, 8)
+    beam.hit(meters(10), 30, 0)
+    beam.hit(meters(20), 100, 50)
+    beam.hit(meters(10.2), 40, 50)
+    assert beam.entries == [(meters(10), 30), (meters(20), 100)]
+    assert not beam.finished()
+    beam.hit(meters(5), 49, 50)
+    assert beam.finished()
+    assert bhc.decode_record(beam.record())["first"] == (meters(10), 30)
+
+    # Mode 3, with the low entry last, and a kept hit merging into it
+    beam = bhc.Beam(7, meters(0.5), bhc.MODE_ALL)
+    beam.hit(meters(20), 100, 0)
+    beam.hit(meters(30), 30, 0)
+    beam.hit(meters(20.1), 60, 50)
+    beam.hit(meters(40), 49, 50)
+    decoded = bhc.decode_record(beam.record())
+    assert decoded["first"] == (meters(20), 160)
+    assert decoded["last"] == (meters(30), 30)
+    beam.hit(meters(30.2), 50, 50)
+    assert bhc.decode_record(beam.record())["last"] == (meters(30), 80)
+
+
+def test_random_hits_under_floor_match_kept_hits():
+    generator = random.Random(4095)
+    for _ in range(200):
+        window = generator.choice([0, meters(0.5), meters(3)])
+        floor = generator.choice([1, 50, 2048, 4095, generator.randint(0, 4095)])
+        beam = bhc.Beam(2, window, bhc.MODE_ALL)
+        entries = []
+        intensities = [max(0, floor - 1), floor, generator.randint(0, 4095)]
+        hits = [(generator.randint(0, meters(30)), generator.choice(intensities))
+                for _ in range(generator.randint(1, 30))]
+        for hit_range, intensity in hits:
+            before = beam.dropped
+            beam.hit(hit_range, intensity, floor)
+            if intensity >= floor:
+                entries, dropped = bhc.apply_hit(entries, hit_range, intensity, window)
+                assert beam.dropped - before == int(dropped)
+            else:
+                assert beam.dropped == before
+            assert beam.entries == entries
+        assert beam.hits == len(hits)
