# CHANGED PATHS
# The worst setup and hold path of each changed connection at both corners, before the edits and after routing.
# The revision bit's tie cells drive constants, which are not timed, but the bit's value opens or closes the
# other arcs of the read mux's gate that it enters.
set changed_paths {
    seed_clear_next {-to {u_frame_input.token_seed_clear$_DFFE_PP0P_/D}}
    framing_error_next {-to {u_frame_input.frame_error$_DFF_PP0_/D}}
    seeded_to_datapath {-through _09677_/A}
    seeded_to_flags {-through _09678_/C}
    seed_clear_to_datapath {-from {u_equalizer.s2_seed_clear$_DFF_P_/CLK} -through _09677_/A}
    revision_read_mux {-through _10846_/Y}
}
set start_title "release 1.4, before the edits"
set routed_title "release 1.5, routed"
source eco/begin.tcl

# EDITS
# Restart clears the seeded flags. token_seed_clear's next value becomes the old one or the framing error's next
# value, which the error's long wire carries past group 23. The two are never high together, since the error
# needs a loaded beat and a loaded beat clears the old value, so the group's XOR serves as the OR.
edit_pin spare_23_xor2_1_0 A _06717_
edit_pin spare_23_xor2_1_0 B net5103
edit_pin spare_23_xor2_1_0 X eco_seed_clear_next
edit_pin {u_frame_input.token_seed_clear$_DFFE_PP0P_} D eco_seed_clear_next

# The restarting beat is not seeded. The mux of the seeded flags ends in a NAND of two terms, whose complement
# the group's AOI takes with s2_seed_clear to give beam_seeded && !s2_seed_clear to the datapath's buffer. The
# flags' own update keeps the NAND, since a seed clear overrides it there.
edit_pin spare_23_a21oi_1_0 A1 _00867_
edit_pin spare_23_a21oi_1_0 A2 _00876_
edit_pin spare_23_a21oi_1_0 B1 u_equalizer.s2_seed_clear
edit_pin spare_23_a21oi_1_0 Y eco_beam_seeded
edit_pin _09677_ A eco_beam_seeded

# METAL bit 0 moves to its tiehi
edit_pin _10846_ A2 {u_reg_core.u_revision.g_bit[0].high}

source eco/end.tcl
