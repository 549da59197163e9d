R21: mutant proofs on the shipping sources, and the line writer's survivor
==========================================================================

``make mutant-proofs`` now reads the shipping sources (the copy with the
deframer fix, which it builds first) by default, and ``PROOF_SOURCES=.``
gives the released tree. The fix's changes to the proof harnesses and a new
testbench run are a patch of their own, ``eco/fix/formal.patch``, applied
after the fix's testbench patch (commits b235b3f, 9a788a9).

end_queue on the fixed deframer
-------------------------------

On the released deframer the end queue drains within 2,049 cycles of the
last short stripe. On the fixed one that bound is false, not short of an
invariant: a flush that a centre start stops sends its own end in that cycle,
so no queued end leaves in it, and a stripe restarted at once can stop the
next flush four line starts later. A fixed input sequence (a cut 5-line
stripe, 2,044 short stripes during its flush, then 600 restarts that each
stop the flush) keeps a queued end 2,556 cycles after the last short stripe
(simulation of the drain checker, 7,800 clocks)::

   DRAIN 2049  ERROR: Assertion end_queue_trace.$518 (end_queue_drain.sv:79.22-79.51) failed.
   DRAIN 2555  ERROR: ... (end_queue_drain.sv:79.22-79.51) failed.
   DRAIN 2556  passes

The fix's copy of the drain checker counts the stopped flushes, with three
new invariants (a live line 4 during a flush stops it, the open stripe opened
after the flush started, and a stop needs a restart and four line starts), and
proves 2,559 cycles by k-induction at depth 4 in 4 s (and on smtbmc with z3,
run apart, in 11 s). ``end-queue-trace`` keeps the sequence: it must break the
released bound and pass the new one.

The stricter line-mark rule
---------------------------

The sequence that breaks the stricter line-mark rule on the released deframer
keeps it on the fixed one, because the fix counts the flush lines among the
eight that a cut line 0 suppresses. A sweep of 3,024 variants of that
sequence broke the strict rule twice on the released deframer and never on
the fixed one, and two random runs of 34.7 M cycles broke neither rule. The
target now expects the strict rule to break on the released and the ECO
trees and to hold on the fixed one. A proof of the strict rule on the fixed
deframer was stopped undecided after 35 minutes, so nothing was proved about
it; the sweep was not kept.

Survivor 17
-----------

Survivor 17 of the fixed top holds ``~held_hit | store_hit`` at 1 in the line
writer's ``hold_load``. Run R17 argued that the write that it loses lies only
in windows that a cut suppresses. That was one line short: the later stripe's
own flush starts with centre line 5, the ninth line after the cut line 0,
which is checked and reads line 1 as its row 8, and line 1's beat 0 is the
write lost. The new run ``held_write`` makes that case on every head, twice,
so that line 1 falls on each SRAM of the pair. A hand copy of the mutant::

   mutant in even writers:  BENCH FAIL: edge 24116: head 0: took 200a003e (head 0 class 2 line 5 beat 0 pixels 3e) at edge 22089, ...
                            BENCH FAIL: 4 failures in test held_write
   mutant in odd writers:   BENCH FAIL: edge 12854: head 0: took 200a003e (head 0 class 2 line 5 beat 0 pixels 3e) at edge 10828, ...

The fixed top passes it (24,641 cycles). It joins the extra benches of both
shipping configurations and ``make fix-bench``. The sign-off command's
mutants with it (the draw of run R17)::

   PASS  mutants      2 of 2 items passed, 720 s
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   17,all,caught,pic_tb.test=held_write,"...pic_line_writer.sv:79: '~held_hit | store_hit' stuck at 1, ..."
   note: all: 90.0% by the design's own bench alone, which is what binds at a release

The bench list is at the command's twelve runs, so a release still counts 27
of 30.

Tasks
-----

=================  ====================  ====================  ====================
Tasks              Fixed sources         Released tree         ECO copy
=================  ====================  ====================  ====================
11 that must pass  all PASS              all PASS              all PASS
13 looser forms    all FAIL              all FAIL              all FAIL
mark-window-trace  strict rule kept      strict rule broken    strict rule broken
end-queue-trace    PASS                  (not run)             (not run)
wall time          30 min 17 s, 3 cores  17 min 32 s, 2 cores  17 min 45 s, 2 cores
=================  ====================  ====================  ====================

``first_window`` takes 905 s on the fixed deframer against about 100 s on the
released one. The open tasks of survivors 9 and 23, each stopped after
2,400 s (40 minutes), stay undecided on the fixed sources:

================  ======  ===========================
Task              Mutant  Result
================  ======  ===========================
mark_head         9       undecided, PDR at frame 59
first_on_head     23      undecided, PDR at frame 43
mark_window       9       undecided, PDR at frame 148
first_check_head  23      undecided, PDR at frame 198
================  ======  ===========================

Survivors 9 and 23 stay open in the state of run R17.
