// Line-mark mutant, in every encoder
bind pic_encoder blocked_check #(.MUTATION(0)) check (.*);
