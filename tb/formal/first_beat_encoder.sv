// First-beat mutant, in every encoder
bind pic_encoder first_beat_check check (.*);
