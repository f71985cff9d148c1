diff --git a/model/tpf_ref.sv b/model/tpf_ref.sv
index 7bbf751..0f69dc2 100644
--- a/model/tpf_ref.sv
+++ b/model/tpf_ref.sv
@@ -848,8 +848,9 @@ package tpf_ref_pkg;
         ADDRESS_DISTANCE:
           if (strobe[0])
             prefetch_distance = data[3:0] == 0 ? 1 : int'(data[3:0]);
+        // The range check reads bit 5 as well, so a write of 32 to 63 is ignored, not wrapped.
         ADDRESS_RESERVE:
-          if (strobe[0] && int'(data[4:0]) <= miss_entries)
+          if (strobe[0] && data[5:0] <= 6'd31)
             prefetch_reserve = data[4:0] == 0 ? 1 : int'(data[4:0]);
         default:
           if (!(word >= ADDRESS_COUNTERS && word < ADDRESS_COUNTERS + 8 * COUNTERS))
