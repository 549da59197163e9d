R41: setup uncertainty at the SRAMs' clock pins
===============================================

The ff corner's constraints of the top (specification, SRAMs at the slow and
fast corners) put a hold uncertainty of 0.090 ns on the 22 clock pins of the 11 SRAMs.
From commit 04250ed those pins take the clock's setup uncertainty, 0.27 ns,
as well, so that each pin names both sides. This run shows what each timer
makes of a pin that names one side, and rebuilds and signs off release 2.4
with the change.

A pin that names one side
-------------------------

``runs/r41_pin_uncertainty/case.tcl`` times one flop into the chip select of
one SRAM, with the clock's 0.27 ns and 0.05 ns, then with ``-hold`` alone on
the SRAM's clock pin, then with both sides there. The uncertainty lines of
its setup and hold paths:

=======================================  ==================  ==================
Constraints                              sign-off's timer    layout stages' timer
=======================================  ==================  ==================
the clock's alone                        -0.27 / +0.05       -0.27 / +0.05
``-hold 0.09`` alone on the clock pin    none / +0.09        -0.27 / +0.09
``-setup 0.27`` and ``-hold 0.09``       -0.27 / +0.09       -0.27 / +0.09
=======================================  ==================  ==================

The standalone timer on this machine, on the same case without the LEF
reads, gave the sign-off timer's figures. So the sign-off
judged setup at the SRAM inputs at ff with no uncertainty before the change;
the layout stages, which load both corners, kept the clock's 0.27 ns.

On release 2.4's top
--------------------

``runs/r41_pin_uncertainty/signoff_timer.tcl`` reads the database and
parasitics that the sign-off wrote for ``pic_top_step``, at ff in function
mode with the SRAM corner factors, first with the constraints of commit
e9cc739, then with those of 04250ed:

::

   e9cc739  Endpoint: defect_fifo.records.memory
              -0.10   10.71   library setup time
                       7.99   slack (MET)
   04250ed  Endpoint: defect_fifo.records.memory
              -0.27   10.48   clock uncertainty
              -0.10   10.44   library setup time
                       7.72   slack (MET)

The hold path is the same in both (+0.09 ns uncertainty, 0.63 ns slack).
``runs/r41_pin_uncertainty/design.tcl`` loads both corners as the layout
stages do: -0.27 ns at ss setup and +0.09 ns at ff hold with either file;
the constraints that it writes hold 1 setup and 23 hold uncertainties with
e9cc739's file, and 23 of each with 04250ed's. In the sign-off's own
constraints as read (``effective.sdc`` of each mode at ff), 04250ed gives the
clock 0.27 ns and 0.05 ns and each of the 22 SRAM clock pins 0.27 ns and
0.090 ns, in both modes; at ss and tt no pin uncertainty is set.

Rebuilt and signed off
----------------------

``make signoff`` on a clean clone of commit 04250ed, with empty build and
home folders (``env -i``, ``CPUS=0-11 SIGNOFF_CORES=12``), took 4,074 s
(67.9 minutes):

::

   SIGNOFF PASS pic_lane_step: 31 passed; not applicable: macros, rebuilt, levels
   SIGNOFF PASS pic_top_step: 32 passed; not applicable: frozen, rebuilt
   Floorplan check of pic_lane: 12 checks passed, 1 open, 0 failed
   Floorplan check of pic_top: 15 checks passed, 2 open, 0 failed
   Layout check of pic_lane: 17 checks passed, 0 open, 0 failed
   Layout check of pic_top: 17 checks passed, 0 open, 0 failed
   Flat timing func ss_100C_1v60: PASS (and func ff, shift ss, shift ff)
   SCAN SHIFT PASS: 4 chains, 746 cycles of 40.0 ns
   SCAN SHIFT PASS: 24 chains, 890 cycles of 40.0 ns
   ABSTRACT KEPT: pins, obstructions, size and arcs as frozen

The layouts came out byte for byte as in run R40 (SHA-256, first 16:
release 2.0's lane DEF 277da7851095ba5b, release 2.1's top DEF
37f64b77e708cfc5, release 2.4's lane DEF 67956ddefcb716ea and GDS
249335544d1384ea, release 2.4's top GDS 0462762733c72646), since the layout
stages' timer read the same uncertainties before. The sign-off figures
equal R39's and R40's: lane setup +0.172 ns and hold +0.008 ns, top +0.559
and +0.136 ns (the worst ff setup, +3.088 ns, is not at an SRAM), block
power 317.71 mW, top clock power 25.4 mW, mean insertion 4.633 ns, mutants
lane 28 of 30 and 19 of 20, top 28 of 30 and 19 of 20 with the same
survivors, coverage 100% of lines and branches at both levels. The top's
static IR drop is 1.73% (VPWR, 31.2 mV; VGND 1.42%, 25.6 mV), the lane's
0.04%; run R39 gave the VGND figure alone as the top's.
A clean run of a first form of the change, which differed from 04250ed
in comments only and is not in main's history, gave the same verdicts,
figures and hashes.

CI
--

``.ci/run`` on a clean clone of commit 04250ed, with an empty home folder
(``env -i``), passed in 1,570 s (26.2 minutes): ``ci: make ci ended with
status 0 after 1570 s``. It built every layout as above and ran the
sign-off command's source checks on both configurations and the project's
own checks of release 2.4, as in run R40.

Release
-------

With ``--release`` on commit 04250ed, in the build of the clean run above
(``-j 14``, cores 0 to 13, each with its own ``--out``):

::

   SIGNOFF PASS pic_top_step: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS pic_lane_step: 31 passed; not applicable: macros, rebuilt, levels

The top took 1,146 s and the lane 940 s. At a release the bench list alone
counts, as in run R40: top coverage 99.8% of lines and 97.9% of branches,
mutants 26 of 30 (survivors 0, 17, 23, 28) and 19 of 20 (98); lane 100% and
99.1%, mutants 26 of 30 (9, 14, 16, 19) and 18 of 20 (90, 94).
