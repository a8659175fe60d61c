deliberate test bug: clear_on_beats_only
--- a/rtl/spc_equalizer.sv
+++ b/rtl/spc_equalizer.sv
@@ -356,7 +356,7 @@
     if (!rst_n) begin
       seeded <= 16'd0;
     end else if (s2_valid) begin
-      if (s2_seed_clear) begin
+      if (s2_seed_clear && s2_beat) begin
         seeded <= 16'd0;
       end else if (s2_beat && (s2_index == 5'd31) && !beam_seeded) begin
         seeded[s2_beam] <= 1'b1;
