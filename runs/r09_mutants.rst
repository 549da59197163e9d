R09: surviving mutants at both levels
=====================================

At the sign-off of R07 the testbench left 5 mutants alive in the lane and 3
in the top. Each was read against the RTL (unchanged since commit 5e1424a)
and then either killed by a new test or shown by a proof to change no output.
Two fall to new tests. Four are proved equivalent, under the inputs that the
interface allows, and two top mutants are still undecided.

===========  ================================================  ====================================
Mutant       Change                                            Answer
===========  ================================================  ====================================
lane 104     ``flag_drop`` held at 0, so a drop token no       tile test: a cut window line with
             longer pops the comparator's reference queue      the comparator on
lane 90      bit 1 of the stripe count's increment held at 1,  new run ``test=releases``
             on the path of an end that comes with a closing
             beat 511
lane 13      the flag stage's settings copy follows the        proof ``settings_load``
             erosion stage's copy every cycle
lane 107     ``end_delayed`` loses its reset                   proof ``end_delay``
lane 8       the centre row of checker 2 no longer reads as    proof ``window_inside``, on the top
             set outside the stripe
top 99       ``take_lost`` inverted in the lost-records term   proof ``take_lost``
             of ``blocked`` (lane 3)
top 8        the line-mark term of ``blocked`` removed         proof ``take_mark`` on the top:
             (lane 1)                                          undecided, open
top 21       ``flag_first`` held at 0, so a stripe's first     proof ``first_beat`` on the top:
             centre beat no longer restarts the stripe flags   undecided, open
             (lane 0)
===========  ================================================  ====================================

New tests
---------

Lane 104. After a line is cut inside the window lines, the lane drops its
partial centre line, and the drop token must take that beat's reference bits
out of the comparator's queue. No test cut a window line while a tile was
ready. The tile test now ends with a 14-line stripe on every head whose line
5 is cut, followed by a 6-line stripe, both drawn on the stepped tile. With
the mutant every later beat is compared with the bits of the beat before it,
and the first checked line gives missing and extra records on every beat.

Lane 90. The lane merges a stripe end into a waiting one on two paths: one
for an end token that comes before its slot's beat, and one for a token that
comes with a closing beat 511 and goes after it. A flush's own end comes one
cycle after its last beat and always takes the first path, so the second had
never run in any test. It runs when an end reaches the lane together with a
beat 511, which happens when short-stripe ends, queued during a flush, are
released one a cycle while the next stripe's window lines run.
``test=releases`` does this on each head in turn: a 4-line stripe, then 2,000
stripe openings during its flush (each one ends the stripe before it as a
short stripe), then a stripe whose window lines start after the flush. The
link is open one cycle in six while the ends come out, so a waiting end
merges up to six. On every head one of the three closing beats meets a
waiting count of 3 or 4, where the mutant gives 6 or 7. The run takes about
1.1 s.

Both tests target the behaviour, not the mutant's number. ``test=releases``
relies on the deframer holding short-stripe ends back during a flush; after
the deframer changes it should be checked again that ends still reach the
lane with a beat 511.

Proofs
------

Each proof is a task of ``tb/formal/mutants.sby``, run with SymbiYosys and
ABC's PDR on the RTL: ``make mutant-proofs`` runs the decided tasks and
``make mutant-proofs-open`` the two open ones. The clock gates are
modelled as latches and every register starts at 0. The inputs start in
reset, every reset lasts at least 8 edges and ``scan_en`` is 0. A checker
bound into the mutated module asserts that the mutation has no effect: for a
mutated register, a copy that follows the mutant's next-state rule must match
the real register wherever it is read, and for a mutated term, the condition
under which the term changes what is written must never hold. The mutant
then changes no state, so no output.

* ``settings_load`` (lane, 21 s): the flag stage's copy loads when the first
  centre beat is at the window stage, which is exactly one cycle after each
  load of the erosion copy, so a copy that takes the erosion copy at every
  edge always equals it.
* ``end_delay`` (lane, 7 s): ``end_delayed`` is read only by ``window_end``,
  which is reset while ``rst_n`` is low, and the lane's ``end_marker`` is
  reset at the first low edge. From the second low edge on both values are 0.
  ``end_delay_short`` allows resets of one edge and fails in 3 cycles, as the
  sign-off command's own proof did.
* ``window_inside`` (top, 44 s): every window beat that reaches a window
  former has its centre row inside the stripe, since the deframer marks a row
  inside when it lies between the flush row and the line index, and a window
  beat needs a line index of at least 4. The rule checker's registers load
  only with ``window_valid``, so the mutated term is never read.
  ``window_inside_alone``, the lane with free inputs, fails.
* ``take_lost`` (encoder alone, 1 s): ``blocked`` acts only through
  ``enter_allowed``. Where the two values differ, the lost-records record is
  taken in a cycle in which no defect record would fit anyway.
* ``take_mark`` (top, lane 1, with the lane's credit, reference, settings,
  flag and comparator inputs left free): the line-mark term counts only when
  a stripe end is taken in the slot of a line mark whose beat has defect
  records. The encoder alone reaches that in 10 cycles
  (``take_mark_alone`` fails), through an end token in the slot of beat 0 of
  centre line 512.
* ``first_beat`` (top, lane 0, with the tile reader's ready and begin inputs
  left free): the restart counts only on a first beat that is compared or
  checked while its flag is clear and no end comes in the same slot. A first
  form of the check, without the compared and checked terms, failed on a
  stripe restarted during its centre-start line, which the lane presents
  twice; both presentations are suppressed, so the flags do not differ.

``settings_load``, ``end_delay``, ``window_inside`` and ``take_lost`` end in
PASS, and the three looser tasks in FAIL. ``take_mark`` and ``first_beat``
were stopped undecided after 70 minutes each, with PDR past frame 34 and
still adding clauses, so top mutants 8 and 21 stay open. The facts that they
rest on reach back through the deframer's flush and suppression logic. An
end token shares a slot with a checked centre beat only as the first beat of
the next stripe (centre line 0, never a line mark). A second first beat in
one stripe without an end between comes only after a restart, whose
suppression clears the checks, and the tile reader compares the restarted
flush with the stripe's own comparator flag. If these hold, no input at the
top's ports can show either mutant, so no test can kill them; what is left
is a proof on the lane against stated input rules, or a longer run.

The proofs on the top hold for the top's present deframer and line buffer,
and must be run again when either changes.

Results
-------

Mutants of the sign-off command, ``--only mutants``, on commit 9ec9a94 (the
tests above; the RTL is that of R07):

=========  ===========  ===============  ===============  ==============================
Level      Draw         R07              R09              Survivors
=========  ===========  ===============  ===============  ==============================
pic_lane   all          28 of 30         28 of 30         8, 13 (both proved)
pic_lane   control      17 of 20         19 of 20         107 (proved)
pic_top    all          28 of 30         28 of 30         8, 21 (open)
pic_top    control      19 of 20         19 of 20         99 (proved)
=========  ===========  ===============  ===============  ==============================

The draw is the same as in R07 at both levels. The sign-off command counts a
survivor as such whatever a proof of ours shows. The bench, now 9 runs,
passes at both levels on commits 9ec9a94 and bb39478. On bb39478 the lane's
runs took 40 s in all with no other job on their cores, 1.1 s of it for
``test=releases`` and 2.0 s for the tile test (1.6 s before), against 44 s
at R07.

Found on the way
----------------

A stripe that follows another at once and cuts its first four lines to one
beat has its fifth line, its first centre line, start while the earlier
stripe's flush still runs. The deframer does not send that line as window
beats, so the lane never sees its centre start. It numbers the stripe's
centre lines on from the earlier stripe and, as the RTL reads, keeps that
stripe's active settings as well. Once the checks resume at line 12, every record carries
centre line ``y - 3`` instead of ``y - 4``. ``test=hidden_start`` shows this
on all four heads (41 failures) and is left out of the sign-off runs, since
it fails on the frozen RTL. It is open for the RTL.

After the channel S change
--------------------------

The top's RTL changed after this record (run R08), so the top's draw is
new. The whole top sign-off of R08 (commit 8f28252, with the runs above in
the bench) caught 27 of 30 and 18 of 20. Its survivors, read but neither
killed nor proved:

===========  ==============================================================
Mutant       Change
===========  ==============================================================
top 8        ``~take_mark`` held at 0 in ``blocked`` (lane 1), as above
top 22       ``flag_first`` held at 0 (lane 0), as top 21 above
top 27       bit 3 of ``line_index`` held at 1 in the line count's step of
             head 3's deframer copy in channel S
top 93       ``collide`` held at 0 in ``hold_load`` of head 3's even-line
             write buffer
top 99       ``take_lost`` inverted (lane 3), proved as above
===========  ==============================================================

Top 27 changes only when the copy in channel S reads and writes the
odd-line SRAM, and the window beats that the lane takes come from the copy
in channel N, so it is likely to be equivalent at the ports; no proof was
run. Top 93 reaches the write buffer only when a held write meets a second
write and a read of its column in one cycle, which no run gives. Both stay
open, with top 8 and top 22. The proofs that run on the whole top
(``window_inside``, ``take_mark``, ``first_beat``) were written on the RTL
before the change and were not run again on it.
