deliberate test bug: missing_restart_no_clear
--- a/rtl/spc_frame_input.sv
+++ b/rtl/spc_frame_input.sv
@@ -213,7 +213,7 @@
           token_beat <= 1'b0;
           token_abandon <= 1'b1;
           token_start <= 1'b1;
-          token_seed_clear <= 1'b1;
+          token_seed_clear <= 1'b0;
         end else begin
           position <= position + 9'd1;
           token_valid <= 1'b1;
