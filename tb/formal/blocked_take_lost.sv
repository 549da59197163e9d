// Lost-records mutant, in every encoder
bind pic_encoder blocked_check #(.MUTATION(1)) check (.*);
