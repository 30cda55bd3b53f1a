--- a/model/fdc_model.py
+++ b/model/fdc_model.py
@@ -400,6 +400,12 @@
     def commit(self):
         self.pending = True
 
+    def withdraw(self):
+        """Drop a COMMIT that no block has taken, and return whether there was one (OKAY)."""
+        dropped = self.pending
+        self.pending = False
+        return dropped
+
     def core_reset(self):
         """Clear the active set and the block count, keep staging, PENDING and SRAMs."""
         self.active = LinkSet()
--- a/model/test_fdc_model.py
+++ b/model/test_fdc_model.py
@@ -163,6 +163,35 @@
         assert beats == expected, "block %d" % block
 
 
+def test_fabric_withdraw():
+    report("a withdrawn COMMIT is never applied, and the corrected set is")
+    generator = fdc.make_generator(6)
+    fabric = fdc.Fabric()
+    for address, word in enumerate(fdc.response_table(fdc.random_snapshots(generator))):
+        fabric.write_response(address, word)
+    assert not fabric.withdraw(), "withdraw with nothing pending"
+    old = fabric.active
+    fabric.staging = fdc.random_links(generator)
+    fabric.commit()
+    assert fabric.withdraw(), "withdraw of a pending COMMIT"
+    assert not fabric.withdraw(), "second withdraw"
+
+    # the next block keeps the old set
+    spectra = fdc.random_spectra(generator)
+    beats = fabric.block(fdc.spec_beats(spectra))
+    assert fabric.active is old
+    assert beats == fdc.out_beats(fdc.compute_direct(spectra, old, fabric.table))
+
+    # correct one link, commit again, and the block takes it
+    fabric.staging.offsets[2][5] = (fabric.staging.offsets[2][5] + 1) % fdc.BINS
+    fabric.commit()
+    spectra = fdc.random_spectra(generator)
+    beats = fabric.block(fdc.spec_beats(spectra))
+    assert fabric.active.offsets == fabric.staging.offsets
+    assert beats == fdc.out_beats(fdc.compute_direct(spectra, fabric.staging, fabric.table))
+    assert not fabric.withdraw(), "withdraw after the block took the set"
+
+
 def quantize(values, scale):
     return [(int(round(value.real * scale)), int(round(value.imag * scale))) for value in values]
 
