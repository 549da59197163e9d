R34: release 2.2 from a clean checkout, and CI
===============================================

``make signoff`` on a fresh clone of commit 78e3dbc, with empty build and
home folders (``env -i HOME=$(mktemp -d) PATH=$PATH PDK_ROOT=/opt/pdk
FLOW_HOME=/opt/orfs/flow TMPDIR=/tmp make signoff CPUS=0-11
SIGNOFF_CORES=12``). It rebuilt every level from synthesis, releases 1.0 to
2.1 on the way, then release 2.2's lane ECO and top, ran the sign-off
command on both, and then the project's own checks of release 2.2, the 22
testbench runs beyond the bench lists and the top's spare table::

   SIGNOFF PASS pic_lane_mark: 31 passed; not applicable: macros, rebuilt, levels
   SIGNOFF PASS pic_top_mark: 32 passed; not applicable: frozen, rebuilt
   real    76m22.203s
   rc=0

``record`` now compared each run's figures with the rows of run R33 and
passed. The layouts came out byte for byte as those of runs R32 and R33
(first 16 hex digits of the SHA-256):

====================================  ================
File                                  Hash
====================================  ================
build/v2/pic_lane/final.def           277da7851095ba5b
build/dump/pic_top/final.def          37f64b77e708cfc5
build/mark/pic_lane/final.def         e6d7d07f46d4eef3
build/mark/pic_lane/final.gds         0fd84e10a6bdd506
build/mark/pic_top/final.gds          a2dee3360eb448f0
====================================  ================

Every own check passed, with three rows of the open list: the lane's
utilization in its final layout (69.8%) and the kept top's utilization
(22.8%) and band crossings (109). Both equivalence proofs said EQUIVALENT,
scan shift passed through the lane's 4 chains (745 cycles) and the top's 24
(890 cycles), flat timing passed in both modes at both corners, the lane's
ECO changed 109 of 17,233 instances (0.633%), and its abstract kept its
shapes, with the antenna figures of ``win_end`` changed.

CI
--

``.ci/run`` on a fresh clone of commit 913b118, beside the shared folder,
with an empty home folder (``env -i HOME=$(mktemp -d) PATH=$PATH``)::

   ci: make ci ended with status 0 after 1710 s
   real    28m30.129s

The source checks of ``pic_lane_mark`` and ``pic_top_mark`` (lock, design,
bench, coverage and mutants) ran on cores 0 to 7 and passed, while the
layouts of every release and their checks ran on cores 8 to 14: the early
checks of release 2.0's placed levels and of release 2.2's lane, the
floorplan and layout checks, the clock checks and flat timing of release
2.2, the frozen floorplans, the spare tables, the equivalence proofs and the
22 runs of ``make mark-bench``. CI took 28.5 minutes against 18 for release
2.1 (run R31), within the 30 minutes it aims at; the new lane, its checks and
the longer bench account for the rest.

