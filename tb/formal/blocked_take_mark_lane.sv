// Line-mark mutant, in the encoder of lane 1
bind pic_top.u_lane1.encoder blocked_check #(.MUTATION(0)) check (.*);
