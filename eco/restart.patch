diff --git a/rtl/spc_equalizer.sv b/rtl/spc_equalizer.sv
index bf527f3..178cca9 100644
--- a/rtl/spc_equalizer.sv
+++ b/rtl/spc_equalizer.sv
@@ -318,7 +318,9 @@ module spc_equalizer (
       estimate[16*k +: 16] = s2_lane_bank[k] ? capture[1][16*k +: 16] : capture[0][16*k +: 16];
     end
   end
-  assign beam_seeded = seeded[s2_beam];
+  // A start or restart clears every flag as it leaves this stage, and a beat that restarts a hop is taken as a
+  // beat of a beam that is not seeded.
+  assign beam_seeded = seeded[s2_beam] && !s2_seed_clear;
 
   always_comb begin
     logic        [15:0] sample;
diff --git a/rtl/spc_frame_input.sv b/rtl/spc_frame_input.sv
index 704eb8e..655c414 100644
--- a/rtl/spc_frame_input.sv
+++ b/rtl/spc_frame_input.sv
@@ -202,6 +202,7 @@ module spc_frame_input (
           token_beat <= 1'b1;
           token_abandon <= 1'b1;
           token_start <= 1'b1;
+          token_seed_clear <= 1'b1;
           token_beam <= 4'd0;
           token_index <= 5'd0;
         end else if (!head_first && (position == 9'd0)) begin
@@ -212,6 +213,7 @@ module spc_frame_input (
           token_beat <= 1'b0;
           token_abandon <= 1'b1;
           token_start <= 1'b1;
+          token_seed_clear <= 1'b1;
         end else begin
           position <= position + 9'd1;
           token_valid <= 1'b1;
diff --git a/rtl/spc_reg_core.sv b/rtl/spc_reg_core.sv
index 29310b5..fb11479 100644
--- a/rtl/spc_reg_core.sv
+++ b/rtl/spc_reg_core.sv
@@ -50,7 +50,7 @@ module spc_reg_core (
 );
 
   localparam logic [31:0] IDENTITY = 32'h5350_4331;
-  localparam logic [7:0] METAL = 8'h00;
+  localparam logic [7:0] METAL = 8'h01;
   localparam int CONFIGS = 5;
   localparam logic [8:0] CONFIG_ADDR [CONFIGS] = '{9'h004, 9'h005, 9'h006, 9'h007, 9'h008};
 
