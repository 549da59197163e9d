R30: release 2.1 signed off
===========================

The sign-off command on both configurations that release 2.1 ships: release
2.0's lane, ``pic_lane_v2``, whose sources, configuration and layout the
change leaves as they are, and the changed top, ``pic_top_dump``, on the
layout of run R29. Whole runs, lane first, then both with ``--release``. The
commits between them change documents, records, CI's make rules and rows of
the open list that no check of the command reads.

::

   SIGNOFF PASS pic_lane_v2: 30 passed; not applicable: macros, rebuilt, levels, faults         e221b1b, -j 8, 759 s
   SIGNOFF PASS pic_top_dump: 33 passed; not applicable: rebuilt                                 d7c1821, -j 12, 1,158 s
   SIGNOFF PASS pic_lane_v2: 30 passed; not applicable: macros, rebuilt, levels, faults         42f41f0, --release, -j 12, 587 s
   SIGNOFF PASS pic_top_dump: 33 passed; not applicable: rebuilt                                 42f41f0, --release, -j 12, 1,279 s

``frozen`` holds release 2.1's top to release 2.0's final DEF: base layers
(the same cells in the same places, fill included), pins, pin order, outline
and clock tree, with 0 changes each; it counts 0 cells added, removed,
resized or moved and 113 nets rerouted. ``equiv`` proves the final netlist
against a synthesis of the changed RTL and ``rtl`` against the changed RTL,
the four ``held`` flops included. ``faults`` catches both planted faults:
the lane that drops a cut line's last centre beat (bench ``framing``) and
the counters of release 2.0, which drop a held dump (bench ``dump_flight``,
which release 2.1's bench list holds in place of ``suppression_end``).
``levels`` finds the lane's whole run passed on the same GDS and RTL.
``record`` compares every figure with ``runs/signoff.csv``, whose rows for
``pic_top_dump`` were written from the layout, bench and size checks of the
same layout.

==================================  ==================  ==================
Figure (sign-off)                   Release 2.0 (R27)   Release 2.1
==================================  ==================  ==================
top setup / hold slack              +0.558 / +0.161 ns  +0.559 / +0.161 ns
mean insertion at ss                4.63 ns             4.63 ns
register clock slew, tt, top        111.4 ps            111.4 ps
top clock network power, tt         25.4 mW             25.4 mW
block power, tt                     319.06 mW           319.07 mW
static IR drop, top                 1.74%               1.74%
synthesis cells                     15,033              14,983
mutants (all, control)              28 and 19           28 and 19
coverage, lines and branches        100%, 100%          100%, 100% (980 lines, 344 branches)
==================================  ==================  ==================

The surviving mutants are release 2.0's: 9 and 23 of the whole draw and 98
of the control draw, all in the lane's encoder and flag logic, and mutant 28 is proved
equivalent; none lies in the changed counters. The bench's runs took 75 s in
all, over the 40 s that the design file states, and the command notes that
this makes gatesim and mutants slow.

Earlier partial runs on the way to this layout failed as run R29 describes:
``electrical`` on the relay flops and a nor4_1 driving long wires, and
``equiv`` once, against a synthesis that still gave ``held`` its reset.
