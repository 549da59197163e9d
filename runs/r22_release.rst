R22: release 1.3, every level from a clean checkout
===================================================

``make signoff`` on a fresh clone of commit 9c96c63, with an empty build
folder and an empty home folder, pinned to 11 cores (``CPUS=0-10
SIGNOFF_CORES=11``, layout and synthesis at 4 threads). It rebuilt both
levels to GDS, the lane ECO, the top with the ECO lane and the deframer fix
on it, ran the sign-off command on each of the five configurations, and then
the project's own checks. It took 3,941 s and ended with status 0.

::

   SIGNOFF OPEN pic_lane (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN pic_top (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pic_lane_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF OPEN pic_top_eco (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pic_top_fix: 33 passed; not applicable: rebuilt

The three configurations on the released top are open only with the rows of
``signoff/pending``, as in run R18. ``pic_top_fix`` now runs ``faults`` too
(the lane that drops a cut line's last centre beat, caught by ``framing`` in
136 s) and passes ``record`` unchanged: the SRAM corner factors move no
figure that the command records, because its worst paths are not SRAM
paths.

==================================  ==================  ==================
Figure (sign-off)                   Release 1.2 (R18)   Release 1.3
==================================  ==================  ==================
``pic_top_fix`` setup slack         +0.0946 ns          +0.0946 ns
``pic_top_fix`` hold slack          +0.1334 ns          +0.1334 ns
worst SRAM path at ss               not recorded        +0.201 ns
static IR drop, top                 1.72%               1.72%
power, top                          319.2 mW            319.2 mW
mutants, top (all, control)         27 of 30, 19 of 20  28 of 30, 19 of 20
mutants, top, bench list alone      27 of 30            27 of 30
mutants, lane (all, control)        28 of 30, 19 of 20  28 of 30, 19 of 20
coverage, lines and branches        100%, 100%          100%, 100%
changed instances against 1.1       951 (4.27%)         951 (4.27%)
changed instances against 1.2       n/a                 0
==================================  ==================  ==================

Own checks on the same build, all passed:

* flat timing with the ECO lane and the fixed top in all four placements,
  with the SRAM factors: setup +0.062 ns at ss, hold +0.113 ns at ff, every
  lane budget held;
* the SRAM factors against the cell library, and the SRAM margins (+0.062 ns
  setup at ss, +0.194 ns hold at ff, read data captured up to 2.167 ns after
  the falling edge at ss and 3.167 ns at tt);
* the clock check at every corner, the floorplan and layout checks (the
  top's utilization open, as listed);
* scan shift through all 24 chains (881 cycles of 40 ns) and the reset
  simulation (12 runs, signature a92765598a700856) on the fixed netlist;
* the equivalence proof of every final netlist against its RTL;
* the fix's 13 testbench runs beyond the sign-off's, ``flush_random`` on
  seeds 1 to 8 among them.

A first whole run on commit a8a2c7f, before ``held_write`` and the proofs on
the shipping sources joined, gave the same verdicts in 3,769 s.

Release runs
------------

``signoff run --release`` on the same build, one configuration after the
other, pinned to 7 cores (``-j 7``)::

   SIGNOFF PASS pic_lane_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS pic_top_fix: 33 passed; not applicable: rebuilt

They took 748 s and 1,089 s. At a release only the design's own bench
counts for coverage and mutants: 100% of lines and branches, and 27 of 30
mutants at the top (``held_write``, an extra bench, kills the 28th).

CI (``.ci/run`` on a clean clone of commit 870f282 with an empty home folder,
``CPUS=0-7``) passed in 1,909 s. The commits after it change documents and
records only.
