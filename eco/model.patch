diff -ru a/model/fdc_model.py b/model/fdc_model.py
--- a/model/fdc_model.py
+++ b/model/fdc_model.py
@@ -207,6 +207,22 @@
     return banks
 
 
+# Core reset
+
+# Edges before e0 from which an accepted response word is lost
+RSP_LOST = 0
+
+
+def written_words(accept_edges, first_low, first_high):
+    """Return the accept edges whose words are written across a core reset from e0 to e1.
+
+    A word accepted up to e0 - 1 - RSP_LOST is written, also where a pointer
+    load sent it to one bank with the word before it, and a word accepted from
+    e0 - RSP_LOST to e1 - 1 is lost.
+    """
+    return [edge for edge in accept_edges if not first_low - RSP_LOST <= edge < first_high]
+
+
 # Lane arithmetic
 
 def interpolate(current, other, weight):
diff -ru a/model/test_fdc_model.py b/model/test_fdc_model.py
--- a/model/test_fdc_model.py
+++ b/model/test_fdc_model.py
@@ -131,6 +131,22 @@
     assert fdc.bank_location(address) == (2, 3, (3 << 6) | 0x11, (3 << 8) | (3 << 6) | 0x11)
 
 
+def test_core_reset_words():
+    for length in (1, 2, 12):
+        report("words accepted around a core reset of length %d" % length)
+        first_low, first_high = 100, 100 + length
+        edges = list(range(first_low - 3, first_high + 6))
+        written = fdc.written_words(edges, first_low, first_high)
+        assert written == [97, 98, 99] + list(range(first_high, first_high + 6))
+
+    report("a load at e0 - 1 sends the words of e0 - 2 and e0 - 1 to one bank, and both are written")
+    assert fdc.written_words([98, 99], 100, 101) == [98, 99]
+
+    report("a second reset from e1 + 1 loses nothing of the first reset's words")
+    edges = fdc.written_words([97, 98, 99], 100, 101)
+    assert fdc.written_words(edges, 102, 108) == [97, 98, 99]
+
+
 def test_fabric_two_blocks():
     report("fabric runs two blocks with a COMMIT between them")
     generator = fdc.make_generator(4)
