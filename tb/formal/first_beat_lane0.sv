// First-beat mutant, in the encoder of lane 0
bind pic_top.u_lane0.encoder first_beat_check check (.*);
