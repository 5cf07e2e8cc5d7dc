diff -ruN a/model/bantayan_model.py b/model/bantayan_model.py
--- a/model/bantayan_model.py
+++ b/model/bantayan_model.py
@@ -1,11 +1,13 @@
 import numpy as np
 
 from transmitter import (CHUNK_BITS, DSK_FRAME_BITS, FAS, FAS_BITS, FRAME_BITS,
-                         FRAMING_WORD, LANES, MFAS_FIRST_BIT, SAMPLE_BITS,
+                         FRAMING_WORD, LANE_WORD_BITS, LANES, MFAS_FIRST_BIT, SAMPLE_BITS,
                          SCRAMBLER, WORD_BITS, bits_value, value_bits)
 
 DELAY_RANGE = 4096
 RING_WORDS = 64
+PACKED_WORDS = 4
+ORDER_HOLD_SLOTS = 64
 DSK_LOCK_MISSES = 4
 FAS_LOSS_CHECKS = 5
 MFAS_LOSS_FRAMES = 5
@@ -22,22 +24,53 @@
     return np.nonzero((windows == pattern).all(axis=1))[0]
 
 
+# LANE FRONT END
+
+def front_end(words, bit_order=0):
+    """Lane bits in time order from the captured words.
+
+    bit_order is the CONTROL setting, for all words or one per word. At 1 each
+    word is reversed, so that its bit 15 is taken as the earliest.
+    """
+    words = np.asarray(words, dtype=np.int64)
+    orders = np.broadcast_to(np.asarray(bit_order, dtype=np.int64), words.shape)
+    positions = np.arange(LANE_WORD_BITS)
+    shifts = np.where(orders[:, None] == 1, LANE_WORD_BITS - 1 - positions, positions)
+    return ((words[:, None] >> shifts) & 1).astype(np.uint8).reshape(-1)
+
+
+def order_hold(change_word):
+    """Receive times over which a change of bit order holds the deskew framer.
+
+    The rx domain takes the new setting with the lane word change_word (edge
+    C). The lock is dropped on edge C + 2, and no lock is declared until 64
+    write slots have passed after edge C + 1, which is at most 256 cycles.
+    """
+    first = LANE_WORD_BITS * (change_word + 2)
+    last = LANE_WORD_BITS * (change_word + 1 + PACKED_WORDS * ORDER_HOLD_SLOTS)
+    return first, last
+
+
 # DESKEW FRAMER
 
-def deskew_frames(dsk):
+def deskew_frames(dsk, hold=None):
     """Receive times of the framing words of the frames handed on in lock.
 
     Lock needs a find repeated exactly 672 bits later at the same position.
-    In lock, four misses in a row drop it and the search starts again.
+    In lock, four misses in a row drop it and the search starts again. hold
+    is a (first, last) span of receive times from order_hold, in which the
+    lock is dropped and no find confirms a new one.
     """
     finds = set(find_pattern(dsk, FRAMING_PATTERN).tolist())
     frames = []
     time = 0
     while time + DSK_FRAME_BITS + 16 <= len(dsk):
-        if time in finds and time + DSK_FRAME_BITS in finds:
+        if time in finds and time + DSK_FRAME_BITS in finds and not held(hold, time + DSK_FRAME_BITS):
             start = time + DSK_FRAME_BITS
             misses = 0
             while start + DSK_FRAME_BITS <= len(dsk):
+                if held(hold, start):
+                    break
                 if start in finds:
                     misses = 0
                     frames.append(start)
@@ -53,6 +86,10 @@
     return frames
 
 
+def held(hold, time):
+    return hold is not None and hold[0] <= time < hold[1]
+
+
 def samples(dsk, frame_start, lane):
     first = frame_start + 32 + SAMPLE_BITS * lane
     return first, dsk[first:first + SAMPLE_BITS]
@@ -75,14 +112,14 @@
     return sorted(DELAY_RANGE - 1 - int(hit) for hit in hits)
 
 
-def acquire(lanes, dsk, dsk_delay, ring_start=0, max_tries=3):
+def acquire(lanes, dsk, dsk_delay, ring_start=0, max_tries=3, hold=None):
     """Lane delays found by the first searches with full rings.
 
     A lane is searched on a sample only once its ring holds 64 words written
     after ring_start, and a failed search is retried on a later frame.
     Returns per lane the delay, or None when no try gave exactly one match.
     """
-    frames = deskew_frames(dsk)
+    frames = deskew_frames(dsk, hold)
     ring_full = ring_start + RING_WORDS * SAMPLE_BITS
     delays = []
     for lane in range(LANES):
diff -ruN a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -7,13 +7,16 @@
 
 from cases import NARROW_JUMP, change_spread, skew_cases
 from make_cases import generate
-from bantayan_model import (acquire, deskew_frames, fifo_words, frame_output, gearbox, monitor,
-                      realign)
-from transmitter import (DSK_FRAME_BITS, KEY_BITS, KEY_FIRST_BIT, LANES, Otu4Source,
-                         bits_value, deskew_bits, frame_key, lane_bits, mfas_value, receive)
+from bantayan_model import (acquire, deskew_frames, fifo_words, frame_output, front_end, gearbox,
+                      monitor, order_hold, realign)
+from transmitter import (DSK_FRAME_BITS, KEY_BITS, KEY_FIRST_BIT, LANE_WORD_BITS, LANES,
+                         Otu4Source, bits_value, deskew_bits, frame_key, lane_bits, lane_words,
+                         mfas_value, receive)
 
 FRAMES = 5
 MFAS_BASE = 254
+ORDER_SPAN = 20000
+CHANGE_WORD = 300
 failures = []
 
 
@@ -40,14 +43,20 @@
     return [None if value == 0xFFFF else value for value in row[12:22]]
 
 
-def link(source, case, start_offset):
+def serdes(received, bit_order, setting=None):
+    """Lane bits as the block takes them from a SerDes of the given order."""
+    return front_end(lane_words(received, bit_order), bit_order if setting is None else setting)
+
+
+def link(source, case, start_offset, bit_order=0):
     """Lane words at the pins through deskew, realignment, gearbox and framer."""
     stream = source.stream(0, FRAMES)
     lanes = [lane_bits(stream, lane) for lane in range(LANES)]
     dsk = deskew_bits(lanes)
     span = len(lanes[0]) + 8192
-    received = [receive(lanes[lane], case.arrivals[lane], span) for lane in range(LANES)]
-    dsk_received = receive(dsk, case.dsk_arrival, span)
+    received = [serdes(receive(lanes[lane], case.arrivals[lane], span), bit_order)
+                for lane in range(LANES)]
+    dsk_received = serdes(receive(dsk, case.dsk_arrival, span), bit_order)
     delays = acquire(received, dsk_received, case.dsk_delay)
     if None in delays:
         return delays, None
@@ -57,15 +66,15 @@
     return delays, outputs
 
 
-def check_case(directory, source, index, case, start_offset):
-    delays, outputs = link(source, case, start_offset)
+def check_case(directory, source, index, case, start_offset, bit_order):
+    delays, outputs = link(source, case, start_offset, bit_order)
+    name = "%s, bit_order %d" % (case.name, bit_order)
     if delays != expected_delays(directory, index):
-        fail("case %s: delays %s, case file %s" % (case.name, delays,
-                                                  expected_delays(directory, index)))
+        fail("case %s: delays %s, case file %s" % (name, delays, expected_delays(directory, index)))
     if outputs is None:
         return
     if len(outputs) != FRAMES - 3:
-        fail("case %s: %d frames out, expected %d" % (case.name, len(outputs), FRAMES - 3))
+        fail("case %s: %d frames out, expected %d" % (name, len(outputs), FRAMES - 3))
     previous = None
     for start, plain, out_mfas in outputs:
         key = bits_value(plain[KEY_FIRST_BIT:KEY_FIRST_BIT + KEY_BITS]
@@ -159,15 +168,62 @@
         fail("workload jump gave %s, expected lanes dropped first" % events)
 
 
+# BIT ORDER
+
+def order_pins(bits, arrival):
+    """Pin words from a SerDes of each order, one row per order."""
+    received = receive(bits, arrival, ORDER_SPAN)
+    return np.array([lane_words(received, order) for order in (0, 1)])
+
+
+def check_order(source):
+    """A SerDes of the other order never locks; after a change of order the same delays are found."""
+    stream = source.stream(0, 2)
+    lanes = [lane_bits(stream, lane) for lane in range(LANES)]
+    dsk = deskew_bits(lanes)
+    cases = skew_cases()
+
+    for bit_order in (0, 1):
+        wrong = serdes(receive(dsk, cases[0].dsk_arrival, ORDER_SPAN), bit_order,
+                       setting=1 - bit_order)
+        if deskew_frames(wrong):
+            fail("bit_order %d with the other SerDes: the deskew framer locks" % bit_order)
+
+    # The SerDes and the setting change together on one lane word.
+    words = ORDER_SPAN // LANE_WORD_BITS
+    hold = order_hold(CHANGE_WORD)
+    for case in (case for case in cases if case.name in ("early_0", "late_0")):
+        pins = [order_pins(lanes[lane], case.arrivals[lane]) for lane in range(LANES)]
+        dsk_pins = order_pins(dsk, case.dsk_arrival)
+        for before in (0, 1):
+            orders = [before] * CHANGE_WORD + [1 - before] * (words - CHANGE_WORD)
+            received = [front_end(np.choose(orders, pin), orders) for pin in pins]
+            dsk_received = front_end(np.choose(orders, dsk_pins), orders)
+            name = "%s, order %d to %d" % (case.name, before, 1 - before)
+
+            frames = deskew_frames(dsk_received, hold)
+            inside = [start for start in frames if hold[0] <= start < hold[1]]
+            if inside or not any(start >= hold[1] for start in frames):
+                fail("%s: deskew frames %s around the hold %s" % (name, frames, hold))
+            delays = acquire(received, dsk_received, case.dsk_delay, ring_start=hold[0], hold=hold)
+            if delays != case.window_delays():
+                fail("%s: delays %s, window gives %s" % (name, delays, case.window_delays()))
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("cases", nargs="?", default="tests/cases")
+    parser.add_argument("--bit-order", choices=["0", "1", "both"], default="both",
+                        help="CONTROL.bit_order of the block and the SerDes in the link checks")
     arguments = parser.parse_args()
+    orders = [0, 1] if arguments.bit_order == "both" else [int(arguments.bit_order)]
     check_files(arguments.cases)
     source = Otu4Source(mfas_base=MFAS_BASE)
-    for index, case in enumerate(skew_cases()):
-        check_case(arguments.cases, source, index, case, 1 + 7 * index % 15)
+    for bit_order in orders:
+        for index, case in enumerate(skew_cases()):
+            check_case(arguments.cases, source, index, case, 1 + 7 * index % 15, bit_order)
     check_monitor(source)
+    check_order(source)
     if failures:
         print("MODEL FAIL: %d" % len(failures))
         sys.exit(1)
diff -ruN a/model/transmitter.py b/model/transmitter.py
--- a/model/transmitter.py
+++ b/model/transmitter.py
@@ -151,12 +151,16 @@
     return received
 
 
-def lane_words(received):
-    """16-bit lane words, bit 0 earliest."""
-    words = []
-    for first in range(0, len(received) - LANE_WORD_BITS + 1, LANE_WORD_BITS):
-        value = 0
-        for index in range(LANE_WORD_BITS):
-            value |= int(received[first + index]) << index
-        words.append(value)
-    return words
+def lane_words(received, bit_order=0):
+    """16-bit lane words as the SerDes presents them.
+
+    The earliest bit of each word is on bit 0, or on bit 15 when bit_order is 1.
+    """
+    count = len(received) // LANE_WORD_BITS
+    positions = np.arange(LANE_WORD_BITS)
+    if bit_order:
+        positions = positions[::-1]
+    weights = np.left_shift(1, positions).astype(np.int64)
+    bits = np.asarray(received[:count * LANE_WORD_BITS], dtype=np.int64)
+    bits = bits.reshape(count, LANE_WORD_BITS)
+    return [int(value) for value in bits @ weights]
