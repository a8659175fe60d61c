number,draw,verdict,run,change
0,all,caught,test=restart,"rtl/spc_frame_input.sv:205: u_frame_input.token_seed_clear stuck at 0 in 'token_seed_clear <= 1'b1;', in the logic of u_frame_input.token_seed_clear"
1,all,survived,,"rtl/spc_equalizer.sv:323: u_equalizer.s2_seed_clear stuck at 0 in 'assign beam_seeded = seeded[s2_beam] && !s2_seed_clear;'"
2,all,survived,,"rtl/spc_equalizer.sv:147: u_equalizer.hazard stuck at 0 in the logic of u_equalizer.s1_valid"
