// Inputs of a deframer alone, as the top drives them
bind pic_deframer reset_rules #(.MIN_LOW(8)) rules (.clk(clk), .rst_n(rst_n), .scan_en(scan_en));
