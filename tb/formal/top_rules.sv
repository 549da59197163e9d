// Top inputs as the interface allows them
bind pic_top reset_rules #(.MIN_LOW(8)) rules (.clk(clk), .rst_n(rst_n), .scan_en(scan_en));
