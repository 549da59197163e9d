// Stripe-end mutant, in every encoder
bind pic_encoder end_after_check check (.clk(clk), .rst_n(rst_n), .end_after(end_after),
                                        .record_end_short(record_end_short));
