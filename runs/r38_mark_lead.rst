R38: line marks after a long hold of the east link, and the lane laid out again
===============================================================================

Release 2.4 (specification, Release 2.4) keeps every line mark that leaves
within 127 blocks of the controller's block, however long the east link is
held. The trials below ran on RTL versions before commit da4b8d4, which holds
the kept one; the checks ran on da4b8d4 with the open rows of the commit
after it.

The fault before the change
---------------------------

The testbench's patch (``eco/step/tb.patch``) holds every line mark to the
block that it was made for and adds the runs below. On release 2.3's RTL with
it:

=============  =========  ====================================================
Run            Failures   First failure
=============  =========  ====================================================
mark_hold      13         edge 119830: head 3: mark fd000000 (line mark 0)
                          moves the controller to block 0, made for block 128
mark_lapse     60         edge 138639: head 3: mark fd000000 moves the
                          controller to block 0, made for block 128
mark_drain     4,524      head 3: mark fd000000 moves the controller to block
                          0, made for block 128
=============  =========  ====================================================

``mark_hold`` is the case as it was found: lines 0 to 104 of a stripe whole,
lines 105 to 65,804 of one beat, 30 whole lines after them, and the link
held from line 30 to 50 cycles after line 65,804. Its other 12 failures are
the records of block 128, placed at lines 274 to 296 (``record ae243d04
(line 274, beat 61) rebuilt to line 274, made for line 65810``). Every earlier
run passes on release 2.3 with the new checker. The fault
``tests/faults/mark_lead_dropped.patch`` (the waiting mark names the
stripe's block however far it lies) fails ``mark_hold`` the same way.

The review of the change (design review, Review of release 2.4's line marks)
found S1, the dropped count three bits wide: run ``mark_classes`` reports
1,422 lost of 1,430 on that RTL (``head 3: 1713 defect records made, 283
kept and 1422 reported lost``) and passes on da4b8d4.

Layout trials
-------------

The ECO stage of release 1.1 on release 2.3's routed lane, as release 2.3
was made:

1. Records blocked in the record stage (``blocked``). The patch finder
   rewired 451 sinks and added 1,790 cells: every queue entry's write logic
   depends on ``blocked``. Not laid out.
2. Records dropped at the mask stage, the step mark's value from an adder
   after the late take. 49 sinks, 249 cells; synthesis alone had the path
   from ``queue_count`` through the take to ``mark_block`` 0.918 ns short.
   The ECO stage stopped: the patch's names clashed with those that release
   2.3's ECO had left in the lane (a net driven twice, RSZ-9360).
3. The same with the patch's names made unique (a trial change of the patch
   finder, not kept). Setup -13.35 ns before repair and -7.77 ns after, on
   that path with the new cells up to 298 um apart; the router left 3,361
   violations around (150, 80) to (176, 108) um, more nets than tracks.
4. Every next state prepared from registers and selected by the take. 205
   cells. Setup -3.09 ns after the first repair and -1.55 ns after the last,
   from ``comparator.read_index`` to ``record_dropped`` through the new
   gates of the mask stage's record count, which had to find room east of
   the 80 to 99% full west half; repair resized 355 cells and added 117
   buffers. Stopped before detailed routing.

The lane was then laid out again from synthesis by the stage rules of
release 2.0 (``make step-lane``), with release 1.3's pins:

5. The RTL of trial 4: router DRC 0, lane setup +0.140 ns, hold +0.020 ns.
   Flat timing failed two budgets: ``u_lane2/rec_data[3]`` 0.041 ns early at
   ff and ``u_lane0/scan_out[3]`` 0.034 ns early at ss. The lanes' mean clock
   arrival in the top was 4.467 to 4.579 ns at ss against release 2.3's
   4.726 to 4.838 ns, to which the top's tree is balanced, so the top's relay
   registers stood later against the lane.
6. Repair of the lane's outputs to a budget 0.10 ns later, in the global
   route stage only: nothing changed, since in the lane's own timing the
   outputs had 0.22 ns of hold. Not kept.
7. A buffer at the lane's clock pin after the tree: mean arrival 4.656 to
   4.769 ns at ss, and every budget of flat timing held.
8. Kept: the RTL of da4b8d4 (S1 and S2 mended) with that buffer.

==========================================  ================  ================
Flow timing and checks                      Release 2.3       Release 2.4
==========================================  ================  ================
lane setup, ss / hold, ff (own checks)      +0.084 / +0.037   +0.14 / +0.01
flat timing setup, ss / hold, ff            +0.124 / +0.104   +0.140 / +0.096
lanes' mean clock arrival in the top, ss    4.726 to 4.838    4.718 to 4.830
least budget margin, flat                   0.154 (early in)  0.031 (early in)
router DRC, lane                            0                 0
placed cells, lane (no fill, tap, decap)    17,384            17,612
utilization after placement                 67.6% (2.0)       68.3%
lane scan chains                            610 618 619 611   617 618 618 618
scan shift, lane / top                      747 / 890 cycles  746 / 890 cycles
spare groups, farthest register             18, 135 um        17, 122 um
==========================================  ================  ================

Checks on commit da4b8d4 (``make step-checks step-frozen step-spares
step-abstract step-sram-margins step-views``): every check passes but the
floorplan's lane utilization after placement, 68.3% against 57 to 68%, which
is an open row. Both equivalence proofs give EQUIVALENT, and the four-state
reset simulation gives one signature on the RTL and netlist from every
start. The floorplan compare finds release 2.0's supply grid (8,737 lines).
The abstract keeps its size, 185 pins and 7 obstruction shapes and every
Liberty arc; the antenna figures of most pins differ. The arc of
``scan_out[2]`` now has a table to 5 pF (a buf_8 drives it, against 0.5 pF
before), so the script's largest change, +7.0 ns at ss, compares its last
points, at different loads; at the first load it is +0.115 ns. SRAM margins
+1.243 ns setup at ss and +0.195 ns hold at ff, as release 2.3's.
