deliberate test bug: early_restart_no_clear
--- a/rtl/spc_frame_input.sv
+++ b/rtl/spc_frame_input.sv
@@ -202,7 +202,7 @@
           token_beat <= 1'b1;
           token_abandon <= 1'b1;
           token_start <= 1'b1;
-          token_seed_clear <= 1'b1;
+          token_seed_clear <= 1'b0;
           token_beam <= 4'd0;
           token_index <= 5'd0;
         end else if (!head_first && (position == 9'd0)) begin
