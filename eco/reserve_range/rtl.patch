--- a/rtl/tpf_csr.sv
+++ b/rtl/tpf_csr.sv
@@ -178,7 +178,7 @@
       if (write_word == WORD_DISTANCE)
         prefetch_distance <= (write_data[3:0] == 4'd0) ? 4'd1 : write_data[3:0];
 
-      if (write_word == WORD_RESERVE && {1'b0, write_data[4:0]} <= 6'(MISS_ENTRIES))
+      if (write_word == WORD_RESERVE && write_data[5:0] <= 6'd31)
         prefetch_reserve <= reserve_field;
     end
   end
