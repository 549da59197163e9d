R35: marks for every block entered, as an ECO on release 2.2's lane
===================================================================

Release 2.3 (specification, Release 2.3) makes the lane mark every 512-line
block that a stripe's count of centre lines enters, and name its block again
after any stripe end. The top keeps release 2.1's layout. The trials below
ran on RTL versions before commit 42f2ab2, which holds the kept one; the
checks ran on 42f2ab2 with the open list of the commit after it.

The faults before the change
----------------------------

The model's and the testbench's patches (``eco/blocks``) add the runs
``mark_gap``, ``mark_release`` and ``mark_order``, and the checker places
every kept defect record by stripe as well as by line. On release 2.2's RTL
with these patches:

==============  =========  ===================================================
Run             Failures   First failure
==============  =========  ===================================================
mark_gap        41         edge 123999, head 3: took acda2808 (line 109,
                           beat 40), expected fd000001 (line mark 1)
mark_release    120        edge 9089, head 3: took ac104d20 (line 8, beat
                           77), expected fd000001 (line mark 1)
mark_order      66         edge 65492, head 0: took 0028c808, expected
                           f1000002 (line mark 2); the stopped flushes only
==============  =========  ===================================================

The first two are the inputs of the two open cases of release 2.2 (design
review, M1 and M2), on every N given for the second. ``mark_order``'s first
part, 100 to 2,048 short stripes behind a flush that ends by itself and the
next stripe's whole lines 0 to 6 cycles later, passes on release 2.2 too:
the next stripe's first record always follows the last released end, by one
edge with no idle cycle. Its second part, flushes stopped with 511 to 1,500
ends queued, fails as ``mark_release`` does.

The review of the change (design review, Review of release 2.3's line
marks) then found the model wrong where the next stripe's own flush runs
during the release (L1). The model now makes the mark again there, and two
runs were added, ``mark_flush`` and ``mark_held`` (the release with the link
held and with losses): on release 2.2's RTL they give 33 and 41 failures, and
``mark_flush`` gives 5 with the model before the fix (``took fd000001 (line
mark 1) ... expected fc010405 (stripe end 1029)``).

The first whole sign-off run of the lane (run R36) left mutant 16 alive: the
block stays named across a released end that comes in the cycle of a whole
line's closing centre beat 511, after that beat's records. ``mark_close``
sets that case up with 1,018 to 1,029 queued ends, so that one of them lands
there; with the mutant written into a copy of the lane it fails (``edge
65721: head 1: took a4104d20 (line 8, beat 77) ..., expected f5000001 (line
mark 1)``), and on release 2.2's RTL it gives 41 failures.

The fault ``tests/faults/mark_end_kept.patch`` (the block stays named across
every end) is caught by ``mark_release``: ``edge 9089: head 3: took ac104d20
(line 8) ..., expected fd000001 (line mark 1)``.

Layout trials
-------------

The ECO stage and patch finder of release 1.1 (``make blocks-lane``), on
release 2.2's routed lane:

1. A token one slot after beat 0, the block count in the encoder, the line
   count cut to 9 bits and the mark term of the record stage changed. The
   patch finder rewired 482 cells and added 1,810: the record stage's take
   logic changed its function, so every queue entry's input differed. Not
   laid out.
2. The token in the slot of beat 0, its mark set into ``mark_waiting`` and
   ``mark_block`` in the record stage, ``previous_block`` kept as the named
   block. 115 cells; setup -0.449 ns at the queue entries' clock gates. A
   copied cone had loaded ``remap5155``, a net of the take logic, with a
   second pin 150 um away (0.003 to 0.029 pF, 0.21 to 0.66 ns).
3. With ``mark_kept`` kept as a net, the patch joins the token at one gate
   and the entries' paths keep their slack. The new flops had taken a leaf of
   the ungated tree at depth 2 (arrival 1.02 ns against 2.7 ns), so 149 hold
   buffers went in and 834 instances changed (4.83%). The stage now takes
   leaves at the depth that clocks most frozen sinks.
4. The same with that rule: setup +0.093 ns, hold +0.042 ns, 512 instances
   (2.96%). 82 new cells were placed up to 373 um from their place, since
   the west half of the lane, where the encoder lies, is placed to 80 to 99%,
   and repair added 38 buffers on their wires and resized 52 cells.
5. Kept: two flags in place of the seven ``previous_block`` flops and their
   compare. The patch brings 86 cells and removes the seven flops, which
   leave their scan chains; 29 cells that served them are swept. 75 new
   cells still land up to 353 um away.

==========================================  ================  ================
Flow timing and checks                      Release 2.2       Release 2.3
==========================================  ================  ================
lane setup, ss / hold, ff                   +0.098 / +0.039   +0.084 / +0.037
top setup, ss / hold, ff                    +0.646 / +0.158   +0.646 / +0.158
flat timing setup, ss / hold, ff            +0.327 / +0.102   +0.124 / +0.104
router DRC, lane                            0                 0
instances changed (to the lane before)      109 (0.63%)       295 (1.71%)
lane scan chains                            610 617 611 611   610 618 619 611
scan shift, lane / top                      745 / 890 cycles  747 / 890 cycles
==========================================  ================  ================

``scripts/changed_instances.py`` against release 2.2's lane: 141 cells
added, 36 removed, 47 resized, 7 moved (six cells that repair resized and
legalization then moved by up to 88 um, and one neighbour) and 70 rewired, 295 of 17,279 placed cells. The flat timing's
worst setup path is inside a lane; every lane budget holds in all four
placements, with at least 0.777 ns to spare out of a lane and 0.154 ns early
into one.

Checks on commit 42f2ab2 (``make blocks-checks blocks-frozen blocks-spares
blocks-changed blocks-abstract blocks-sram-margins blocks-views``): every
check passes but the floorplan's lane utilization, 70.1% in the final
layout, which is now an open row, as release 2.2's 69.8%. Both equivalence
proofs give EQUIVALENT. The abstract keeps its size, 185 pins and 7
obstruction shapes; the antenna figures of ``rec_data[20]`` and ``win_end``
differ, and the largest change of a Liberty arc is 0.289 ns at
``win_south[18]`` at ss, as in release 2.2. The lane's 18 spare groups
leave every register within 135 um. SRAM margins +1.243 ns setup at ss and
+0.195 ns hold at ff, as release 2.2's. All 25 runs of ``make blocks-bench``
pass, and the three runs added after the review pass on commit 4fe3571.

Not run here: the sign-off command (runs R36 and R37).
