// Mask-stage clock of the encoder as the lane gates it
bind pic_encoder mask_clock_rule mask_rule (.clk(clk), .scan_en(scan_en), .slot_valid(slot_valid), .mask_clk(mask_clk));
