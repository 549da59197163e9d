R12: release run, every level from a clean checkout
===================================================

``make signoff`` on a fresh clone of commit 6754986, with an empty build
folder and an empty home folder, pinned to 8 cores (``CPUS=0-7
SIGNOFF_CORES=8``, layout and synthesis at 4 threads). It rebuilt both levels
to GDS, the lane ECO on the rebuilt frozen lane and the top with the ECO
lane, ran the sign-off command on each of the four configurations, and then
the project's own checks. It took 3,070 s and ended with status 2.

::

   SIGNOFF PASS pic_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS pic_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pic_lane_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF FAIL pic_top_eco (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
           error run: runs/signoff.csv has no row for pic_top_eco: run once with --record, and commit it

The rebuilt layouts are the ones signed off in runs R08 and R11: the same
slacks and figures, and the frozen check of the ECO found its start
unchanged.

Failures and what followed
--------------------------

* ``record`` of ``pic_top_eco``: the configuration had never been run with
  ``--record``, so ``runs/signoff.csv`` held no row to compare with. It was
  run once with ``--record`` on the same build (below), and the rows are
  committed.
* The ECO lane's layout check (``ci-layout-eco``) failed with ``slack/reports:
  0 timing reports of the layout``: ``make signoff`` built the ECO lane but
  not its timing reports, which CI builds. It now builds them. Every other
  own check passed: the floorplan and layout checks of both levels (the top's
  utilization open, as listed), the equivalence proof of the three final netlists, the
  clock check, flat timing with the frozen lane and with the ECO lane in all
  four modes and corners, scan shift through 24 chains with either lane, and
  the reset simulation with either lane (12 runs, one signature each).

Figures
-------

==============================  ============  ============  ============  ============
Figure                          pic_lane      pic_top       pic_lane_eco  pic_top_eco
==============================  ============  ============  ============  ============
setup slack                     +0.051 ns     +0.310 ns     +0.048 ns     +0.310 ns
hold slack                      +0.042 ns     +0.157 ns     +0.043 ns     +0.157 ns
static IR drop, VPWR / VGND     0.03 / 0.05%  1.69 / 1.40%  0.03 / 0.05%
power, workload at tt           28.2 mW       316.4 mW      28.8 mW       318.7 mW
lines / branches covered        100 / 100%    100 / 100%    100 / 100%
mutants caught, all / control   28 / 19       27 / 18       28 / 19
changed instances                                           255 (1.52%)
==============================  ============  ============  ============  ============

Flat timing with the ECO lane gives +0.117 ns of setup at ss (+0.090 ns with
the coupling between the levels counted twice) and +0.113 ns of hold at ff.

After the run
-------------

``pic_top_eco`` was then run once more, whole, with ``--record``, on the same
build (14 cores), and its rows were committed in 8443a98::

   SIGNOFF PASS pic_top_eco: 30 passed; not applicable: frozen, rebuilt, faults, record

So every configuration has given SIGNOFF PASS on the layouts that the clean
checkout rebuilt, the top's ECO configuration in a run of its own after the
release run. ``make signoff`` was not run a second time from a clean
checkout after the two fixes.

``signoff run --release`` on each configuration, on the same build with the
checkout moved to commit 8443a98 (which adds the recorded rows and changes
no source of the build), 14 cores, one run at a time::

   SIGNOFF PASS pic_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS pic_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pic_lane_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS pic_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

CI (``.ci/run``) on a clean clone of commit 6754986 with an empty home
folder and only PATH and the kit's variables set ended with status 0 after
2,590 s, on 7 cores while the release run took the other 8, and on a clean
clone of commit 3bc5439, which carries the release records, with status 0
after 1,504 s on 15 cores.

``make views`` on the same build then wrote the hand-off views of both
levels before the ECO (``build/views``) and after it (``build/views/eco``):
GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF by corner, SDC by mode and
the flat timing report, 23 files each.

What was not checked: the testbench run ``hidden_start`` is kept out of the
runs (open item), and four of the top's mutants survive without a test or a
proof (run R09).
