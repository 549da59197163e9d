R18: release 1.2, every level from a clean checkout
===================================================

``make signoff`` on a fresh clone of commit de00689, with an empty build
folder and an empty home folder, pinned to 14 cores (``CPUS=0-13
SIGNOFF_CORES=14``, layout and synthesis at 4 threads). It rebuilt both
levels to GDS, the lane ECO, the top with the ECO lane and the deframer fix
on it, ran the sign-off command on each of the five configurations, and then
the project's own checks. It took 3,362 s and ended with status 0.

::

   SIGNOFF OPEN pic_lane (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN pic_top (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pic_lane_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF OPEN pic_top_eco (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pic_top_fix: 32 passed; not applicable: rebuilt, faults

================  ========  =======================================================
Configuration     Time (s)  Verdict
================  ========  =======================================================
layouts           278       every level, the lane ECO and the fix, to GDS
pic_lane          262       OPEN: ``hidden_start`` and ``suppression_end`` and what
                            they stop, as listed
pic_top           625       OPEN: the same, and ``levels`` (the lane's run is OPEN)
pic_lane_eco      498       PASS
pic_top_eco       593       OPEN: the same two runs, as listed
pic_top_fix       627       PASS
own checks        479       all pass; the top's utilization open, as listed
================  ========  =======================================================

Times are taken from the run's files. The three configurations on the
released top are open only with the rows of ``signoff/pending``: the two
bench runs, the same runs in gatesim, and coverage and mutants, which the
command takes only when every run passes. The first failures are those of
run R14 (``hidden_start``: a record of centre line 10 where 9 is expected;
``suppression_end``: a record at centre line 5 of a stripe whose centre
lines are all suppressed).

Own checks: the floorplan and layout checks of both levels, the ECO lane
and the fixed top (the top's utilization open, as listed); the equivalence proof of the
four final netlists (EQUIVALENT); the clock check; flat timing with the
frozen lane, with the ECO lane and with the fixed top, in both modes at ss
and ff (PASS in all twelve sessions); scan shift through 24 chains with
each top; the reset simulation (12 runs a top, one signature each); and the
fix's seven testbench runs.

Then ``signoff run --release`` on the two shipping configurations, on the
same build, one after the other (406 s and 663 s, ``-j 14``)::

   SIGNOFF PASS pic_lane_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS pic_top_fix: 32 passed; not applicable: rebuilt, faults

Figures
-------

The rebuilt layouts are those of runs R08, R11 and R17: the same slacks
and figures, and the frozen checks found the starts of both ECOs unchanged.

==============================  =============  =============  =============
Figure                          pic_lane_eco   pic_top_eco    pic_top_fix
==============================  =============  =============  =============
setup slack                     +0.048 ns      +0.310 ns      +0.095 ns
hold slack                      +0.043 ns      +0.157 ns      +0.133 ns
power, workload at tt           28.8 mW        318.7 mW       319.2 mW
changed instances               255 (1.52%)                   951 (4.27%)
==============================  =============  =============  =============

CI
--

``.ci/run`` on a fresh clone of commit cf5bd8e, with an empty home folder
and nothing but ``PATH`` in its environment, ended with status 0 after
1,692 s, the deframer fix's layout stage and its proof included. On commit
507656d, whose changes since are documents, records and the fix's copy of
the mutant-proof script, it ended with status 0 after 1,857 s.

Not run
-------

The open halves of the proofs of top 8 and top 22 were not run again here;
run R17 gives their state on the fixed deframer.
