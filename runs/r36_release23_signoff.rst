R36: release 2.3 signed off in whole runs
=========================================

The sign-off command's whole runs on release 2.3's configurations, each the
first of its configuration, with ``--record`` (lane on commit 42f2ab2, top
on commit 5ef8801, whose sources add the runs ``mark_flush``, ``mark_held``
and ``mark_close``).

::

   SIGNOFF PASS pic_lane_blocks: 30 passed; not applicable: macros, rebuilt, levels, record
   SIGNOFF PASS pic_top_blocks: 31 passed; not applicable: frozen, rebuilt, record

==================================  ==================  ==================
Figure                              Release 2.2 (R33)   Release 2.3
==================================  ==================  ==================
lane setup, ss / hold, ff           +0.098 / +0.039 ns  +0.094 / +0.039 ns
top setup, ss / hold, ff            +0.559 / +0.161 ns  +0.559 / +0.161 ns
mean insertion, top registers, ss   4.63 ns             4.633 ns
top clock power, tt, workload       25.4 mW             25.4 mW
lane power / lane clock power       27.92 / 5.39 mW     27.99 / 5.40 mW
block power, tt, workload           319.45 mW           319.73 mW
static IR drop, top                 1.74%               1.74% (lane 0.03%)
coverage, top (lines, branches)     100%, 100%          100% (1,004), 100% (354)
mutants, lane (all, control)        28 and 19           27 and 19
mutants, top (all, control)         29 and 19           28 and 19
lane synthesis cells                13,605              13,751
==================================  ==================  ==================

The lane's run used the sources of 42f2ab2. Its survivors were 9 and 14
(both proved equivalent in run R09), 16 (the block stays named across a
released end in the cycle of a closing centre beat) and 93 of the control
draw (the reset of the encoder's new flags, which the next centre start's
block token sets before any centre beat reads them). ``mark_close`` was
written for 16 (run R35) and kills it in a copy of the lane; the runs of R37
show the lane's draw with it. The top's survivors are 9 (the line-mark term
of ``blocked``) and 23 (``flag_first`` of lane 0, whose only reader is now
the first-beat term of the stripe flags, which every stripe end already
restarts), with 98 of the control draw; 23 is release 2.1's survivor again,
since release 2.2's use of the first centre beat in the mark is gone. At a
release the bench list alone counts: 90% of the top's draw (27 of 30).

The block's power is 0.53 mW over release 2.0's aim, 0.28 mW more than
release 2.2's: each lane clocks nine more flops, and repair buffers drive
the new cells' long wires (run R35). It is an open row.

Not run: ``--release`` on these configurations, and ``make signoff-history``.
