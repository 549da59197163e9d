R11: isolated-pixel ECO of the lane
===================================

Class 10 (a centre pixel whose eight neighbours all differ from it) was
taken into the lane as an ECO on the frozen routed lane of commit 64437f6,
as the specification's section "Isolated-pixel class (ECO)" describes. The
RTL, model and testbench changes are patches in ``eco/``, applied by
``make eco-src`` to ``build/eco/src``. The layout ECO is ``make eco-lane``
(``flow/eco_patch.py``, then ``flow/eco_lane.tcl``, then the frozen final,
GDS and view stages run in ``build/eco``). Runs pinned to three cores.

What changed
------------

* RTL: the isolated-pixel checker in the lane (16 flops), whose flags drive
  the encoder's spare input. Synthesis: 13,589 to 13,627 cells.
* Layout: 97 cells from the patched netlist (16 flops), 13 frozen flops with
  new inputs, repair buffers and resizing, all found by query in the frozen
  database. Outline, pins and pin order unchanged.

Source checks (``make eco-function``) pass at both levels::

   PASS  bench        12 of 12 items passed   (pic_lane_eco)
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  mutants      2 of 2 items passed     (pic_top_eco)
         note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow

Changed instances and sign-off figures
--------------------------------------

``signoff run signoff/pic_lane_eco.toml --only
slack,clocks,electrical,frozen,placement,goals,routing,antenna``::

   figures: cells_added=261 cells_removed=3 cells_resized=6 cells_moved=7 placed_cells=17010
   pass eco_changed_pct: 1.6535 (at most 3)
   PASS  frozen       3 of 3 items passed   (pins, pin_order, outline: 0 changes)
   FAIL  slack        29 of 30 items passed
         fail setup/func/ss_100C_1v60: -0.019329 ns (at least 0), rule[0].rule_checker.flags[0]$_DFF_P_/Q
         to encoder.record_total[2]$_DFF_P_/D; 2 of 4897 endpoints miss, by 0.0346 ns in all

So 277 instances changed, 1.65% of the frozen lane's 16,752 placed cells.
Hold (+0.016 ns), clocks, electrical, routing and antennas pass. The
equivalence proof (``make eco-equivalence``) of the final netlist against
the patched RTL gives EQUIVALENT.

=====================================  ==============  ==============
Figure                                 Frozen (R07)    ECO
=====================================  ==============  ==============
setup slack at ss, sign-off            +0.704 ns       -0.019 ns
hold slack at ff, sign-off             +0.095 ns       +0.016 ns
setup slack at ss, own extraction      +0.097 ns       -0.225 ns
placed cells (no fill, decap, tap)     16,752          17,010
clock latency at ss                    2.343 ns        2.761 ns
=====================================  ==============  ==============

Cause of the setup miss. The encoder's count of a beat's records now adds
the spare class after the frozen count of the other seven sources, one
adder stage more on the mask stage's longest path. Reusing the frozen count
put the increment behind it; the new cells were placed up to 100 um from
their place, since no room was free nearer. A clock delay on the count's
registers closed setup (+0.024 ns) but put them 0.53 ns from the mean
arrival, against the project's clock window of 0.30 ns, so it was dropped.
Resizing frozen cells on the missing paths alone took the miss from -0.29 to
-0.02 ns. Moving the spare class's count into the record stage (about
0.9 ns in hand there) was tried in the RTL, but copying the record stage's
cones took 191 cells and missed by 2 ns, so it was dropped too.

Abstract
--------

``scripts/compare_abstract.py`` against the frozen views (seen failing on a
copy of the ECO's LEF with the ``rst_n`` pin moved 0.46 um: ``FAIL LEF pin
rst_n: shapes differ``, exit 1)::

   LEF: size 1032.24 BY 231.2, 185 pins, 17 obstruction shapes compared; antenna figures differ on win_north[22]
   ABSTRACT KEPT: pins, obstructions, size and arcs as frozen

=============  =====  ====  ======================  =====================  ==========================
Corner         Ports  Arcs  Largest change          Ports over 10 ps       Largest capacitance change
=============  =====  ====  ======================  =====================  ==========================
ss_100C_1v60   183    331   +0.718 ns (scan_en)     183                    +0.0017 pF
tt_025C_1v80   183    331   +0.385 ns (clk)         111                    +0.0016 pF
ff_n40C_1v95   183    331   +0.267 ns (scan_en)     12                     +0.0014 pF
=============  =====  ====  ======================  =====================  ==========================

The lane's minimum period in its slow view goes from 8.659 to 9.317 ns (the
``clk`` row), which is the setup miss of the project's own extraction, and
every port's arcs shift with the clock latency (+0.42 ns at ss). Tables
that the view indexes anew are compared at their first and last entries
only.

Top with the ECO lane
---------------------

Timing of the frozen top with the ECO lane's views (``make eco-top``):
setup +0.256 ns at ss, hold +0.160 ns at ff in function mode. The top's
layout was not changed. Flat timing across both levels fails where the lane
does, on the record count inside each lane copy::

   Flat timing func ss_100C_1v60: FAIL, 1 violations
   setup WNS -0.225 ns

The flat runs of the other mode and corner did not run after that failure.

Not run or open
---------------

* The lane misses setup at ss by 0.019 ns (sign-off) on two endpoints of
  the record count; both levels are therefore not signed off after the ECO.
* No whole sign-off of ``pic_lane_eco`` or ``pic_top_eco`` was run; of the
  lane's layout checks only those above ran, and none of the top's.
  ``gatesim``, ``equiv``, ``rtl``, ``drc``, ``lvs``, ``power`` and ``ir`` of
  the ECO lane were not run.
* The project's scan-shift and reset simulations were not run on the ECO
  netlists.
