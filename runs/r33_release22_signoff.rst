R33: release 2.2 signed off
===========================

The sign-off command on both configurations that release 2.2 ships: the
lane of run R32, ``pic_lane_mark``, and release 2.1's top with that lane,
``pic_top_mark``. Whole runs, lane first, each with ``--record``, since
``runs/signoff.csv`` held no rows for them. The lane's run was started on
commit a4c1813 and the top's on 3de67a6; the commits between them change
documents and records, and take the ``[frozen]`` table out of
``pic_top_mark``. Both were then run with ``--release`` on commit 913b118,
whose later commits change documents and records only. There the mutants
count the bench list alone: 28 of 30 and 19 of 20 at both levels, the top's
survivor 17 (the line writer's hold condition) being one that the extra run
``held_write`` kills.

::

   SIGNOFF PASS pic_lane_mark: 30 passed; not applicable: macros, rebuilt, levels, record       a4c1813, -j 5, --record
   SIGNOFF PASS pic_top_mark: 31 passed; not applicable: frozen, rebuilt, record                  3de67a6, -j 12, --record
   SIGNOFF PASS pic_lane_mark: 31 passed; not applicable: macros, rebuilt, levels               913b118, --release, -j 12
   SIGNOFF PASS pic_top_mark: 32 passed; not applicable: frozen, rebuilt                        913b118, --release, -j 12

Two earlier top runs were stopped. The first named release 2.1's final DEF
as the frozen start, through the link that ``build/mark/pic_top`` holds::

   ERROR frozen       error run: frozen.start is the final layout itself

A copy of the file gave the same error, since the command compares the
layouts' content. The top keeps release 2.1's files by construction, so
``pic_top_mark`` has no ``[frozen]`` table, and the top's files are links
again.

``frozen`` holds the lane to release 2.0's final DEF for its pins, pin order
and outline, with 0 changes, and counts 55 cells added, 9 removed, none moved
and 341 nets rerouted. ``faults`` catches the planted fault, a lane that
makes its marks by release 2.1's rule, on the bench run ``mark_cut``, which
the lane's bench list holds in place of ``suppression_end``. ``equiv`` and
``rtl`` prove the ECO's netlist against a synthesis of the changed RTL and
against the RTL. Coverage is 100% of lines and branches.

The lane's surviving mutants are three whose modules release 2.2 leaves
unchanged: 9 (checker 2's row outside the stripe), 14 (the flag stage's
settings copy following the erosion stage's every cycle) and 108 of the
control draw (``end_delayed`` without its reset). Run R09 proved all three
equivalent; its proofs ``window_inside``, ``settings_load`` and
``end_delay`` pass on release 2.2's sources too, and their looser forms
``window_inside_alone`` and ``end_delay_short`` fail as they must (``make
mutant-proof-...`` with ``PROOF_SOURCES=build/mark/src``).

==================================  ==================  ==================
Figure (sign-off)                   Release 2.0/2.1     Release 2.2
==================================  ==================  ==================
lane setup / hold slack             +0.106 / +0.036 ns  +0.098 / +0.039 ns
lane synthesis cells, registers     13,683, 2,442       13,605, 2,449
lane power, tt                      27.83 mW            27.92 mW
lane clock slew, tt                 133.3 ps            133.3 ps
lane mutants (all, control)         28 and 19           28 and 19
top setup / hold slack              +0.559 / +0.161 ns  +0.559 / +0.161 ns
mean insertion at ss                4.63 ns             4.63 ns
register clock slew, tt, top        111.4 ps            111.4 ps
top clock network power, tt         25.4 mW             25.4 mW
block power, tt                     319.07 mW           319.45 mW
static IR drop, top                 1.74%               1.74%
top synthesis cells                 14,983              14,969
top mutants (all, control)          28 and 19           29 and 19
coverage, lines and branches        100%, 100%          100%, 100%
==================================  ==================  ==================

The release 2.0/2.1 column gives release 2.0's lane (run R27) and release
2.1's top (run R30). The block draws 0.38 mW more than in release 2.1, 0.096
mW a lane, of which 0.06 mW is in each lane's clock network (5.39 against
5.33 mW); the release 2.0 aim of less than release 1.3's 319.2 mW is now
missed by 0.25 mW, and the open list holds it. Every other figure of the top
is release 2.1's within 2%.

In the top's draw, survivor 9 of the whole draw is the line-mark term of the
encoder's ``blocked`` (``~take_mark`` stuck at 0, in lane 1), whose proof
``take_mark`` stays undecided and whose looser form fails (run R09), and
survivor 98 of the control draw is ``take_lost`` inverted there, which run
R09 proved equivalent. The top's bench runs took 106 s in all, and the
lane's 75 s, over the 40 s that the design files state; the command notes
that this makes gatesim and mutants slow.

The electrical check held the SRAMs' address and mask pins to the run-time
Liberty's 0.35 ns and passed, and the antenna check passed on the top's
nets into the lane with the new lane's antenna figures. ``levels`` found the
lane's whole run passed on the same GDS and RTL.
