R04: first whole sign-off of the lane
=====================================

``signoff run signoff/pic_lane.toml`` on the routed lane of R03 (RTL and
flow of commit 3aa93dd), 18.5 minutes on 4 cores. Every check ran. Excerpt of
the report:

::

   FAIL  structure    5 of 6 items passed, 14 s
           fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input": cfg_data[27], ...
   PASS  lvs          9 of 9 items passed, 360 s
   PASS  slack        30 of 30 items passed, 513 s
   PASS  coverage     3 of 3 items passed, 677 s
   PASS  drc          3 of 3 items passed, 759 s
   PASS  ir           2 of 2 items passed, 761 s
   PASS  gatesim      16 of 16 items passed, 870 s
   PASS  mutants      2 of 2 items passed, 1110 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pic_lane: run once with --record, and commit it
   SIGNOFF FAIL pic_lane (not signed off): 26 passed; failed: structure, record

================================  ============
Figure                            Value
================================  ============
setup slack, func ss              +0.704 ns
hold slack, func ff               +0.095 ns
clock latency / skew (ss)         2.343 / 0.185 ns
clock slew at registers (tt)      114 ps
port skew                         0.104 ns
power (workload, tt)              27.8 mW
static IR drop                    0.037% (0.67 mV), limit 1%
lines / branches covered          98.4% / 95.3%
mutants caught, all / control     93% / 85%
cells, synthesis / placed         13,576 / 16,183
utilization                       68.9%
================================  ============

Cause and fix: the settings port ``cfg_data`` carried 32 bits of which a
checker reads 27. The port was narrowed to 27 bits at the lane and in the
top's parser (commit 5e1424a), rather than listing the bits as unread. The
record check needs a first ``--record`` run on the rebuilt lane. The IR
figure is fed at the 42 VPWR and 60 VGND points where the top's met5 straps
cross the lane's met4 straps; the lane's own share of the 3% is 1%.
