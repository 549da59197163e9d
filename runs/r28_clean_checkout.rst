R28: release 2.0 from a clean checkout
======================================

``make signoff`` on a fresh clone of commit d643cc7, with an empty build
folder and an empty home folder, pinned to 7 cores (``CPUS=8-14
SIGNOFF_CORES=7``, layout and synthesis at 4 threads), while CI ran on the
other eight. It rebuilt release 1.0's levels, the lane ECO and the deframer
fix, whose pins release 2.0 takes, and release 2.0's levels, ran the
sign-off command on ``pic_lane_v2`` and then ``pic_top_v2``, and then the
project's own checks of release 2.0 and the fix's testbench runs. It took
3,095 s and no step failed.

::

   SIGNOFF PASS pic_lane_v2: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS pic_top_v2: 33 passed; not applicable: rebuilt

``record`` passed at both levels this time, against the figures that run R27
wrote. The final DEF and GDS of both levels came out byte for byte as those
of runs R25 and R27. The own checks passed as in run R25: flat timing
(setup +0.322 ns at ss, hold +0.105 ns at ff), the clock check, the
floorplan and layout checks (two open rows), the frozen floorplan, the spare
tables, the SRAM margins, the equivalence proofs, scan shift through all 24
chains (886 cycles), the reset simulation (12 runs, signature
a92765598a700856) and the fix's 13 testbench runs.

CI (``.ci/run``, the same way, on cores 0-7) passed on commit d643cc7 in 2,533
s while this run shared the machine, and on commit c1189f2, alone on the
machine, in 2,592 s. The later commits change documents and records only.
