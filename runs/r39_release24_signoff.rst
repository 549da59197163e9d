R39: release 2.4 signed off in whole runs
=========================================

The sign-off command's whole runs on release 2.4's configurations, each the
first of its configuration, with ``--record``, on the sources and layouts of
commit da4b8d4 (the top's run read the open rows of commit 18853db, which
changes no source).

::

   SIGNOFF PASS pic_lane_step: 30 passed; not applicable: macros, rebuilt, levels, record
   SIGNOFF PASS pic_top_step: 31 passed; not applicable: frozen, rebuilt, record

==================================  ==================  ==================
Figure                              Release 2.3 (R36)   Release 2.4
==================================  ==================  ==================
lane setup, ss / hold, ff           +0.094 / +0.039 ns  +0.172 / +0.008 ns
top setup, ss / hold, ff            +0.559 / +0.161 ns  +0.559 / +0.136 ns
mean insertion, top registers, ss   4.633 ns            4.633 ns
top clock power, tt, workload       25.4 mW             25.4 mW
lane power / lane clock power       27.99 / 5.40 mW     27.49 / 4.98 mW
block power, tt, workload           319.73 mW           317.71 mW
static IR drop, top                 1.74%               1.42% (lane 0.03%)
coverage, lane (lines, branches)    100%, 100%          100% (372), 100% (117)
coverage, top (lines, branches)     100%, 100%          100% (1,023), 100% (374)
mutants, lane (all, control)        27 and 19           28 and 19
mutants, top (all, control)         28 and 19           28 and 19
lane synthesis cells                13,751              14,016
==================================  ==================  ==================

The lane's survivors are 9 and 14, which run R09 proved equivalent, and 94
of the control draw, the reset of ``block_entered``, which the next centre
start's block token sets before any centre beat reads it (no proof), as
release 2.3's 93. At a release, where the bench list alone counts, 16 (a
block kept named across a released end in the cycle of a closing centre
beat) and 19 and 90 (the take's term of the lead's overflow, and the lost
flag held across a centre start) survive too, which ``mark_close`` and
``mark_lapse`` kill: 86.7% and 90%, against 85% and 70%. Lines and branches
are covered 100% and 99.1% by the bench list alone.

The top's survivors are 23 (``flag_first`` of lane 0, release 2.1's
survivor), 28 (the line-mark term of ``blocked`` in lane 1, release 2.3's
top survivor 9 in another lane) and 98 of the control draw (proved
equivalent in run R09); one more was proved equivalent by the command. A
record that this term would let in needs two free queue entries while a
mark waits behind another status record, which a held link never gives,
since the waiting records then take the entry that each pop frees; a run
written for it, with records on back-to-back beats behind a waiting block
mark, passed with the term removed and was not kept.

The lane's hold at ff, +0.008 ns, is the path from ``scan_in[2]`` to its
chain's first flop under the lane's own port budget; flat timing with the
top reads +0.096 ns (run R38). The
block's power falls below release 2.0's aim of 319.2 mW, since the lane laid
out again draws 0.50 mW less than release 2.3's ECO lane, 0.42 mW of it in
its clock network.
