R14: the released deframer's faults in the sign-off
===================================================

Release 1.1 kept the testbench runs ``hidden_start`` and ``suppression_end``
out of every bench list, so its SIGNOFF PASS said nothing about the two
deframer faults that they show. Both runs are now in the bench list of each
configuration whose testbench runs the released deframer (``pic_lane``,
``pic_top``, ``pic_lane_eco`` and ``pic_top_eco``), and each failure is
listed in ``signoff/pending`` under the sign-off command's own key.

First runs
----------

The first whole run, of ``pic_lane`` on commit 85d01db with only the two
bench items listed, ended in SIGNOFF FAIL after 425 s. The command runs
gatesim on every bench run, and it takes coverage and mutants only when every
run passes with no mutant on, so the two failing runs also stopped those
three checks::

   ERROR coverage     1 of 2 items passed, 376 s
           error run: run test=hidden_start of pic_tb does not pass: ...
   ERROR mutants      0 of 1 items passed, 397 s
   FAIL  gatesim      18 of 22 items passed, 423 s
   SIGNOFF FAIL pic_lane (not signed off): 25 passed; failed: coverage, mutants, gatesim; open: bench

The run of ``pic_top`` that followed was stopped. Commit 174a74a lists, for
each of the four configurations, the two bench runs, the same two runs in
gatesim (synthesized and final netlists, every start state), and coverage
and mutants as not measured, 24 rows in all. The failure counts are the
testbench's own totals: 238 on the released sources and 239 with the
isolated-pixel patches, whose class adds a record. Earlier records quoted 41
for ``hidden_start``, which is the number of failure lines that the testbench
prints before it stops printing them, not the count.

Verdicts
--------

Each configuration whole, one after the other, on commit 174a74a and the
build of release 1.1 (no layout rebuilt), 6 cores (``-j 6``)::

   SIGNOFF OPEN pic_lane (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN pic_top (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels
   SIGNOFF OPEN pic_lane_eco (not signed off): 26 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN pic_top_eco (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels

==============  ========  ==============  ================  ==========
Configuration   Time (s)  hidden_start    suppression_end   Verdict
==============  ========  ==============  ================  ==========
pic_lane        438       238 failures    8 failures        OPEN
pic_top         719       238 failures    8 failures        OPEN
pic_lane_eco    518       239 failures    8 failures        OPEN
pic_top_eco     733       239 failures    8 failures        OPEN
==============  ========  ==============  ================  ==========

``levels`` is open at the top because the lane's own run is OPEN. Every
other check passed, with the figures of R12 and R13 (setup +0.051 ns in the
lane and +0.310 ns at the top, hold +0.042 and +0.157 ns, power 28.2 and
316.4 mW). The first failure of ``hidden_start`` is a record of centre line
10 where line 9 is expected; that of ``suppression_end`` is a width record at
centre line 5 of a stripe whose centre lines are all suppressed.

What was not run
----------------

Coverage and mutants of the released sources are not measured with the two
runs in the list; run R13 measured them without the two runs. The runs of
the fixed design are in run R15 and later.
