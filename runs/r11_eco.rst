R11: isolated-pixel ECO of the lane
===================================

Class 10 (a centre pixel whose eight neighbours all differ from it) was
taken into the lane as an ECO on the frozen routed lane, as the
specification's section "Isolated-pixel class (ECO)" describes. The RTL,
model and testbench changes are patches in ``eco/``, applied by ``make
eco-src`` to ``build/eco/src``. The layout ECO is ``make eco-lane``
(``flow/eco_patch.py``, then ``flow/eco_lane.tcl``, then the frozen final,
GDS and view stages run in ``build/eco``). The frozen lane it starts from
signed off at setup +0.051 ns and hold +0.042 ns. Its stages were not run
again, and ``build/pic_lane/final.def`` kept its hash through every run.
Runs pinned to four cores.

What changed
------------

* RTL: the isolated-pixel checker in the lane (16 flops), whose flags drive
  the encoder's spare input, and in the encoder the order in which a beat's
  record count is summed (the spare class's present bit first). Synthesis:
  13,589 to 13,683 cells.
* Layout: 92 cells from the patched netlist (16 flops), 13 frozen flops with
  new inputs, one clock leaf buffer, repair buffers and resizing, all found
  by query in the frozen database. Outline, pins and pin order unchanged.

Setup miss and its cause
------------------------

The first ECO on this frozen lane missed setup at ss by 0.56 ns on the
record count (``encoder.record_total[0..3]``), where the frozen lane has
+0.82 ns::

   Final timing func ss_100C_1v60: setup WNS -0.560 ns TNS -1.577 ns, hold WNS 0.275 ns TNS 0.000 ns

   1.02    8.99 v _13939_/SUM (sky130_fd_sc_hd__fa_2)
   0.54    9.52 ^ _13946_/Y (sky130_fd_sc_hd__xnor2_1)
   0.36    9.89 v rebuffer4898/Y (sky130_fd_sc_hd__inv_2)
   0.20   10.09 ^ rebuffer4899/Y (sky130_fd_sc_hd__inv_8)
   0.20   10.29 v eco__13937_/Y (sky130_fd_sc_hd__o21ai_2)
   ...
   0.35   11.55 ^ eco__13943_/X (sky130_fd_sc_hd__xor2_4)
          -0.56   slack (VIOLATED)

Three things added up. The RTL summed the spare class's present bit last,
so the new netlist put an incrementer of three gates behind the frozen adder
of the seven other bits, which arrive late in the mask stage, although the
spare's bit comes almost straight from a register. The new gates stood
where the legalizer found free sites. The encoder is nearly full (a row
through it had 3 free sites in the 60 between two taps), so they went 20 to 60 um from their pins and repair put inverter pairs on the
wires. And the ECO's repair judged the paths on global-route parasitics,
which foretold them about 0.25 ns shorter than the extraction after
detailed routing.

Fix
---

* The RTL patch adds the spare class's present bit to the count first and
  the other seven after it. The count's value is unchanged and the ranks are
  still summed in class order, so a beat's records keep the ascending class
  order that the interface document gives. Synthesis then builds one
  balanced adder over the eight bits, which the patch copies whole (92 cells
  against 89). It reads the frozen present bits, beside the frozen adder
  that still feeds the ranks, and is no deeper than the frozen count.
* ``flow/eco_lane.tcl`` repairs once more after detailed routing, on the
  slow corner's extracted wires (``repair_routed_timing``). The frozen cells
  stay locked, except those on paths under the margin, which may be resized,
  and never those on a port's net.

The whole sign-off then showed three faults of the ECO script that the
partial checks had not, and these were mended too:

* New instances are named with their brackets escaped, as the frozen ones
  are. With plain brackets the sign-off's extraction and netlist named the
  new flops apart, so 46 nets had partial parasitics and the power and IR
  checks could not read them.
* With the parasitics read, six of the checker's flops, which stand over
  100 um from the nearest leaf driver of the flag clock's tree, took that
  leaf's slew at tt to 154.8 ps (limit 150 ps, 21 pins over). They now share
  a leaf buffer of the leaf's cell, placed among them and fed from the
  branch above, and the project's clock check gives at most 143 ps at tt.
* The routed repair had sized up the input cell of ``scan_in[2]``, which
  added 0.025 pF to that pin in the abstract. Cells on port nets are now
  never resized, and the largest pin capacitance change is 0.0035 pF.

What was tried, by the project's own extraction (``make eco-timing``,
setup WNS in function mode at ss_100C_1v60):

=================================================================  =================
Layout ECO                                                         Setup WNS
=================================================================  =================
as found: spare bit last, legalizer, repair on global routes       -0.560 ns
frozen cells near each new cell free to give way (8 sites, 1 row)  -0.207 ns
the same with 30 sites and 2 rows                                  -0.435 ns
own row legalizer for the new cells (5 variants)                   -0.92 to -0.12 ns
repair on extracted wires alone                                    -0.277 ns
spare bit first alone                                              -0.072 ns
spare bit first, row legalizer, repair on extracted wires          +0.013 ns
spare bit first, repair on extracted wires                         +0.041 ns
the same, with the leaf buffer and the port cells kept (final)     +0.036 ns
=================================================================  =================

The legalizer does not push legal cells aside, so freeing frozen cells
around the new ones changed little. The row legalizer placed each new cell
of the count at the mean of its pins' cells and opened a gap there by
shifting frozen cells along the row, or by moving one small frozen cell to
another gap (17 to 35 frozen cells moved). In rows this full it often found
no room within three rows, and where it did, the frozen cells it moved cost
what the shorter wires gained, so it was dropped. The legalizer still takes
some of the checker's flops up to 107 um from their mean place, which their
slack allows.

Results
-------

==================================  ============  ============  ============
Figure                              Frozen lane   ECO as found  ECO
==================================  ============  ============  ============
setup slack, sign-off               +0.051 ns     not run       +0.048 ns
hold slack, sign-off                +0.042 ns     not run       +0.043 ns
setup slack at ss, own extraction   +0.040 ns     -0.560 ns     +0.036 ns
slack of ``record_total[2]`` at ss  +0.82 ns      -0.56 ns      +0.12 ns
clock arrival at ss (mean, spread)  2.578, 0.150  not run       2.601, 0.169
==================================  ============  ============  ============

The worst setup path of the ECO lane is now a frozen one
(``rule[3].rule_checker.eroded[52]``, +0.04 ns, as in the frozen lane). The
sign-off's frozen check gives the changed instances::

   cells_added=242 cells_removed=0 cells_resized=7 cells_moved=6 placed_cells=17017
   eco_changed_instances=255 eco_changed_pct=1.5201

So 255 instances changed, 1.52% of the frozen lane's 16,775 placed cells
(at most 3%). The equivalence proof (``make eco-equivalence``) of the final
netlist against the patched RTL gives EQUIVALENT.

The whole sign-off of the ECO lane, ``signoff run signoff/pic_lane_eco.toml
-j 4 --record``, passes and wrote the lane's rows of ``runs/signoff.csv``::

   PASS  frozen       3 of 3 items passed, 96 s
   PASS  slack        30 of 30 items passed, 329 s
   PASS  clocks       10 of 10 items passed, 410 s
   PASS  power        3 of 3 items passed, 376 s
   PASS  ir           2 of 2 items passed, 591 s
   PASS  mutants      2 of 2 items passed, 862 s
   figures: ... power_mw=28.756 period_ns=9.0909 setup_slack_ns=0.048249 hold_slack_ns=0.042973 ...
   SIGNOFF PASS pic_lane_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record

Abstract
--------

``scripts/compare_abstract.py`` of the ECO's final views against the frozen
ones::

   LEF: size 1032.24 BY 231.2, 185 pins, 7 obstruction shapes compared; antenna figures differ on cfg_data[25], scan_out[3], win_first, win_north[26], win_north[28]
   ABSTRACT KEPT: pins, obstructions, size and arcs as frozen

============  =====  ====  =======================  ================  ==========================
Corner        Ports  Arcs  Largest change           Ports over 10 ps  Largest capacitance change
============  =====  ====  =======================  ================  ==========================
ss_100C_1v60  183    331   +0.332 ns (cfg_addr[3])  152               +0.0035 pF (win_north[26])
tt_025C_1v80  183    331   +0.271 ns (clk)          72                +0.0031 pF (win_north[26])
ff_n40C_1v95  183    331   +0.212 ns (clk)          16                +0.0026 pF (win_north[26])
============  =====  ====  =======================  ================  ==========================

The lane's minimum period in its slow view goes from 8.749 to 8.974 ns
(the ``clk`` row), against the 9.091 ns period. Tables that the view
indexes anew are compared at their first and last entries only.

Earlier run
-----------

An earlier ECO, on an older frozen lane and with the spare bit last, missed
by 0.019 ns at sign-off on the same count, with 277 instances changed. Three
tries were made there and dropped. A clock delay on the count's registers
closed setup (+0.024 ns) but put them 0.53 ns from the mean arrival, against
the project's clock window of 0.30 ns. Moving the spare class's count into
the record stage copied that stage's cones (191 cells) and missed by 2 ns.
Resizing every frozen cell on the missing paths took the miss from -0.29 to
-0.02 ns only.

Not run or open
---------------

* The top with these views (``make eco-top`` and ``signoff run
  signoff/pic_top_eco.toml``) was not run in this run. The views' input
  arcs are up to 0.33 ns later at ss, and the lane's own sign-off holds them
  within its 5.0 ns port budget.
* The project's scan-shift and reset simulations were not run on the ECO
  netlists, beyond the sign-off's own gate-level runs.
