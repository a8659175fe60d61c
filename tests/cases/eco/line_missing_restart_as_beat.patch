deliberate test bug: missing_restart_as_beat
--- a/rtl/spc_frame_input.sv
+++ b/rtl/spc_frame_input.sv
@@ -210,7 +210,7 @@
           frame_error <= 1'b1;
           synced <= 1'b0;
           token_valid <= 1'b1;
-          token_beat <= 1'b0;
+          token_beat <= 1'b1;
           token_abandon <= 1'b1;
           token_start <= 1'b1;
           token_seed_clear <= 1'b1;
