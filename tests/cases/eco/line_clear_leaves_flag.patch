deliberate test bug: clear_leaves_flag
--- a/rtl/spc_equalizer.sv
+++ b/rtl/spc_equalizer.sv
@@ -357,7 +357,7 @@
       seeded <= 16'd0;
     end else if (s2_valid) begin
       if (s2_seed_clear) begin
-        seeded <= 16'd0;
+        seeded <= 16'h0080;
       end else if (s2_beat && (s2_index == 5'd31) && !beam_seeded) begin
         seeded[s2_beam] <= 1'b1;
       end
