# CHANGED PATHS
# The worst setup and hold path of each changed connection at both corners, before the edits and after routing.
# Before the edits the spares' pins sit on their tie and time nothing.
set changed_paths {
    enable_level {-through spare_23_mux2_1_0/X}
    enable_fall_next {-to spare_23_sdfrbpq_1_0/D}
    enable_fall {-from spare_23_sdfrbpq_1_0/CLK}
    request_fresh_next {-to spare_0_sdfrbpq_1_0/D}
    hold_write_next {-to {u_reg_ctrl.hold_write$_DFFE_PP_/D}}
    revision_bit0 {-through _10846_/Y}
    revision_bit1 {-through _10890_/Y}
}
set start_title "release 1.5, before the edits"
set routed_title "release 1.6, routed"
source eco/begin.tcl

# EDITS
# A fall of enable stays pending while the token register is held. Group 23's flop holds it, clocked from the
# ungated leaf of enable_seen and reset with the frame input. Its mux masks enable for the four gates of the
# marker logic, and the NOR, NAND and inverter give the next value !token_free && enable_seen && !enable_level
# from token_free's NAND (_01727_).
edit_pin spare_23_sdfrbpq_1_0 CLK clknet_leaf_24_clock_top_root5294
edit_pin spare_23_sdfrbpq_1_0 RESET_B net3613
edit_pin spare_23_sdfrbpq_1_0 Q eco_enable_fall
edit_pin spare_23_mux2_1_0 A0 net1732
edit_pin spare_23_mux2_1_0 S eco_enable_fall
edit_pin spare_23_mux2_1_0 X eco_enable_level
foreach {cell pin} {_07899_ B _07903_ A2 _09785_ B1 _12889_ A1} {
    edit_pin $cell $pin eco_enable_level
}
edit_pin spare_23_nor2_1_0 A _01727_
edit_pin spare_23_nor2_1_0 B eco_enable_level
edit_pin spare_23_nor2_1_0 Y eco_fall_held
edit_pin spare_23_nand2_1_0 A eco_fall_held
edit_pin spare_23_nand2_1_0 B u_frame_input.enable_seen
edit_pin spare_23_nand2_1_0 Y eco_fall_next_n
edit_pin spare_23_inv_2_0 A eco_fall_next_n
edit_pin spare_23_inv_2_0 Y eco_fall_next
edit_pin spare_23_sdfrbpq_1_0 D eco_fall_next

# A request that is high while the core is in reset writes nothing. Group 0's flop holds request_fresh on the
# clk_ctrl leaf of the hold registers. Its reset is the core reset's net3555, since net3663 beside the flop
# already drives eight pins, the fanout limit. The group's inverter and NAND give request_fresh || !reg_req, and
# its mux selects reg_write or the tie's 0 into the hold register's AOI.
edit_pin spare_0_sdfrbpq_1_0 CLK clknet_leaf_0_clock_ctrl_root5296
edit_pin spare_0_sdfrbpq_1_0 RESET_B net3555
edit_pin spare_0_sdfrbpq_1_0 Q eco_request_fresh
edit_pin spare_0_inv_2_0 A eco_request_fresh
edit_pin spare_0_inv_2_0 Y eco_request_stale
edit_pin spare_0_nand2_1_0 A eco_request_stale
edit_pin spare_0_nand2_1_0 B net80
edit_pin spare_0_nand2_1_0 Y eco_request_fresh_next
edit_pin spare_0_sdfrbpq_1_0 D eco_request_fresh_next
edit_pin spare_0_mux2_1_0 A1 net113
edit_pin spare_0_mux2_1_0 S eco_request_fresh
edit_pin spare_0_mux2_1_0 X eco_write_fresh
edit_pin remap8032 A2 eco_write_fresh

# METAL reads 2: bit 0 back to its tielo, bit 1 to its tiehi
edit_pin _10846_ A2 {u_reg_core.u_revision.g_bit[0].low}
edit_pin _10890_ A2 {u_reg_core.u_revision.g_bit[1].high}

source eco/end.tcl
