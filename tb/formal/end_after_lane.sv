// Stripe-end mutant, in the encoder of lane 0
bind pic_top.u_lane0.encoder end_after_check check (.clk(clk), .rst_n(rst_n), .end_after(end_after),
                                                    .record_end_short(record_end_short));
