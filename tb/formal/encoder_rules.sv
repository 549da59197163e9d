// Encoder inputs left free, but for the reset rules
bind pic_encoder reset_rules #(.MIN_LOW(8)) rules (.clk(clk), .rst_n(rst_n), .scan_en(scan_en));
