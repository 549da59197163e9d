// Drain bound of the end queue on a deframer alone
bind pic_deframer end_queue_drain drain (
  .clk(clk), .rst_n(rst_n), .short_seen(short_seen), .stripe_open(stripe_open), .line_index(line_index),
  .line_full(line_full), .flush_active(flush_active), .flush_row(flush_row), .flush_column(flush_column),
  .end_due(end_due), .release_end(release_end), .ends_before(ends_before), .ends_after(ends_after));
