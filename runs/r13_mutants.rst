R13: the surviving mutants answered, two faults found, and the release run again
================================================================================

R12 left five survivors in the top's draw (8, 22, 27, 93 and the proved 99)
and the release draw of the lane one more (30). We read each one again
against the RTL, which did not change. Top 27 and top 93 fall to new parts
of ``test=framing``, lane 30 is proved equivalent, and the proofs of R09 run
again on the present RTL and on the ECO's patched copy. Top 8 and top 22 are
split at the encoder's slot inputs: the lane halves are proved, the top
halves stay undecided, so both stay open. On the way the new tests found a
fault in the deframer's suppression and a disagreement between the model and
the deframer on one framing-error count.

Before any of this, ``make signoff`` ran once more from a clean clone, with
an empty build folder and an empty home folder, on commit 1caa0b7, to check
the two fixes of R12. Pinned to 5 cores (``CPUS=0-4 SIGNOFF_CORES=5``), it
took 3,753 s and ended with status 0::

   SIGNOFF PASS pic_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS pic_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pic_lane_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS pic_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

The project's own checks passed in the same run (floorplan and layout checks
of both levels and of the ECO lane, the equivalence proof of the three final netlists, the
clock checks, flat timing with either lane, scan shift and the reset
simulation with either lane), except the top's utilization, which stays
listed. The slacks and figures are those of R12.

Top 27: short stripes on every head
-----------------------------------

Top 27 holds bit 3 of the line index at 1 in the line step of head 3's
deframer copy in channel S, which counts the head's framing errors. After a
stripe's first line the copy's index jumps to 9, so a stripe of 2 or 3 lines
counts as long there and makes no short-stripe framing error. Only head 1
ever ran such stripes. ``test=framing`` now starts with short stripes on
every head (1, 2 and 3 lines, ended by an end marker, by the next opening
and by an early end marker, then short stripes during a flush) and two
counter dumps a head. With the mutant, head 3's first dump reads 3 framing
errors where 7 are expected.

Top 93: cut lines before a flush
--------------------------------

Top 93 lets a second write replace a held one in head 3's even-line write
buffer. That happens when three line starts with window beats come in a row.
The RTL keeps the first line's beat 0 and the mutant keeps the second's. R09
read this as unobservable, because both lines are cut after one beat and
their windows are suppressed. They are not always: when a stripe's lines 3
and 4 are cut after one beat, line 5 is whole and the next stripe follows at
once, the flush lines and the next stripe's lines start in the same cycles,
the suppression runs out one line early (below), and the flush's last centre
line (line 5) is checked with line 3 in its window. The new part of
``test=framing`` turns on one checker with a T-shaped element, which covers
a pixel of line 5 only if beat 0 of line 3 is in the line buffer, and runs
the case twice, a line apart, so that line 3 falls on each line-buffer SRAM
once. With the mutant, head 3 gives a width record at centre line 5, beat 0.

A proof on one head's deframer and line buffer with free beats was tried
first. It stayed undecided after 16 minutes and was dropped once the test
showed the claim to be false. Note that this kill rests on the suppression
fault: once the deframer is fixed, line 5 is no longer checked and top 93
must be answered again.

Lane 30: proof ``end_after``
----------------------------

The lane's draw holds either mutant 13 or mutant 30, depending on whether
the sign-off command's own proof of 13 ends within its minute (the release
run of R12 and the whole runs of this record drew 30, the runs of R12's
``make signoff`` 13). Mutant 30 inverts the merge term of ``end_compared``
on the path of a stripe end that comes with a closing beat 511. The new
value is ANDed with ``new_compared``, which a short stripe's end clears, so
the mutant changes a record only if the end of a stripe of 4 lines or more
takes that path. The deframer sends such an end only in the cycle after the
flush's last beat, column 511, and that beat closes the lane's line first.
A form of ``test=releases`` with a tile committed on both pairs passes with
and without the mutant on the mutated build, while mutant 90 still fails it;
that form was not kept, as it kills nothing.

The proof ``end_after`` shows on the top, for head 0, that such an end never
goes after a beat. The bare assertion was still unrolling at frame 336 after
about 9 minutes, so it is written as a chain of one-cycle steps from the
deframer to the encoder: the long end stays one stage behind column 511, the
flush beats ahead of it are consecutive columns, and the lane's count
follows them. ``end_after_alone``, the lane with free inputs, fails.

Top 8 and top 22: split proofs, top halves open
-----------------------------------------------

The whole-top tasks of R09 no longer read on the top's present RTL, because
the line buffer now instances ``pic_line_writer``; the file lists are fixed.
``take_mark`` and ``first_beat`` are replaced by proofs in two halves, split
at the encoder's slot inputs. A rule states what the lane's front may
present there. The lane half proves on the encoder alone that under the rule
the mutation changes nothing, and the top half proves the rule where the top
drives lane 1 (line mark) or lane 0 (first beat), with the top's outputs
deleted so that only the heads and the lane's front stay in the cone.

* Line-mark rule: a stripe end never comes in the slot of a checked centre
  beat 0 of a line mark, nor as an end after beat 511 in the slot before it.
  The lane numbers a line mark next to an end only after a hidden start
  (below). That needs cut lines during the flush, the cuts suppress the next
  8 line starts, and queued short-stripe ends all leave within about 2,049
  cycles of the last short stripe, in which at most 6 starts fit.
* First-beat rule: a compared (checked) first centre beat comes only after
  centre beats that were all compared (checked) since the last stripe end.
  It rests on the restarted centre-start line being suppressed and compared
  with the stripe's own flag.

The lane halves ``mark_encoder`` and ``first_encoder`` pass in about 2 s,
on the RTL and on the ECO's patched encoder, and ``mark_alone`` and
``first_alone`` (no rule) fail. The top halves ``mark_head``,
``first_on_head`` and ``first_check_head`` were stopped undecided after 45
minutes each with ABC's PDR, and the first-beat tasks again after 1,450 s
of signal correspondence and PDR. Their looser forms fail by BMC
(``mark_head_loose`` with the suppression, the flush timer and the line
count left free, 103 s; ``first_head_loose`` with the tile reader's active
flag left free, 29 s). A random search in simulation, 2 x 1,500 stripe pairs
around flushes with short stripes and cut lines on lane 0 (15.6 M cycles
each, a harness that was not kept), found no slot that breaks either rule.
It did show a checked flush line one slot behind the earlier stripe's end,
which the rules allow but with a margin of one line start. Top 8 and top 22
stay open. The cut at the encoder's inputs puts the window former and the
lane's pipeline on the top's side, and the first-beat top tasks read the
design before ``prep``, so their registers start at any value, which only
widens what is proved.

Second split at the deframer
----------------------------

The top halves were split once more, at the window outputs of one head's
deframer. A rule on those outputs is asserted on the deframer alone, with
free beat inputs and the top's reset rules (in the top, the deframer's reset
is the pin reset two registers later, which keeps those rules; that step is
argued, not proved). The ``_front`` tasks delete that head's window-output
registers in the top, assume the rule on the freed outputs, and assert the
slot rule at the encoder's inputs. For the line-mark rule the outputs are
followed through a copy of the line buffer's stages, the lane's input stage
and the former's beat sequencing, and the task also proves that the copy
matches the real logic. The checked term of the first-beat rule is restated
on the beats alone: a checked line that carries a pending centre start
follows a stripe end that came after every earlier window beat.

====================  ========================================  ===========================
Task                  Part, engine                              Result
====================  ========================================  ===========================
mark_front            top, lane 1, PDR                          PASS, 28 s
mark_window           deframer, PDR, and scorr with PDR         undecided after 30 min
first_window          deframer, scorr with PDR                  PASS, 109 s
first_front           top, lane 0, PDR                          PASS, 29 s
mark_window_loose     suppression and flush column free, BMC    FAIL, 8 s (step 49)
mark_front_loose      no window rule, PDR                       FAIL, 202 s (step 2,649)
first_window_loose    suppression and flush column free, BMC    FAIL, under 1 s (step 33)
first_front_loose     no window rule, PDR                       FAIL, 27 s (step 41)
====================  ========================================  ===========================

So the chain for top 8 is closed but for its first link, the line-mark rule
on the deframer alone (``mark_window``), which rests on the counting argument
of the flush and the queued short-stripe ends that neither engine decided.
For top 22 the checked term is proved from the top's pins to the encoder's
inputs, but its compared term (``first_on_head``) was not split and is still
open, so both mutants stay open. ``first_window`` closes only with PDR after
signal correspondence and without PDR's anytime schedule; the proof file
says how that is set.

Top 8: the window rule was false
--------------------------------

A last attempt on ``mark_window`` found its rule false. That rule allowed a
stripe end next to a checked beat 0 only on the lane's centre-start line. On
a deframer alone, a long stripe restarted with its line 4 cut, 511 short
stripes during its flush, and a next stripe with a cut line 0 and four whole
lines make the last queued end come with beat 511 of line 4, whose centre
start is seen because the line starts as the flush ends. The stripe's own
flush then sends line 5, checked, in the next slot. A simulation of the
proof's own models fails the rule in cycle 2,585 (``make mark-window-trace``,
part of ``make mutant-proofs``). A sweep of 5,808 variants of the sequence
broke it only at that gap, and always on the first line after the centre
start, never on a line mark, so top 8 is not killed. ``mark_front`` as first
run above rested on the false rule.

The rule now excludes only line marks, lines whose count in the lane since
the last centre start is a nonzero multiple of 512, which is what the rule at
the encoder's slot inputs needs. The copy of the lane's front counts lines,
and ``mark_front`` proves the slot rule under the weaker rule. The
deframer-alone half, ``mark_window``, stays undecided (38 minutes, PDR at
frame 62, signal correspondence with PDR at frame 66). ``end_queue`` proves
one of its steps by k-induction over written invariants: a queued
short-stripe end leaves within 2,049 cycles of the last registered short
end, where the sequence above reaches 2,048; the same proof with 2,048
fails. Where the centre start is hidden the margin is one cycle, so a proof
of the weaker rule needs invariants exact to the cycle. The compared term of
top 22 (``first_on_head``) was not attempted again.

=====================  =============================================  =========================
Task                   Part, engine                                   Result
=====================  =============================================  =========================
end_queue              deframer, k-induction (Yices)                  PASS, 1 s
end_queue_loose        flush timer free, BMC                          FAIL, 2 s (step 16)
mark-window-trace      deframer, fixed sequence, simulation           old rule fails in cycle
                                                                      2,585, new rule passes
mark_front             top, lane 1, PDR, line-mark rule               PASS, 38 s
mark_front_loose       no window rule, PDR                            FAIL, 116 s (step 1,311)
mark_window_loose      suppression, flush column and line count       FAIL, 6 s (step 49)
                       free, BMC
mark_window            deframer, PDR, and scorr with PDR,             undecided after 38 min
                       line-mark rule
=====================  =============================================  =========================

Faults found
------------

*Suppression that runs out on the flush's last line.* The suppression after
a line of the wrong length counts line starts, and a flush line and a live
line that start in the same cycle count as two. When the short line is one
of a stripe's last lines and the next stripe follows at once, the count runs
out one line early, and the flush's last centre line is checked although it
is the eighth line after the short line. Its window holds the cut lines,
whose beats after the cut are stale, so it can report defects that the
stripe does not have. ``test=suppression_end`` puts an isolated pixel there,
and the RTL reports it on all four heads (8 failures). Like
``test=hidden_start``, the run stays out of the sign-off's runs, and it is
listed in ``signoff/pending`` and in the specification (Stripes and the
flush).

*Framing errors of an opening that cuts a line.* The deframer counts a
stripe start that cuts the open stripe's line as a short line and as a
stripe start in an open stripe, two framing errors (three when the ended
stripe is short). The model counted one, and no run dumped the counters
after such an opening. The interface now states the count (Framing errors),
the model follows it, and head 1 of ``test=framing`` dumps the counters
after two such openings. With the model as it was, that dump read 25 where
23 were expected.

*Lane port order.* The interface said that every window beat that comes
with a ``win_end`` pulse goes before the stripe-end record. A beat 0 that
comes with it starts a line of the next stripe and goes after it, as the
lane does. The text is corrected; no design or test changed.

Results
-------

==========  =================================================  ==========================  ========
Mutant      Change                                             Answer                      Commit
==========  =================================================  ==========================  ========
top 27      bit 3 of ``line_index`` held at 1 in               ``test=framing``: counter   eb42be6
            ``index_step``, head 3's deframer copy in          dumps after short stripes
            channel S
top 93      ``collide`` held at 0 in ``~collide`` of           ``test=framing``: cut       a350c62
            ``hold_load``, head 3's even-line writer           lines before a flush
lane 30     merge term of ``end_compared`` inverted on the     proof ``end_after``         9288999
            path after a closing beat 511
top 8       ``~take_mark`` held at 0 in ``blocked`` (lane 1)   every link proved but       a23bc2b
                                                               ``mark_window``, whose
                                                               first rule was false:
                                                               open
top 22      ``flag_first`` held at 0 (lane 0)                  checked term proved,        3d055f2
                                                               compared term undecided:
                                                               open
lane 8,     as in R09                                          ``window_inside``,          25c0f88
13, 107,                                                       ``settings_load``,
top 99                                                         ``end_delay``,
                                                               ``take_lost``, on the
                                                               present RTL and the ECO
==========  =================================================  ==========================  ========

``make mutant-proofs`` on the merged sources (commit af25e81, 10 cores) took
288 s and gave PASS for settings_load, end_delay, window_inside, take_lost,
end_after, mark_encoder, first_encoder, mark_front, first_window,
first_front and end_queue, and FAIL, as it must, for end_delay_short,
window_inside_alone, take_mark_alone, end_after_alone, mark_alone,
first_alone, mark_head_loose, first_head_loose, mark_window_loose,
mark_front_loose, first_window_loose, first_front_loose and end_queue_loose;
the fixed sequence failed the old window rule and passed the new one. On
commit 18c31b8, before the last split, ``make eco-mutant-proofs`` gave the
same statuses on the ECO's patched copy, whose proof file also reads the
isolated-pixel checker (294 s), and it gave them again after the last split
(175 s). The undecided tasks are run apart by ``make mutant-proofs-open``
(mark_head, first_on_head, first_check_head, mark_window).

CI (``.ci/run``) on a clean clone of commit 18c31b8 with an empty home
folder ended with status 0 after 2,409 s, pinned by ``make ci`` to 4 cores
while proofs ran on others. The later commits change proof files, the ECO's
patch of the proof file and documents only. On commit 5a62f86, after the
last split, it ended with status 0 again after 2,379 s.

Sign-off with the new tests
---------------------------

``make signoff`` then ran on the same build with the checkout moved to
commit 4d35710, which carries the tests, the model change and the new
pending row (10 cores, ``CPUS=0-9 SIGNOFF_CORES=10``, empty home folder).
Every layout stage reported its inputs unchanged, the ECO's synthesis of the
re-patched copy gave the same netlist, and the sign-off command and the
project's own checks ran again. It took 2,289 s and ended with status 0::

   SIGNOFF PASS pic_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS pic_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pic_lane_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS pic_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

============  ==================  ==================  =========================  ==========
Level         Caught, R12         Caught, R13         Survivors                  Bench runs
============  ==================  ==================  =========================  ==========
pic_lane      28 of 30, 19 of 20  28 of 30, 19 of 20  8, 13, 107 (proved)        54 s
pic_top       27 of 30, 18 of 20  28 of 30, 19 of 20  8, 22 (open), 99 (proved)  46 s
pic_lane_eco  28 of 30, 19 of 20  28 of 30, 19 of 20  9, 14, 107 (proved)        49 s
pic_top_eco   27 of 30, 18 of 20  28 of 30, 19 of 20  9, 23 (open), 99 (proved)  47 s
============  ==================  ==================  =========================  ==========

The slacks, power, IR drop and coverage are those of R12 (setup +0.051,
+0.310, +0.048 and +0.310 ns; hold +0.042, +0.157, +0.043 and +0.157 ns).
The bench runs now take 46 to 54 s in all on a loaded machine, over the 40 s
that the sign-off command advises, which makes its gate and mutant checks
slower; the added parts of ``test=framing`` take about 1.7 s of it.

What failed or went unchecked
-----------------------------

* ``mark_window`` (top 8) and ``first_on_head`` (the compared term of top
  22) are undecided, so both mutants stay open.
* ``test=suppression_end`` and ``test=hidden_start`` fail on the RTL and are
  kept out of the sign-off's runs. The deframer is not fixed.
* ``end_after`` covers head 0; the other heads are the same instances.
* The kill of top 93 rests on the suppression fault and must be looked at
  again when the deframer is fixed.

Release runs
------------

``signoff run --release`` on each configuration, one at a time, on the same
build with the checkout moved to commit 70b98c6 (which changes only proof
files and documents after 4d35710), 10 cores::

   SIGNOFF PASS pic_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults      (494 s)
   SIGNOFF PASS pic_top: 31 passed; not applicable: frozen, rebuilt, faults                       (608 s)
   SIGNOFF PASS pic_lane_eco: 30 passed; not applicable: macros, rebuilt, levels, faults          (475 s)
   SIGNOFF PASS pic_top_eco: 31 passed; not applicable: frozen, rebuilt, faults                   (629 s)

Their draws left the same survivors as the whole runs, except the lane's,
which drew mutant 30 in place of 13 (proof ``end_after``).
