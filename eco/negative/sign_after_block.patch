--- a/rtl/fdc_xbar.sv
+++ b/rtl/fdc_xbar.sv
@@ -140,7 +140,7 @@
         receiver_shift[index] |= slot_select[slot] ? offset[8 * index + 2 * ((index + slot / 2) & 3) + slot % 2][1:0] : '0;
         receiver_weight[index] |= slot_select[slot] ? weight[8 * index + 2 * ((index + slot / 2) & 3) + slot % 2] : '0;
         receiver_current[index] |= slot_select[slot] & current[8 * index + 2 * ((index + slot / 2) & 3) + slot % 2];
-        receiver_negate[index] |= slot_select[slot] & correct[8 * index + 2 * ((index + slot / 2) & 3) + slot % 2] & phase[8 * index + 2 * ((index + slot / 2) & 3) + slot % 2];
+        receiver_negate[index] |= slot_select[slot] & correct[8 * index + 2 * ((index + slot / 2) & 3) + slot % 2];
       end
     end
   end
@@ -214,7 +214,9 @@
     shift_c <= shift_b;
     weight_c <= weight_b;
     current_c <= current_b;
-    negate_c <= negate_b;
+    for (int index = 0; index < 4; index++) begin
+      negate_c[index] <= negate_b[index] & phase[8 * index + 2 * ((index + slot_b / 2) & 3) + slot_b % 2];
+    end
   end
 
   // Lane l of receiver r takes bank (l - d) mod 4 of its pair.
