R32: the line marks' lane as an ECO, and the SRAM pins' slew bound
==================================================================

Release 2.2 (specification, Release 2.2) changes the lane's encoder so that
every 512-line block of a stripe gets its line mark, and holds the SRAMs'
address and mask pins to 0.35 ns. The top keeps release 2.1's layout. The
runs below were made on the code of commits d50f3c5 to a0cc507, which
differ in the checks' make rules and the open list only; the layout kept is
that of ``make mark-top``.

A new layout of the lane
------------------------

The first attempt laid the lane out again from synthesis of the changed RTL,
with release 2.0's settings and frozen pins, by the main flow in
``build/mark``. Synthesis gave 13,605 cells and 2,449 registers (release
2.0: 13,683 and 2,442). The layout routed clean but missed setup:

==========================================  ================  ================
Flow timing, function mode                  Release 2.0 lane  New layout
==========================================  ================  ================
lane setup, ss                              +0.117 ns         -0.099 ns
lane hold, ff                               +0.034 ns         +0.066 ns
top setup with the lane's views, ss         +0.646 ns         -0.199 ns
==========================================  ================  ================

Inside the lane the worst path ran from ``encoder.lost_held`` through the
queue's count to the clock gate of entry 10, as in release 2.0, now 0.10 ns
short. At the top the worst path left lane 2 at ``scan_out[2]`` 5.10 ns
after the clock, because chain 2's last flop now lay far from its pin, and
the top's output delay of 4.1 ns left no room. The lane's abstract kept its
shapes but changed the antenna figures of almost every pin. The layout was
not kept.

An ECO on release 2.0's routed lane
-----------------------------------

The change is small (seven flops and a compare), so release 1.1's ECO stage
(``flow/eco_lane.tcl``) was run on release 2.0's routed lane with the patch
that ``flow/eco_patch.py`` finds between release 2.0's final netlist and a
synthesis of the changed RTL: 24 cells added, the old mark term's 9 cells
swept, ``encoder.record_mark`` rewired. The first run stopped in scan
stitching, at line 314 of the stage, on a net that did not exist: release
2.0's lane holds spare flops, whose outputs drive nothing, and the stage
looked for the next scan link through every flop's output net. It now
passes over a flop without one. Release 1.1's ECO lane has no spares: its
stage reran with the changed script and gave the same routed database, and
its final stage found its inputs unchanged.

The second run took 25 s. Each of the seven new flops joined the chain
after the nearest chain flop, one took a leaf clock buffer of its own, and
repair added 3 buffers and 27 hold buffers and resized 14 cells of release
2.0 on paths that missed the margin. The stage's own extraction gave setup
+0.117 ns and hold +0.033 ns.

==========================================  ================  ================
Flow timing and checks                      Release 2.0/2.1   Release 2.2
==========================================  ================  ================
lane setup, ss / hold, ff                   +0.117 / +0.034   +0.107 / +0.037
top setup, ss / hold, ff                    +0.646 / +0.158   +0.646 / +0.158
flat setup, ss / hold, ff                   +0.322 / +0.105   +0.327 / +0.102
lane scan flops, on 4 chains                2,442             2,449
==========================================  ================  ================

The release 2.0/2.1 column is today's rebuild of release 2.0's lane and
release 2.1's top, except the flat timing, which is run R29's. Scan shift
passed through the lane's 4 chains (610, 617, 611 and 611 flops, 745 cycles)
and the top's 24 (890 cycles). Flat timing held every lane budget in all four placements. The
lane's floorplan check read 69.8% of the core in cells in the final layout,
which the open list now holds (the ECO has no placed stage; release 2.0's
placed lane read 67.6% and its final layout 69.6%). The layout checks of
both levels passed, the reset simulation gave one signature over the RTL,
the netlist and eight random starts of each, both equivalence proofs said
EQUIVALENT, and ``make mark-bench`` passed all 22 runs.

``scripts/changed_instances.py`` first counted 212 instances, since the
final stage fills again and the filler cells take new names. It now leaves
fill, tap and decap cells out of the added and removed counts too: 55 added,
9 removed, 14 resized, none moved, 31 rewired, 109 of 17,233 (0.63%).
``scripts/compare_abstract.py`` found the LEF's size, 185 pins and 7
obstruction shapes equal, the antenna figures of ``win_end`` changed, and
every Liberty arc kept. The largest change was at ``win_south[18]`` (+0.289
ns at ss), on a path where repair resized cells of release 2.0.

The top's layout check first read the timing summaries, which hold no
path, and failed four slack items::

   FAIL  slack/timing_func_ss_100C_1v60: no path in build/pic_top/reports/timing_func_ss_100C_1v60.txt

It reads the path reports of the same timing runs now.

Tests
-----

The three new runs were run with release 2.2's model and testbench on
release 2.1's RTL, and each failed (40, 3 and 44 failures), first lines::

   mark_cut:  head 0: took a0146408 (head 0 class 10 line 10 beat 100 pixels 08) at edge 11898, expected f1000001 (head 0 line mark 1)
   mark_stop: head 3: took fc010000 (head 3 stripe end 0, count 1, comparator 0, checked 0) at edge 8001 before fd000001 (head 3 line mark 1), made at edge 7681
   mark_wrap: head 0: record a0032c08 (head 0 class 10 line 1 beat 300 pixels 08) rebuilt to line 65025, made for line 65537

On release 2.2's RTL they pass, with the 19 earlier runs beyond the bench
lists and seeds 2 to 8 of the random run (``make mark-bench``, 22 runs). The
longest new run, ``mark_wrap``, takes 153,574 cycles and about 20 s.

The SRAM pins' bound
--------------------

The top's SDC was to hold the SRAMs' address and mask pins to 0.35 ns. The
timer that the flow and the sign-off command use takes no pin in
``set_max_transition``::

   Error 100: t.tcl line 1, unsupported object type Pin.

nor an instance or a library cell, only clocks, ports and the design. So the
bound went into release 2.2's run-time copy of the SRAM Liberty (0.35 ns in
place of the kit's 0.04 ns on ``addr0``, ``addr1`` and ``wmask0``), which
the sign-off configuration now names. The sign-off command's electrical,
macro, corner and constraint checks passed with it on release 2.1's top,
with no waiver for these pins. A copy with 0.15 ns failed as it should::

   FAIL  electrical   17 of 19 items passed, 139 s
           fail slew/func/ss_100C_1v60: 91 pins over; worst head[3].line_buffer.even_lines.memory/addr0[1] 0.2191 ns (at most 0.15), pair[0].tile_store.tile.memory/addr1[7] 0.2058 ns (at most 0.15)

By the flow's extraction the worst pin reads 0.200 ns at ss (``make
mark-timing``, report ``sram_pins``), 240 pins driven by their inv_8, the
farthest driver 118.5 um from its pin. Release 2.0's and 2.1's layouts read
the same 0.200 ns, which their configurations' reasons now give in place of
run R06's 0.31 ns.

SRAM margins on the kept top are +1.243 ns setup at ss and +0.195 ns hold at
ff, the same on release 2.1's build of today (``make dump-sram-margins``);
run R29 recorded +0.198 ns hold for release 2.1, a difference that this run
did not trace.
