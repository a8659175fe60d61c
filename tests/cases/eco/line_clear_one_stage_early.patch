deliberate test bug: clear_one_stage_early
--- a/rtl/spc_equalizer.sv
+++ b/rtl/spc_equalizer.sv
@@ -320,7 +320,7 @@
   end
   // A start or restart clears every flag as it leaves this stage, and a beat that restarts a hop is taken as a
   // beat of a beam that is not seeded.
-  assign beam_seeded = seeded[s2_beam] && !s2_seed_clear;
+  assign beam_seeded = seeded[s2_beam] && !s2_seed_clear && !(s1_valid && s1_seed_clear);
 
   always_comb begin
     logic        [15:0] sample;
