R29: the held counter dumps as a metal-only change of release 2.0's top
=======================================================================

Release 2.1 makes the held counter dumps (specification, Release 2.1) on
release 2.0's routed top with its spare cells alone (``make dump-top``). The
layouts below were all made from the same start, ``build/v2/pic_top/final.odb``,
and judged by the sign-off command's ``--only`` groups (frozen, electrical,
slack, and the layout checks) and by ``scripts/gds_base_layers.py --metal``
against release 2.0's GDS. Only the last one is kept; the others were made by
earlier states of ``flow/eco_dump.tcl`` and are described here.

First layouts: every metal layer
--------------------------------

The first layout put each head's flop and four gates in the free group
nearest its ``pending`` flop (groups 30, 32, 28 and 35, one head each), moved
the loads of the relay flop's net to the new ``wanted`` net, and routed the
changed nets in the routed database. Three faults showed:

* The router's antenna repair at the end of ``detailed_route`` put two
  diodes into the layout (``ANTENNA_17`` and ``ANTENNA_19``, in place of a
  fill_4), which a metal-only change cannot have. The DEF's components
  showed them. Routing since cures antennas with bridges alone.
* The relay flops drive their request 330 to 650 um through buffers placed
  for that wire. With the loads moved to the flop's own net, the electrical
  check failed: ``counters.dump_relay[2]`` at 174 fF against 102.5 and 2.54
  ns of slew against 1.5. The request was tapped at the last buffer next.
* One head a group used four groups around the counters, and the farthest
  register then lay 402 um from a whole group (126 um before). Two heads a
  group use one nor4_1 as a fourth two-input NOR.

With two heads a group and taps at the last buffer, sign-off's frozen, slack,
electrical, routing, LVS and equivalence checks passed, but every metal and
cut mask changed: the router moved 256 nets to make room, 79 of them on met4
and 10 on met5. dont_touch on every other net changed nothing (the DEF came
out identical).

Held wiring, and nets above met3
--------------------------------

The changed nets are now routed in a session of their own
(``flow/eco_route.tcl``), with every other net's wiring held as special
wiring, and spliced into the patched DEF (``flow/eco_splice.py``). On met1
and met2 alone global routing overflowed. On met1 to met3, 12 violations were
left among the changed nets in the spare groups, whose cells abut. Leaving
nets of met1 to met3 within 5 um of a changed net's cells free to move gave
no violation. Four of the changed nets still had wiring on met4 or met5
(the reset net, a scan enable branch and two relay taps), which rerouting
removed, so via3, met4 and met5 still changed.

The patch was then built to touch no net whose wiring reaches above met3
(the stage stops with an error if it would). ``held`` lost its reset, which
the review had shown to be needed only for equivalence (design review, H8),
since the reset net reaches met4. The request is tapped at the last net of
its buffer chain on met1 to met3, which for head 1 is the inverted one
between its inverter pair. The new ``copy_load`` takes the copy gates and
the next state of ``pending`` from the old gate and inverter, which stay.

Choosing the groups
-------------------

With a rule that kept every register within 210 um of a whole group, heads
2 and 3 went to group 35, 350 um from the counters:

==================================================  ============================
Layout                                              Result
==================================================  ============================
group 35, no buffers                                copy_load from a nor4_1 over
                                                    300 um: 7.09 ns slew, setup
                                                    -3.07 ns at ss (flow)
group 35, ``pending`` through a buf_2, copy_load    ``pending(3)`` loaded the
through a buf_2                                     merger's valid: -0.08 ns
                                                    before its buffer; then the
                                                    relay flop of head 3 at 119
                                                    fF, and its and2_1 buffer
                                                    at 134 fF against 98.9
groups 30 and 32, within 150 um (kept)              electrical, slack, frozen
                                                    pass
==================================================  ============================

The groups beside the counters hold two buf_2 each, and group 35 needed three
beside the ``pending`` flops. The kept layout takes the group nearest each
``pending`` flop within 150 um. The farthest register then lies 306.2 um
from a whole group (203.1 um with group 35).

The kept layout
---------------

::

   ECO head 0: spare group 30, request tapped at counters.dump_relay\[0\]
   ECO head 1: spare group 30, request tapped at net478 inverted
   ECO head 2: spare group 32, request tapped at net4992
   ECO head 3: spare group 32, request tapped at counters.dump_relay\[3\]
   ECO nets changed: 53
   ECO route: 22309 nets held, 699 free in the zones, 53 to route on met1-met3
   ECO routed timing: setup WNS 0.646 ns, hold WNS 0.537 ns at ss_100C_1v60

   $ scripts/changed_instances.py build/v2/pic_top/final.def build/dump/pic_top/final.def
   cells added 0, removed 0, resized 0, moved 0
   cells whose pins changed net: 45, of them 29 spare cells and 16 others
   instances changed: 45 of 24802 placed cells (0.181%)

   $ scripts/gds_base_layers.py build/v2/pic_top/final.gds build/dump/pic_top/final.gds --metal
   mcon.drawing        67/44          1.999      83         2.722     108
   met1.drawing        68/20         83.973     503       297.658     778
   via.drawing         68/44          4.037     181        13.150     586
   met2.drawing        69/20         58.964     272       275.201     511
   via2.drawing        69/44          2.461      64         6.301     160
   met3.drawing        70/20        186.369      32       318.083      78
   via3.drawing        70/44          0.000       0         0.000       0
   met4.drawing        71/20          0.000       0         0.000       0
   via4.drawing        71/44          0.000       0         0.000       0
   met5.drawing        72/20          0.000       0         0.000       0
   METAL MASKS CHANGED (6 of 10): mcon met1 via met2 via2 met3
   METAL MASKS UNCHANGED: via3 met4 via4 met5
   BASE LAYERS IDENTICAL on all 22 layers present         exit 0, 441 s

The 16 cells of release 2.0 that changed are the eight copy clock gates
(their enable), the four next-state gates of ``pending`` and the four flops
that now follow a ``held`` flop on a scan chain. 86 nets of release 2.0
changed wiring: the 53 changed nets and 33 that the router moved in the
zones, all on met1 to met3.

The own checks on this layout (``make dump-checks``) passed: flat timing with
release 2.0's lane in all four placements, setup +0.322 ns at ss and hold
+0.105 ns at ff; the clock check at every mode and corner; scan shift through
24 chains; the reset simulation; the floorplan check with its two listed
rows (utilization 22.8%, 109 nets across the lane band, both as release
2.0's final layout); the equivalence proof of the final netlist against the
changed RTL.

The new checks were each seen to fail on a bad input, on copies in /tmp that
are not kept: ``scripts/changed_instances.py --metal-only`` on release 2.0's
DEF against release 1.3's (exit 1: cells added, removed, resized and moved);
``scripts/spare_table.py --changed`` on a copy of the final DEF whose
``held_n(0)`` lost its loads (exit 1: a used spare with inputs on no net, and
one that drives a net nothing reads); the floorplan check on a copy in which
one ``held`` flop's scan input is on no net (``scan/chains`` FAIL: chain 20
stops after 222 flops); and ``flow/eco_splice.py`` given a net that the
routed DEF lacks (exit 1).

Not kept: the layouts of the trials above, whose figures are taken from the
logs of their stages.
