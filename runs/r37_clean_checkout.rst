R37: release 2.3 from a clean checkout, and CI
==============================================

``make signoff``
----------------

A clone of commit 6586faf, with empty build and home folders::

   env -i HOME=$(mktemp -d) PATH=$PATH PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow TMPDIR=/tmp \
       make signoff CPUS=0-11 SIGNOFF_CORES=12

It rebuilt every layout that release 2.3 rests on and ended with status 0
after 5,181 s (86 minutes)::

   SIGNOFF PASS pic_lane_blocks: 31 passed; not applicable: macros, rebuilt, levels
   SIGNOFF PASS pic_top_blocks: 32 passed; not applicable: frozen, rebuilt

Both records compare (``record`` passed), and every layout came out byte for
byte as in the working build:

=================================  ================
File                               SHA-256 (first 16)
=================================  ================
build/v2/pic_lane/final.def        277da7851095ba5b
build/dump/pic_top/final.def       37f64b77e708cfc5
build/mark/pic_lane/final.def      e6d7d07f46d4eef3
build/blocks/pic_lane/final.def    3a9c41b1aaad56d5
build/blocks/pic_lane/final.gds    b2ded850291fa6db
build/blocks/pic_top/final.gds     0ddcbd383b32b15c
=================================  ================

The project's own checks of release 2.3 (``make blocks-own-checks
dump-spares``) passed: timing, clocks, flat timing (+0.124 ns setup at ss,
+0.104 ns hold at ff, every lane budget held), floorplan and layout checks
with their open rows, both equivalence proofs EQUIVALENT, scan shift (lane
4 chains, 747 cycles; top 24 chains, 890 cycles), the reset simulations,
the frozen floorplan, the spare tables, 295 of 17,279 instances changed
(1.707%), ``ABSTRACT KEPT``, the SRAM margins and all 28 runs of ``make
blocks-bench``.

The sign-off figures are run R36's, but for the mutants: with ``mark_close``
in the lane's extra runs, the lane's draw leaves 9 and 14 (proved equivalent
in run R09) and 93 of the control draw, 28 of 30 and 19 of 20; the top's
leaves 9 and 23, with 98 of the control draw, 28 of 30 (one more proved
equivalent) and 19 of 20. Coverage is 100% of lines and branches at both
levels (lane 353 and 97, top 1,004 and 354).

CI
--

``.ci/run`` on a clone of commit e318318 (6586faf and a comment of release
2.2's lane configuration), with an empty home folder, ended with status 0
after 1,795 s (29.9 minutes)::

   ci: make ci ended with status 0 after 1795 s

It ran the source checks (lock, design, bench, coverage and mutants) of both
shipping configurations on eight cores, and on seven others the layouts that
release 2.3 rests on, the sign-off command's early check of release 2.3's
lane, the floorplan, layout, clock, flat-timing, frozen and spare checks of
release 2.3, its equivalence proofs and the 28 runs of ``make
blocks-bench``; every one passed.

``--release``
-------------

On commit 7d6eeff, whose sources and configurations are 6586faf's, each
level in a folder of its own (lane on 7 cores, top on 8 beside it)::

   SIGNOFF PASS pic_lane_blocks: 31 passed; not applicable: macros, rebuilt, levels
   SIGNOFF PASS pic_top_blocks: 32 passed; not applicable: frozen, rebuilt

At a release the mutants count the bench list alone: the lane's draw leaves
9, 14 and 16 (27 of 30) and the top's 9, 17 and 23 (27 of 30), with 93 and
98 of the control draws (19 of 20); the extra runs ``mark_close`` and
``held_write`` kill 16 and 17 in the whole runs.

Not run: ``make signoff-history``.
