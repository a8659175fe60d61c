# CHANGED PATHS
# The worst setup and hold path of each changed connection at both corners, before the edits and after routing.
# Before the edits the spares' pins sit on their tie and time nothing.
set changed_paths {
    enable_level {-through spare_23_mux2_1_0/X}
    enable_rise_next {-to spare_16_sdfrbpq_1_0/D}
    enable_rise {-from spare_16_sdfrbpq_1_0/CLK}
    enable_fall_next {-to spare_23_sdfrbpq_1_0/D}
    request_fresh_reset {-to spare_0_sdfrbpq_1_0/RESET_B}
    request_fresh {-from spare_0_sdfrbpq_1_0/CLK}
    revision_bit0 {-through _10846_/Y}
}
set start_title "release 1.6, before the edits"
set routed_title "release 1.7, routed"
source eco/begin.tcl

# EDITS
# A rise of enable behind a pending fall, or behind an abandon marker in the held token register, stays pending
# in group 16's flop, clocked from the leaf of enable_seen and the pending fall and reset from the core reset's
# net3562 beside it. Its NOR gives !(enable_rise || enable), which group 23's inverter turns into the mux's input
# for a clear pending fall. The next value is (enable_rise || enable) && (enable_fall || (!enable_seen &&
# !token_free)): group 23's NOR gives !enable_seen && !token_free from token_free's NAND (_01727_), group 16's AOI
# with both AND inputs on it gives the inverse of the OR with the pending fall, and group 16's second NOR joins both.
# The AOI stands in for a NOR, since group 16's are taken and the OAI of group 23 would need its tiehi, a cell
# whose output was open and which sign-off therefore counts as added.
edit_pin spare_16_sdfrbpq_1_0 CLK clknet_leaf_24_clock_top_root5294
edit_pin spare_16_sdfrbpq_1_0 RESET_B net3562
edit_pin spare_16_sdfrbpq_1_0 Q eco_enable_rise
edit_pin spare_16_nor2_1_0 A eco_enable_rise
edit_pin spare_16_nor2_1_0 B net1732
edit_pin spare_16_nor2_1_0 Y eco_rise_or_enable_n
edit_pin spare_23_inv_2_1 A eco_rise_or_enable_n
edit_pin spare_23_inv_2_1 Y eco_rise_or_enable
edit_pin spare_23_mux2_1_0 A0 eco_rise_or_enable
edit_pin spare_23_nor2_1_1 A u_frame_input.enable_seen
edit_pin spare_23_nor2_1_1 B _01727_
edit_pin spare_23_nor2_1_1 Y eco_held_after_abandon
edit_pin spare_16_a21oi_1_0 A1 eco_held_after_abandon
edit_pin spare_16_a21oi_1_0 A2 eco_held_after_abandon
edit_pin spare_16_a21oi_1_0 B1 eco_enable_fall
edit_pin spare_16_a21oi_1_0 Y eco_rise_kept_n
edit_pin spare_16_nor2_1_1 A eco_rise_or_enable_n
edit_pin spare_16_nor2_1_1 B eco_rise_kept_n
edit_pin spare_16_nor2_1_1 Y eco_rise_next
edit_pin spare_16_sdfrbpq_1_0 D eco_rise_next

# The reset pin clears request_fresh. The raw reset reaches the core reset synchronizer at net3753, some 400 um
# north of group 0, so group 10's buffer repeats it on the way and the synchronizer's buf_1 sees a short branch.
edit_pin spare_10_buf_4_0 A net3753
edit_pin spare_10_buf_4_0 X eco_core_reset_pin
edit_pin spare_0_sdfrbpq_1_0 RESET_B eco_core_reset_pin

# METAL reads 3: bit 0 to its tiehi, bit 1 stays on its tiehi
edit_pin _10846_ A2 {u_reg_core.u_revision.g_bit[0].high}

source eco/end.tcl
