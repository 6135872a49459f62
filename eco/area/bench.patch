--- a/tb/srch_top_tb.sv
+++ b/tb/srch_top_tb.sv
@@ -1265,7 +1265,8 @@
       fail($sformatf("CONFIG.LANES is %0d, not a multiple of 8 from 16 to 56", lanes));
       lanes = srch_pkg::LANES;
     end
-    slots = (256 / lanes) > 8 ? 8 : 256 / lanes;
+    // two energy slots an engine at the area ECO levels
+    slots = 2;
     if (value !== {13'd0, 3'd4, 4'd4, 4'(slots), 8'(lanes)})
       fail($sformatf("CONFIG reads 0x%08h, expected LANES %0d, SLOTS %0d, 4 engines and 4 peaks",
                      value, lanes, slots));
