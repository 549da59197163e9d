R40: release 2.4 from a clean checkout, and CI
==============================================

``make signoff`` on a clean clone of commit 18853db, with empty build and
home folders (``env -i``, ``CPUS=0-11 SIGNOFF_CORES=12``), took 4,360 s
(72.7 minutes). It rebuilt every layout that release 2.4 rests on, ran the
sign-off command on both of release 2.4's configurations, comparing the
records that run R39 wrote, and then the project's own checks:

::

   SIGNOFF PASS pic_lane_step: 31 passed; not applicable: macros, rebuilt, levels
   SIGNOFF PASS pic_top_step: 32 passed; not applicable: frozen, rebuilt
   Floorplan check of pic_lane: 12 checks passed, 1 open, 0 failed
   Floorplan check of pic_top: 15 checks passed, 2 open, 0 failed
   Layout check of pic_lane: 17 checks passed, 0 open, 0 failed
   Layout check of pic_top: 17 checks passed, 0 open, 0 failed
   Flat timing func ss_100C_1v60: PASS (and func ff, shift ss, shift ff)
   SCAN SHIFT PASS: 4 chains, 746 cycles of 40.0 ns
   SCAN SHIFT PASS: 24 chains, 890 cycles of 40.0 ns
   ABSTRACT KEPT: pins, obstructions, size and arcs as frozen

The equivalence proofs of both levels gave EQUIVALENT, the reset simulation
one signature from every start, and all 32 testbench runs beyond the bench
lists passed. The open checks are the rows of ``signoff/pending`` (the
lane's 68.3% after placement; the top's utilization and band crossings).
The layouts came out byte for byte as in the working build of R38 and R39:

==============================  ================
File                            SHA-256, first 16
==============================  ================
build/v2/pic_lane/final.def     277da7851095ba5b
build/dump/pic_top/final.def    37f64b77e708cfc5
build/step/pic_lane/final.def   67956ddefcb716ea
build/step/pic_lane/final.gds   249335544d1384ea
build/step/pic_top/final.gds    0462762733c72646
==============================  ================

Release 2.0's lane and release 2.1's top are those of release 2.3's run
R37, so the change of the clock stage for release 2.4 leaves the earlier
releases' layouts as they were. The sign-off figures equal R39's: lane
setup +0.172 ns and hold +0.008 ns, top +0.559 and +0.136 ns, block power
317.71 mW, mutants lane 28 of 30 and 19 of 20, top 28 of 30 (one more proved
equivalent) and 19 of 20, with the same survivors, and coverage 100% of
lines and branches at both levels (by the bench list alone: lane 100% and
99.1%, top 99.8% and 97.9%).

CI
--

``.ci/run`` on a clean clone of commit 02cf298, whose commits after 18853db
change documents only, with an empty home folder (``env -i``), passed in
1,715 s (28.6 minutes): ``ci: make ci ended with status 0 after 1715 s``.
It built every layout as above, ran the sign-off command's source checks
on both configurations (SIGNOFF PARTIAL, every check run passing, with the
mutant survivors of R39), the early check of the placed lane, the floorplan,
layout, clock, flat-timing, frozen-floorplan and equivalence checks of
release 2.4, the top's spare table and the 32 testbench runs.

Release
-------

With ``--release``, the lane's on commit 02cf298 and the top's on a147f10,
whose commits after 18853db change documents only (own output folders, one
run after the other):

::

   SIGNOFF PASS pic_lane_step: 31 passed; not applicable: macros, rebuilt, levels
   SIGNOFF PASS pic_top_step: 32 passed; not applicable: frozen, rebuilt

At a release the mutants count the bench list alone: lane 26 of 30 (86.7%,
survivors 9, 14, 16 and 19) and 18 of 20 (90%, survivors 90 and 94), top 26
of 30 (86.7%, survivors 0, 17, 23 and 28, one more proved equivalent) and 19
of 20 (95%, survivor 98), against 85% and 70%. The lane's 16, 19 and 90 and
the top's 0 (the record-stage qualifier of the dropped count in lane 3) and
17 (the line writer's hold condition) are killed by the extra runs
``mark_close``, ``mark_lapse`` and ``held_write`` in the whole runs.

Not run: ``make signoff-history``.
