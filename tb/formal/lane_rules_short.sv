// Lane inputs with resets of any length, which the interface does not allow
bind pic_lane reset_rules #(.MIN_LOW(1)) rules (.clk(clk), .rst_n(rst_n), .scan_en(scan_en));
