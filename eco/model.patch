diff --git a/model/cep_model.py b/model/cep_model.py
index b88dfb6..ab9c4d2 100644
--- a/model/cep_model.py
+++ b/model/cep_model.py
@@ -14,6 +14,7 @@ COUNT_MAX = 0xFFFF
 COUNTER_MAX = 0xFFFFFFFF
 ERRORS_MAX = 0xFFFF
 ABORT_FLAG = 1 << 31
+MAP_ERROR_FLAG = 1 << 30
 
 OP_MAP = 1
 OP_WINDOW = 2
@@ -165,7 +166,8 @@ class HostDecoder:
 
     feed() returns a list of actions, each a tuple:
     ("map", quadrant, address, entry), ("window", ox, oy), ("mode", mode3x3),
-    ("start", run), ("readout",), ("clear",), ("error",).
+    ("start", run), ("readout",), ("clear",), ("error",), ("map_error",).
+    A packet error of a MAP packet is ("map_error",), any other ("error",).
     """
 
     def __init__(self):
@@ -184,10 +186,11 @@ class HostDecoder:
         if self.state == "header":
             return self._header(data, last)
 
-        if self.state == "drop":
+        if self.state in ("drop", "map_drop"):
             if last:
+                error = "map_error" if self.state == "map_drop" else "error"
                 self.state = "header"
-                return [("error",)]
+                return [(error,)]
             return []
 
         # map entries are written as they arrive, whatever follows
@@ -198,10 +201,10 @@ class HostDecoder:
         if self.remaining == 0 and last:
             self.state = "header"
         elif self.remaining == 0:
-            self.state = "drop"
+            self.state = "map_drop"
         elif last:
             self.state = "header"
-            actions.append(("error",))
+            actions.append(("map_error",))
         return actions
 
     def _header(self, data, last):
@@ -209,7 +212,7 @@ class HostDecoder:
 
         if opcode == OP_MAP:
             if last:
-                return [("error",)]
+                return [("map_error",)]
             self.quadrant = (data >> 26) & 0x3
             self.address = (data >> 16) & 0x1FF
             self.remaining = (data & 0x1FF) + 1
@@ -286,6 +289,7 @@ class Top:
         self.counted = 0
         self.dropped = 0
         self.errors = 0
+        self.map_error = 0
         self.decoder.reset()
 
     # events and positions
@@ -335,12 +339,17 @@ class Top:
         elif kind == "start":
             self.run = action[1]
         elif kind == "readout":
+            # loading T2 clears the flag, and a READOUT in readout reset loads none
             if not self.readout_in_reset:
                 self.frames.append(self.frame())
+                self.map_error = 0
         elif kind == "clear":
             self.clear()
         elif kind == "error":
             self.errors = min(self.errors + 1, ERRORS_MAX)
+        elif kind == "map_error":
+            self.errors = min(self.errors + 1, ERRORS_MAX)
+            self.map_error = 1
 
     def clear(self):
         self.banks = [[0] * BANK_WORDS for _ in range(self.n_banks)]
@@ -348,6 +357,11 @@ class Top:
         self.dropped = 0
         self.errors = 0
 
+    def memory_test(self):
+        """March C- to its end, which leaves every map entry and bank word at 0."""
+        self.maps = [[0] * BANK_WORDS for _ in range(4)]
+        self.banks = [[0] * BANK_WORDS for _ in range(self.n_banks)]
+
     # readout
 
     def frame(self):
@@ -358,9 +372,19 @@ class Top:
             words.append(self.banks[bank][word])
         words.append(self.counted)
         words.append(self.dropped)
-        words.append(self.errors & ERRORS_MAX)
+        words.append((self.errors & ERRORS_MAX) | (MAP_ERROR_FLAG if self.map_error else 0))
         return words
 
+    def cut_frame(self, t2_loaded):
+        """A readout reset that cuts the last frame.
+
+        Its flag is lost if T2 had been loaded. Otherwise the READOUT was
+        abandoned before T2, and the flag was never cleared.
+        """
+        frame = self.frames.pop()
+        if not t2_loaded and frame[-1] & MAP_ERROR_FLAG:
+            self.map_error = 1
+
 
 def check(condition, what):
     if not condition:
diff --git a/model/test_cep_model.py b/model/test_cep_model.py
index b16b0f0..e44d2f6 100644
--- a/model/test_cep_model.py
+++ b/model/test_cep_model.py
@@ -421,8 +421,164 @@ def test_decoder_actions():
     assert decoder.feed(0x1, False) == [("map", 2, 9, 0x1)]
     assert decoder.feed(0x2, False) == [("map", 2, 10, 0x2)]
     assert decoder.feed(0x3, False) == []
-    assert decoder.feed(0x4, True) == [("error",)]
+    assert decoder.feed(0x4, True) == [("map_error",)]
     assert decoder.feed(cep.header_window(1, 2), True) == [("window", 1, 2)]
+    assert decoder.feed(cep.header_map(0, 0, 1), True) == [("map_error",)]
+    assert decoder.feed(cep.header_map(0, 0, 3), False) == []
+    assert decoder.feed(0x5, True) == [("map", 0, 0, 0x5), ("map_error",)]
+    assert decoder.feed(0x90000000, False) == []
+    assert decoder.feed(0x6, True) == [("error",)]
+
+
+# map error flag
+
+def t2(top, frame=-1):
+    return top.frames[frame][-1]
+
+
+def test_map_error_paths():
+    short = [cep.header_map(1, 40, 4), 0xA, 0xB]
+    header_only = [cep.header_map(2, 50, 3)]
+    long = [cep.header_map(3, 60, 2), 0xA, 0xB, cep.header_start(1)]
+    for packet in (short, header_only, long):
+        top = loaded_top()
+        top.host_packet(packet)
+        assert (top.map_error, top.errors) == (1, 1)
+        top.host_packet([cep.header_readout()])
+        assert t2(top) == cep.MAP_ERROR_FLAG | 1
+        assert top.map_error == 0
+
+
+def test_map_error_two_frames():
+    top = loaded_top()
+    top.host_packet([cep.header_map(0, 0, 1)])
+    top.host_packet([cep.header_readout()])
+    top.host_packet([cep.header_readout()])
+    assert [frame[-1] for frame in top.frames] == [0x40000001, 0x00000001]
+
+
+def test_other_errors_leave_map_error():
+    packets = [[0x00000000], [0x70000000, 0x1], [0xF0000000], [cep.header_start(1), cep.header_start(1)],
+               [cep.header_readout(), 0x2]]
+    for flag in (0, 1):
+        top = loaded_top()
+        if flag:
+            top.host_packet([cep.header_map(0, 0, 2), 0x1])
+        for packet in packets:
+            top.host_packet(packet)
+        assert (top.map_error, top.errors) == (flag, flag + 5)
+        top.host_packet([cep.header_readout()])
+        assert t2(top) == (cep.MAP_ERROR_FLAG if flag else 0) | (flag + 5)
+
+
+def test_map_error_survives_start_of_run():
+    top = loaded_top()
+    top.maps[0] = [0x7] * cep.BANK_WORDS
+    top.host_packet([cep.header_map(0, 0, 512)] + list(range(100)))
+    top.host_packet([cep.header_start(0)])
+    top.host_packet([cep.header_clear()])
+    top.host_packet([cep.header_window(5, 6)])
+    top.host_packet([cep.header_start(1)])
+    top.host_packet([cep.header_readout()])
+    assert t2(top) == cep.MAP_ERROR_FLAG
+    assert top.maps[0][99] == 99 and top.maps[0][100] == 0x7
+
+
+def test_map_error_core_reset():
+    top = loaded_top()
+    top.host_packet([cep.header_map(2, 0, 1)])
+    top.host_word(cep.header_map(2, 8, 4), False)
+    top.host_word(0x1234, False)
+    top.core_reset()
+    assert (top.map_error, top.errors) == (0, 0)
+    assert top.maps[2][8] == 0x1234
+
+    # the first packet after the reset is a header again
+    top.host_packet([cep.header_map(2, 0, 1)])
+    top.host_packet([cep.header_readout()])
+    assert t2(top) == cep.MAP_ERROR_FLAG | 1
+
+
+def test_aborted_trailer_without_map_error():
+    top = loaded_top()
+    top.host_packet([cep.header_map(2, 0, 1)])
+    assert top.map_error == 1
+    top.core_reset()
+    assert cep.aborted_frame([1, 2], 8)[-1] == cep.ABORT_FLAG
+    assert top.map_error == 0
+
+
+def test_map_error_memory_test():
+    for flag in (0, 1):
+        top = loaded_top()
+        if flag:
+            top.host_packet([cep.header_map(1, 0, 1)])
+        top.maps[1][3] = 0x55
+        top.memory_test()
+        assert top.maps[1][3] == 0 and top.map_error == flag
+        top.host_packet([cep.header_readout()])
+        assert t2(top) == (cep.MAP_ERROR_FLAG | 1 if flag else 0)
+
+
+def test_map_error_readout_in_reset():
+    top = loaded_top()
+    top.host_packet([cep.header_map(1, 0, 1)])
+    top.readout_in_reset = True
+    top.host_packet([cep.header_readout()])
+    assert top.frames == [] and top.map_error == 1
+    top.readout_in_reset = False
+    top.host_packet([cep.header_readout()])
+    assert t2(top) == cep.MAP_ERROR_FLAG | 1
+
+
+def test_map_error_cut_frame():
+    # cut before T2 was loaded: the flag stays for the next frame
+    top = loaded_top()
+    top.host_packet([cep.header_map(1, 0, 1)])
+    top.host_packet([cep.header_readout()])
+    top.cut_frame(t2_loaded=False)
+    assert top.frames == [] and top.map_error == 1
+    top.host_packet([cep.header_readout()])
+    assert t2(top) == cep.MAP_ERROR_FLAG | 1
+
+    # cut after: the report is lost, unless a new error comes
+    top.host_packet([cep.header_map(1, 0, 1)])
+    top.host_packet([cep.header_readout()])
+    top.cut_frame(t2_loaded=True)
+    top.host_packet([cep.header_readout()])
+    assert t2(top) == 2
+    top.host_packet([cep.header_readout()])
+    top.cut_frame(t2_loaded=True)
+    top.host_packet([cep.header_map(1, 0, 1)])
+    top.host_packet([cep.header_readout()])
+    assert t2(top) == cep.MAP_ERROR_FLAG | 3
+
+
+def test_clear_leaves_map_error():
+    top = loaded_top()
+    top.host_packet([cep.header_map(1, 0, 1)])
+    top.host_word(0, True)
+    top.host_packet([cep.header_clear()])
+    assert (top.map_error, top.errors) == (1, 0)
+    top.host_packet([cep.header_readout()])
+    assert t2(top) == cep.MAP_ERROR_FLAG
+
+
+def test_every_packet_error_counted():
+    top = loaded_top()
+    stream = [
+        [cep.header_map(0, 0, 1)],
+        [0x00000000],
+        [cep.header_map(0, 0, 3), 0x1],
+        [0xC0000000, 0x1, 0x2],
+        [cep.header_map(0, 0, 1), 0x1, 0x2],
+        [cep.header_mode(1), 0x1],
+    ]
+    for packet in stream:
+        top.host_packet(packet)
+    top.host_packet([cep.header_readout()])
+    assert t2(top) == cep.MAP_ERROR_FLAG | 6
+    assert t2(top) & 0x3FFF0000 == 0
 
 
 # crossbar rate model
diff --git a/tests/cases/host_stream.txt b/tests/cases/host_stream.txt
index 16ad46b..1edbee6 100644
--- a/tests/cases/host_stream.txt
+++ b/tests/cases/host_stream.txt
@@ -61,5 +61,5 @@ expect map 1 510 0005000a
 expect map 1 511 0006000c
 expect map 2 5 0007000e
 expect map 2 6 00080010
-expect frame 0 trailer 00000000 00000000 00000006
+expect frame 0 trailer 00000000 00000000 40000006
 expect frame 1 trailer 00000000 00000000 00000001
