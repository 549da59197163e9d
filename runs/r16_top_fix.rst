R16: deframer fix, a functional ECO of the top
==============================================

The two deframer faults of the pending list (a centre start hidden in a
running flush, and the suppression that runs out on a flush's last line) are
fixed in ``rtl/pic_deframer.sv`` by the patches in ``eco/fix``, which ``make
fix-src`` applies to ``build/fix/src`` after the isolated-pixel patches. The
fix was taken into the layout as an ECO on the top as signed off with the
isolated-pixel lane: ``build/pic_top/final.odb`` read with the ECO lane's
views. The lane was not touched. ``make fix-top`` runs the stage in
``build/fix``, and the released layouts kept their hashes through every run.
Runs pinned to six cores.

What changed
------------

* RTL: only the deframer, eight instances (four in channel N, four copies in
  channel S whose window outputs are unused). Synthesis of the fixed RTL:
  14,634 to 14,961 cells, 5,741 to 5,757 registers (the flush's own
  suppression count in the four channel N deframers).
* Layout: 547 new cells, 16 of them flops, 312 pins of old cells moved to
  other nets, 76 old cells freed, of which 41 took new cells over in place.
  Outline, pins and pin order unchanged. The patch comes from the update of
  a copy of the frozen database to the netlist of a guiding form of the fix
  (below), cut down to what the function needs and checked by simulation
  against the fixed RTL's netlist before any layout runs.

Patch size and its cause
------------------------

The lane's patch script (``flow/eco_patch.py``) serves the top poorly. It
found 411 register inputs changed and copied 1,705 cells, because synthesis
rebuilds the deframers' logic around the changed signals and few of the new
nets have a twin in the frozen top. That alone is 7.7% of the top's 22,250
placed cells, against the specification's 3%.

The update of a copy of the frozen database keeps every cell whose net still
serves and mends the rest at the points where the function changed: 62
register inputs get another signal, 190 gates come and 377 gate inputs move.
It also takes every scan flop back to a plain flop and drops the scan
enable's tree and the scan-out buffers, so ``flow/eco_connections.py`` keeps
only new cells, moved pins and the removal of cells whose nets new cells
drive::

   cells added: 285 (16 registers)
   inputs compared with the new netlist: 13225, different: 0

That patch missed setup by 3.9 ns after routing::

   -3.924 head[1].deframer.ends_before[11]/D from head[1].deframer.line_index[1]/Q
   -3.595 head[1].deframer.ends_before[8]/D  from head[1].deframer.line_index[1]/Q

The fix ORs the stopped flush (``flush_cut``, from the beat decode) into the
end pulse that the end counters add, where the frozen RTL registered the end
first to keep the decode out of those adders. The minimal patch feeds the
late signal into the least significant bit of the frozen ripple adders, and
head 1's counters stand in channel S, 450 um from the nearest gap in the lane
band.

Fix
---

* ``eco/fix/layout.patch`` writes the counters in a form of equal function
  for the layout only: the frozen sums on ``end_due`` alone, and the stopped
  flush's own sums selected behind them. The patch keeps the frozen adders
  and the late signal passes one multiplexer. The form is synthesized for a
  6.0 ns period, so its new adders are fast ones. The proof is against the
  fixed RTL, which stays the design.
* ``flow/eco_top.tcl`` holds timing repair to the 1,555 endpoints that the
  fix reaches. With every endpoint open, repair on global-route estimates
  added 30 to 40 hold buffers on frozen paths alone. Setup aims at no margin
  there, and new cells are sized on the slow corner's extraction after
  routing where a reached path misses 0.05 ns.
* New tie cells within 100 um share one, and a freed old cell of the same
  master within 100 um takes a new cell over, so it counts as unchanged.
  Placement ignores nets of over ten pins, which pulled the multiplexers
  towards each other rather than their adders and flops.

What was tried, by our own extraction (setup WNS in function mode at ss,
changed instances counted from the DEF as the sign-off command counts them,
which it matches within a few cells):

===========================================================  ==========  ==========  ============
Layout ECO                                                   Setup WNS   Changed     Share
===========================================================  ==========  ==========  ============
cone copy of the fixed RTL's netlist (not laid out)          n/a         over 1,705  over 7.7%
update to the fixed RTL's netlist, repair at global route    -3.924 ns   n/a         n/a
guiding form at 9.09 ns, repair on every endpoint            -0.379 ns   970         4.36%
the same, repair held to reached endpoints, sizing first     +0.043 ns   843         3.79%
guiding form at 9.09 ns with the final script                +0.015 ns   716         3.22%
guiding form at 6.0 ns with the final script                 +0.170 ns   596         2.68%
===========================================================  ==========  ==========  ============

Between the third and the last rows, ties, reuse of freed cells, placement
and margins moved the count by up to 90 cells either way from one try to the
next with the same patch, so each was kept only where its cause was seen in
the paths. A clock stage a balance step later for the 16 new flops gave
their paths 0.31 ns more, yet left misses of up to 0.22 ns on them and their
neighbours, and was dropped. A repair on extracted wires after routing, with
buffers, added 430 cells and did not close, and was dropped too.

Results
-------

``make fix-top fix-checks fix-equivalence fix-sims`` and the sign-off
command::

   ECO patch: 547 cells added, 67 old ones freed, 9 more freed by the sweep
   ECO ties: 8 new tie cells share another's
   ECO recycling: 41 freed cells take new ones over, 35 removed
   ECO repair: 996 nets touched, 1555 endpoints reached, 10122 others held
   ECO routed timing: setup WNS 0.171 ns at ss_100C_1v60
   Final timing func ss_100C_1v60: setup WNS 0.170 ns TNS 0.000 ns, hold WNS 0.591 ns TNS 0.000 ns
   Final timing func ff_n40C_1v95: setup WNS 3.037 ns TNS 0.000 ns, hold WNS 0.130 ns TNS 0.000 ns

=====================================  ==================  ==================
Figure                                 Top with ECO lane   Fixed top
=====================================  ==================  ==================
setup slack, sign-off                  +0.310 ns           +0.274 ns
hold slack, sign-off                   +0.157 ns           +0.151 ns
setup slack at ss, own extraction      +0.214 ns           +0.170 ns
hold slack at ff, own extraction       +0.134 ns           +0.130 ns
flat timing, setup at ss / hold at ff  +0.117 / +0.113 ns  +0.117 / +0.113 ns
registers' clock arrival at ss         5.346, 0.516        5.366, 0.526
(mean, spread)
changed instances, sign-off            n/a                 594 (2.67%)
=====================================  ==================  ==================

The worst setup path of the fixed top is a new one, into a flush suppression
count (``head[2].deframer.flush_suppress[2]``, +0.17 ns). The whole sign-off,
``signoff run signoff/pic_top_fix.toml -j 6 --out build/so_fix --record``,
passes and wrote the configuration's rows of ``runs/signoff.csv``; its frozen
check gives the count (559 cells added, 35 removed, none resized or moved)
against the frozen top's 22,250 placed cells::

   PASS  frozen       3 of 3 items passed, 136 s
   PASS  lvs          12 of 12 items passed, 491 s
   PASS  ir           2 of 2 items passed, 637 s
   PASS  drc          3 of 3 items passed, 744 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=318.95 period_ns=9.0909 setup_slack_ns=0.27407 hold_slack_ns=0.15057 ...
            eco_changed_instances=594 eco_changed_pct=2.6697
   SIGNOFF PASS pic_top_fix: 31 passed; not applicable: rebuilt, faults, record

The static drop is 1.72% on VPWR and 1.41% on VGND (the top's share is 2%),
with no DRC marker, no open or short in LVS and no antenna fault. The first
whole run failed ``levels`` and LVS inside the lane (no run of the lane's own
had judged its GDS in this build folder) and ``record`` (no rows yet). The
isolated-pixel lane's own sign-off was run again on the same GDS (SIGNOFF PASS
pic_lane_eco, 30 passed), and the top's second run passed; only its power
changed, since each lane then counts with its own run's 28.76 mW.

The stage, from the fixed RTL to the fixed top's GDS (``make fix-top``), took
61 s on four cores (8_droute 22 s, GDS 23 s), and gave the same DEF byte for
byte as on six.

Our own checks of the fixed top all passed: timing by mode at ss and ff, the
clock check at every corner, the SRAM pin slews, flat timing with the ECO
lane in all four placements (four sessions), the floorplan check (the top's
utilization open, as listed) and the layout check, the equivalence proof of
the routed and of the synthesized netlist against the fixed RTL (the same
proof of the frozen top's netlist fails), scan shift through all 24 chains,
and the reset simulation (12 runs, one signature). The patch check fails
on a patch that leaves two drivers on a net or a port without its driver,
and on the frozen RTL's netlist as the reference.

Not run or open
---------------

* The bench gains runs later (``eco/fix/tb.patch``); this sign-off ran the
  top with the ECO lane's ten runs plus ``hidden_start`` and
  ``suppression_end``, twelve in all, and all pass on the fixed RTL.
* The pending rows of those two runs concern the released top, whose
  deframer is not fixed, and stay.
* CI was not run end to end with the new targets; the stage and its proof
  were run on their own.
* The isolated-pixel lane's sign-off was run again here only because the
  top's levels check needs a run of the lane's own on its GDS; its layout did
  not change.

Afterwards
----------

The figures above are of commit 8ada679. The tile reader's change of design
review F1 (commit 897187d) came later and put the ECO's routed setup at
-0.131 ns on the end counters; commit a703b1e then lets the stage resize old
gates on the paths that still miss after routing (18 gates). A layout of
commit 59cf1d2, rebuilt from a clean clone with an empty build folder, gave
by the sign-off command's frozen and slack checks::

   cells_added 620, cells_removed 32, cells_resized 3, cells_moved 2
   figures: period_ns=9.0909 setup_slack_ns=0.17982 hold_slack_ns=0.14992

657 changed instances, 2.95% of 22,250. The line writer's fix of run R17
replaced this layout.
