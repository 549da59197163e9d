// Lane inputs as the top drives them
bind pic_lane reset_rules #(.MIN_LOW(8)) rules (.clk(clk), .rst_n(rst_n), .scan_en(scan_en));
