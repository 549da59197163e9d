Design review
=============

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in it and worked concrete cases through it. A
second reading of the plan added cases D1 to D6. Cases D7 to D11 came from
the placed and routed top, after RTL freeze. Each finding below has the
failing case, its severity, the fix that the specification now carries, and
the testbench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``stripe`` high over a whole stripe, two stripes back to back
       look like one: no stripe end, no settings switch, tile rows offset. A
       last stripe never has its last four lines checked.
     - high
     - ``stripe`` marks the first and the last beat. A flush timer runs the
       four closing lines; lines that arrive meanwhile are only written. The
       lane closes each line at beat 511.
     - ``stripes``
   * - R2
     - Settings that switch at the live start check the old stripe's last
       four lines with the new element; switching at the centre start lets a
       packet for the next stripe overwrite the current one.
     - high
     - Staged, armed at the live start, active at the centre start. A stripe
       of fewer than 4 lines is a framing error and is not checked.
     - ``stripes``, ``framing``
   * - R3
     - With the link stalled, a full lane queue drops the stripe-end record,
       and an end record made in the top overtakes queued records.
     - high
     - Status records are made in the lane behind the stripe's last beat,
       wait as flags with a reserved entry and are never dropped. Lower
       checkers of the same polarity mask higher ones.
     - ``flood``
   * - R4
     - The line field wraps at 512, so defects 1,024 lines apart look alike.
     - high
     - A line mark at every 512-line boundary of a stripe.
     - ``long``
   * - R5
     - Dropping tile writes while a head of the pair streams loses words of a
       new tile; heads then compare against a mixed tile.
     - high
     - Reads share port 1 in alternate cycles with prefetch; port 0 only
       writes. Begin turns both comparators off; commit turns them on at the
       next stripe start.
     - ``tile``
   * - R6
     - Outside pixels read as 0 erode a legal trace at the line end and flag
       it on every line; width and space treat edges differently.
     - medium
     - Outside pixels read as 1 after the polarity complement.
     - ``classes``
   * - R7
     - No lane port carries its head number, so all records name head 0.
     - medium
     - The merger writes the head field from the lane index.
     - ``classes``, ``workload``
   * - R8
     - The formula's outline (about 4.14 x 1.18 mm) cannot hold the two SRAM
       rows and a lane band at 60%.
     - high
     - The geometric lower bound (about 5.5 mm2) is stated; the outline is
       computed from the first synthesis; the lanes stay at 60% and the top's
       shortfall is a listed miss.
     - trial floorplan and outline record in runs/
   * - R9
     - With one rotator per head and the line buffers in different rows, 160
       window and tile bits cross the lane band in the gaps.
     - high
     - Line ``n`` goes to SRAM ``n mod 2`` and each channel orders its own
       SRAM's lines; both tile SRAMs in row N. About 96 signals cross.
     - top global-route congestion
   * - R10
     - Port registers balanced to the lanes' insertion delay appear late.
     - none
     - Port budgets count from the mean clock arrival; port registers must
       lie within the clock check's window of it.
     - sign-off clocks and sdc checks at the top
   * - R11
     - The SRAMs' 0.04 ns address and mask slew limit is met by no cell.
     - medium
     - A strong inverter against each such pin; remaining pins listed as
       macro pins and held to the SDC's limit.
     - sign-off electrical check at ss
   * - D1
     - With an odd x offset a line needs 257 tile reads, the alternate-cycle
       share gives 256, and the prefetch runs dry after two lines.
     - high
     - The word read for beat 0 is kept for beat 511 (a line is 32 tile
       widths), so every line takes 256 reads.
     - ``tile``
   * - D2
     - During a flush, a next stripe that starts 511 cycles after the end
       marker writes each column in the cycle in which the flush reads it.
     - high
     - A one-beat write buffer holds a write that meets the read address and
       keeps later writes in order behind it.
     - ``stripes`` (the SRAM models stop on a same-address read and write)
   * - D3
     - Slots chosen by the line number within the stripe let a new stripe's
       line 0 overwrite a line that the flush still needs.
     - high
     - A modulo-8 line count that continues across stripes chooses SRAM,
       slot and rotation; only the record's line number restarts.
     - ``stripes``
   * - D4
     - With the link stalled for several stripes, waiting status flags stand
       for two stripes and defects are placed in the wrong stripe.
     - high
     - Stripe-end records carry a stripe number and a stripe count, line marks
       the upper line bits; merge rules are stated; defects are lost and
       counted while a status record waits.
     - ``flood``
   * - D5
     - One head's commit enables the comparators while the other head of the
       pair is still uploading.
     - high
     - An upload-open flag for each head; the tile is ready only when both
       are clear.
     - ``tile``
   * - D6
     - One active copy of the settings mixes two stripes in the checker
       pipeline when they follow without a gap.
     - high
     - Each stage that uses settings has its own active copy, loaded as the
       first centre beat passes.
     - ``stripes``
   * - D7
     - About 375 nets cross the lane band, not the plan's 96 (304 data nets
       by the floorplan check): the odd-line SRAMs' ports are driven from
       channel N. With 30 um gaps and met5 over the lanes, the top's global
       route overflowed in the gaps, and the lanes gave up ten 12 um met4
       corridors for these wires, which neither level's extraction sees
       together.
     - high
     - A second deframer in channel S, fed by the head's input beat, drives
       the odd-line SRAM through its own write buffer, capture and rotation,
       and the head's events to the counters. The corridors are gone. The
       pin drivers of R11 stay beside their SRAM pins.
     - run R08: 72 data nets cross (floorplan check, limit 96); the
       testbench runs, equivalence and the reset simulation pass
   * - D8
     - The input register of each head fed channel N and, across the band,
       channel S, so one buffered net spanned both and the parser's paths
       behind it missed setup by 0.5 ns at global route.
     - medium
     - A second input register feeds channel S alone; the relay and output
       stages have a clock gate of their own.
     - run R08: top setup at global route +0.27 ns
   * - D9
     - With more flops in channel S, the top's scan stripes straddled the
       lane band, and each chain crossed it in every column (79 crossing
       chain nets).
     - medium
     - The chains are shared between channel N and channel S in proportion
       to their flops.
     - run R08: 2 chain nets cross; the scan-shift simulation passes
   * - D10
     - The top's tree, built by the tree builder in one call from the clock
       port, clocked head 0's odd-line SRAM 0.306 ns before its capture
       flops at ss, which the half-cycle read pays for; register skew was
       0.62 ns and port skew 0.32 ns.
     - medium
     - A trunk written from the floorplan to roots for each lane pin,
       channel N and channel S of each lane and the east end of row S, with
       the tree builder making only the leaves; roots balanced to the lanes'
       views, each SRAM read clock to its own capture flops; channel S
       roots fed through the nearest gap.
     - runs R10 and R08: SRAM read clock to capture flops within -0.073 to
       +0.114 ns at ss; the clock check holds the 0.30 ns tree slew
   * - D11
     - Sign-off reads the layout flat, so the lane's input wires count into
       the top's antenna ratios, while the lane's abstract gives the top no
       gate area: one lane input had met3 at 1,536 times its gate's area.
     - medium
     - A diode beside each lane input pin at the top.
     - run R08: the antenna check passes at both levels

Review of the deframer fix
--------------------------

The deframer fix (specification, Deframer fix (ECO)) changes the flush,
which the plan designed, so it was reviewed in the same way: a reviewer with
no part in the fix was given the requirements, the specification and the
fix, and worked concrete cases through it cycle by cycle, by hand and in
simulation. The cases were cut lines on every head; the next stripe's fifth
line starting in the same cycle as a flush line and one cycle either side of
it, at the flush's first and last beat and one cycle after its end; the
shortest legal stripe after cut lines; a reset during a flush and around its
stop; a settings upload between two stripes; short stripes waiting behind a
stopped flush; a restart during a flush; a line error in the cycle a flush
line starts; and 60 random stimuli. The fixed deframer did what the documents
say in every case. F1 is a fault of the tile reader that the fix did not
change, which a stopped flush can now set off as a cut line already could;
F2 to F6 are faults of the documents and the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A tile committed, x offset 3, comparator on. A stripe of 6 whole
       lines, the next following at once with lines 0 to 3 of one beat, so
       that line 4 stops the flush after flush beat 3. Flush beat 3 and beats
       0 and 1 of line 4 request tile words in three consecutive cycles; the
       third reaches the head of the queue at a slack of 2 outside its slot
       and is dropped late at the slot, and every later entry then meets its
       slot one cycle late. No word arrives for about 8,200 cycles: 107
       false extra records and 2,469 lost. Release 1.1 does the same after a
       live line cut to 4 beats.
     - high
     - An entry that has a slack of 2 outside its head's slot is dropped at
       once, so the burst costs one word of a suppressed line
       (specification, Reference tile).
     - ``flush_cases`` with the comparator on (4,627 failures with the
       reader of release 1.1)
   * - F2
     - The specification's example with an isolated pixel in beat 3 of
       flush line 1: the documents dropped the partial line "from that
       beat on", so a record of centre beat 3 was due, but the lane makes a
       cut line's centre beats only up to the one before its last beat. The
       model took every record of the partial line as optional.
     - low
     - The documents give the centre beats that a cut line makes, and the
       model expects exactly those of a stopped flush line.
     - ``hidden_start``, ``flush_cases``
   * - F3
     - Stripe B opens during A's flush with a line of 1,000 beats, whose
       513th beat comes before flush line 3 starts and whose end after it.
       The interface tied the flush's suppression to the end of the bad
       line, so flush line 3 would be checked; the deframer suppresses it
       from the 513th beat on, as the specification says.
     - low
     - The interface counts from the beat that makes the error.
     - ``flush_random`` (long lines of the next stripe during a flush)
   * - F4
     - A 12-line stripe with line 6 of 600 beats and an isolated pixel at
       (803, 2): the centre line processed while the bad line is live is
       checked, since the error is known only at its 513th beat, but the
       documents said it was not.
     - low
     - The interface states that exception, and the specification gives
       the centre beats with records for each kind of bad line. The model
       expects exactly those records, where it took them as optional.
     - ``framing``, with lone pixels in the last centre beats of four bad
       lines, and ``flush_random``. A lane that also drops the last centre
       beat that it made of a cut line fails ``framing`` (a fault of the
       fixed top's sign-off configuration, run R20)
   * - F5
     - A 7-line stripe whose last line has 520 beats with ``stripe`` on beat
       519, then a counter dump: the model ignored an end marker that came
       after beat 511 and kept the stripe open, where the deframer ends it
       and counts the marker as a framing error too (stripes-ended counter
       2, framing errors 3).
     - medium
     - The model handles the marker on a beat past 511.
     - ``flush_random`` (early and overlong last lines)
   * - F6
     - The README and the integration notes still listed both deframer
       faults as open and cited the old text of Stripes and the flush.
     - low
     - Both describe the fixed top and its open items.
     - release 1.2 documents
   * - F7
     - A stripe of 11 lines, then the next stripe 512 cycles after its end
       marker with line 0 cut to 511 beats. While the flush reads, the
       writes of one line meet the read of their column, one after another,
       and wait in the write buffer. Line 0's missing beat puts the next
       line's writes one column ahead of the flush's reads, so each held
       write meets the read of its column again and the write queued behind
       it is lost. Every second column of that line keeps the pixels of the
       line eight before it, and the centre lines whose windows hold it
       report false defects (head 2: wrong classes in records of lines 5 and
       6). Releases 1.0 and 1.1 do the same.
     - high
     - A held write that meets a read of its column again gives way to the
       write behind it, which is of another column. Only when both meet the
       read, which needs a line of one beat, is the held write lost, and that
       line is suppressed (specification, Line buffer).
     - ``write_buffer`` (7 failures with the line writer of release 1.1,
       175 with the whole top of release 1.1)

F7 was found after the review, by a test written against a surviving
mutant of the write buffer's hold condition. The review had worked this case
only as far as a held write losing the write behind it on a cut line, and
judged it harmless because a cut line's windows are suppressed; the loss
reaches the whole lines that follow. One further case could not be shown at
the ports. A stopped flush's end pulse can leave ahead of short-stripe ends
that an earlier flush's end released and that are still going out one a
cycle, so the lane numbers those stripes out of order; every stripe involved
has both flags clear, and the lane gives numbers in pulse order, so no record
shows it.

Review of the held counter dumps
--------------------------------

Release 2.1 changes what the counters do with a dump that meets its head's
copy in flight (specification, Release 2.1). The change was reviewed before
it was built, in the same way: a reviewer with no part in it was given the
requirements, the interface's text of the new rule and the changed counters,
and worked concrete cases through them edge by edge, by hand and in a small
simulation of the counters with the record merger and reset pipe, against a
model written from the text alone. The cases were two and three dumps back to
back on one head at every spacing, a dump at the edge where the fifth record
of the copy in flight passes, a dump at the edge where a held copy is taken,
the text's own example, dumps from all four heads while the FIFO is full,
resets at 21 offsets around a held dump and at random, and 40 random runs of
20,000 edges with lane records, FIFO room and resets drawn at random. The
changed counters did what the text said in every case. H1 is a fault of how
the change would be built, H2 to H6 are faults of the documents and of the
planned verification, and H7 to H10 were no fault once analysed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Each head's held flag is a spare flop, whose scan inputs are tied
       low. Left so, the four flags lie on no chain, and the scan checks,
       which set every spare apart, would not say so. A test pattern could
       then never set the enable of the copy registers' clock gates.
     - medium
     - The metal change stitches each flag into the nearest top chain
       (SCE to the scan enable, SCD from a chain flop, the next flop's SCD
       from the flag), and the scan checks count a wired spare as any other
       flop.
     - scan shift through 24 chains, floorplan check scan/chains (run R29)
   * - H2
     - Head 0 sends dumps at edges 100, 101 and 107 with the FIFO open and
       no lane records: three sets. The same one edge later gives two,
       because the counters' head pointer stands elsewhere and the first
       set passes four edges later. No port shows the edge at which a
       fifth record passes, so a model written from the text could not
       predict the number of sets or a held set's values.
     - medium
     - The interface gives bounds at the ports (a fifth record passes at
       least five edges after its copy and at least four before its
       transfer) and says that whether a dump is held or answered can be
       told only where they decide it. The model takes the outcomes those
       bounds allow.
     - ``dump_edge``, ``dump_burst``
   * - H3
     - The bench never sent a dump while one was in flight: random dumps
       were spaced 200 edges apart for release 2.0's rule. The changed
       counters passed it with the held flag never set.
     - medium
     - Five runs for the held dumps and a fault that restores the old rule.
     - ``dump_flight`` and the others, the fault ``dump_dropped``
   * - H4
     - Index 4 of a copy taken at edge ``t`` counts the records written
       into the FIFO up to edge ``t-2``. A held copy, taken one edge after
       the fifth record of the one before passes, misses that set's last
       two records: in the text's example index 4 rises by 3, not 5.
     - low
     - The interface states the cut of each index and the +3 of the
       example. Differences between copies still add up.
     - ``dump_flight``, ``dump_burst``
   * - H5
     - Dumps after stripes A and B while the east link is stalled: B's
       copy is taken when A's set passes, stripes later, so its line count
       includes lines of the stripes after B. Nothing in a set shows that
       it was held.
     - low
     - None is possible in the change, since the record format stays and
       the copy's timing is what was asked for. The interface tells the
       stripe controller when a set is tied to its dump's place: a dump
       sent after every set of the head has been transferred is copied at
       once, and a dump sent while the head owes at most one set gets a
       set of its own.
     - interface, Counter dump
   * - H6
     - At the edge where a held copy is taken, the text's second and third
       rules both applied to a new dump: the copy just taken is in flight
       by its own definition, so the second held the dump, while the third
       answered it. The counters answer it.
     - low
     - The second rule applies only while no dump of the head is held.
     - ``dump_edge``
   * - H7
     - A held set's first record passes at the earliest four edges after
       the fifth record of the set before, three more than it could.
     - none
     - Latency only: the counters' head pointer moves on after a set and
       steps one head a cycle, which keeps the heads in turn.
     - ``dump_flight``
   * - H8
     - Resets at every offset from a held dump and from the fifth record's
       edge, and dump bytes at edges ``b+1`` and ``b+2``.
     - none
     - A held dump, the copy in flight and every dump byte sampled from
       ``a-1`` to ``b+1`` are dropped, and a byte at ``b+2`` gives a set,
       as the Reset section says. The held flag needs no reset of its own,
       since the in-flight flag clears it within the minimum reset length,
       so the RTL gives it none and the change needs no connection to the
       reset net.
     - ``dump_reset``, reset simulation (run R29)
   * - H9
     - Four heads each sending three dumps while the FIFO is full.
     - none
     - Copies are taken by head and never wait for each other; sets leave
       head by head in turn.
     - ``dump_full``
   * - H10
     - The change's fit in release 2.0's netlist: each head's dump request
       meets its in-flight flag in one gate that drives both copies of the
       copy clock gate and the in-flight flag's next state.
     - none
     - One flop and five gates a head, one more where the request is
       tapped inverted; the 16-bit counters wrap as before.
     - run R29 (spares used)

The review was run before the bench's runs and the layout of the change
existed, so it ran none of the project's own checks; they are in runs R29 and
after.

Review of the line marks
------------------------

Release 2.2 changes when a lane makes its line marks (specification, Release
2.2). The change was reviewed after its RTL was written and before its layout
was judged, by a reviewer with no part in it, who was given the requirements,
the interface and the changed RTL, but not the model or the testbench. The
reviewer read the encoder, the window former, the lane settings, the
comparator, the deframer, the tile reader and the record merger in full, and
searched the rest of the RTL, for the two causes of the faults: an event
tied to a centre beat that a cut line may not make, and a test of the 16-bit
centre-line count that its wrap defeats. Cases were worked in a testbench of
the reviewer's own on the changed top's RTL: stripes across centre lines
65,536 and 131,072 (257 marks, values 1 to 127, 0, 1 to 127, 0, 1), a
block's first line cut after one and after two beats, 1,500 one-beat lines,
a stripe whose first centre beat lies in block 1, a waiting mark replaced and
one cleared by its own stripe's end, flushes at and stopped at a block
boundary, a reset in mid-stripe, back-to-back stripes, and scan shift in
mid-stripe. All of these gave the marks that the text gives, and no other
place was found with either cause. M1 to M4 are faults that need hundreds of
framing errors in a row or are in the documents, and N1 was no fault once
analysed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A stripe reaches centre line 100, then 65,535 lines cut after one beat
       give no centre beat, then two-beat lines follow. The count reaches
       65,636, block 128, whose 7 bits equal those of block 0 before it, so
       no mark comes. A stripe whose first centre beat lies in block 128 is
       the same case.
     - low
     - Release 2.3: a mark for every block that the stripe's count of centre
       lines enters, with the window beat 0 of the block's first line, so
       marks never skip a block (specification, Release 2.3).
     - bench: ``mark_gap`` (fails on release 2.2's lane, run R35)
   * - M2
     - A 7-line stripe's flush runs while more than about 513 one-beat
       stripes arrive, whose ends queue behind the flush. The next stripe's
       first centre line stops the flush and lies in block 1 (its lines 4 to
       515 have one beat). Its mark waits behind the queued ends, and the
       next queued end clears it, as a stripe end clears a waiting mark,
       although the end belongs to an earlier stripe. The stripe's later
       records then reach the link with no mark before them.
     - low
     - Release 2.3: every stripe end clears the stripe's named block, and a
       stripe past block 0 names its block again with its next centre beat.
     - bench: ``mark_release``, fault ``mark_end_kept`` (run R35)
   * - M3
     - A stripe whose last whole line is 511 and whose line 512 is cut by a
       stripe start: the lane counted the cut line, so flush line 4 carries
       centre line 512 and makes mark 1. The interface said that this mark
       "may" come; where it can be seen it always does.
     - low
     - The interface (Timing of a window beat) says that the flush's marks
       come as those of centre lines ``L-3+j``, with this example.
     - interface text
   * - M4
     - From the lane's port table alone a reader cannot tell how the lane
       numbers centre lines, so cannot predict a mark's value at the lane's
       ports.
     - low
     - The window port rules give the numbering: 0 at a ``win_first`` beat
       with ``win_centre_start``, one higher at every other ``win_first``
       beat.
     - interface text
   * - N1
     - Scan shift in mid-stripe, then function mode without a reset: the
       block of the last centre beat is overwritten and a mark can be
       missed.
     - none
     - Shift overwrites every flop, the window former's history too, and the
       interface promises nothing after a shift without a reset; the mode
       settings now say that a reset follows scan shift.
     - interface text

The review ran none of the project's own checks; they are in run R32 and
after.

Review of release 2.3's line marks
----------------------------------

Release 2.3 makes a lane mark every block that its count of centre lines
enters and name its block again after any stripe end (specification,
Release 2.3), which mends M1 and M2. The change was reviewed after its RTL,
model and testbench were written and before its sign-off, by a reviewer with
no part in it, who was given the requirements, the plan, the interface, the
earlier review and the changed RTL. The reviewer worked the window former,
the lane's token stages, the encoder and the top's deframer through cycle by
cycle, and ran cases of their own on a copy of the sources: the next
stripe's own flush starting while released ends still leave, whole lines
around block 1 during the release with the link free and held, every head
held with losses and merged ends, a reset during the release, and, at the
lane's ports, a released end with a checked beat. Every block's mark came in
order, no earlier stripe's end followed a defect record of the next stripe,
the mark made again was never lost, and the registers without a reset
(``stripe_block`` and the token's start flags) are read only with a reset
flag beside them. L1 is a fault of the model, L2 to L5 are in the
documents.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The stripe whose line 4 stopped a flush ends, and its own flush starts
       while 1,500 released ends still leave. The lane makes the mark again
       with the flush beats, as the interface says, but the model expected
       it only for an open live stripe, so the testbench failed on a correct
       lane.
     - low
     - The model makes the mark again for the stripe in a flush too, and the
       interface says that a flush beat counts as the stripe's centre beat.
     - bench: ``mark_flush`` (fails with the old model and on release 2.2's
       lane, run R35)
   * - L2
     - At the lane's ports, a released end with a checked window beat of a
       stripe whose block is named: the end and the mark made again both take
       the record stage's cycle, so the beat's records are lost and counted
       with room in the queue.
     - low
     - None in the design: the top never sends such an end with a checked
       beat, since the lines that stop a flush are suppressed for longer than
       the ends take to leave. The lane's port rules state the loss and the
       bound.
     - interface text; ``mark_order``, ``mark_release``, ``mark_held`` show
       no loss at the top
   * - L3
     - The interface said that every earlier end comes before the next
       stripe's first record, which marks contradict, and gave no bound; the
       specification spoke of 4,095 waiting ends.
     - low
     - "First defect record", with the bound of about 2,048 waiting ends,
       each of which needs a cycle of a 2,048-cycle flush.
     - interface text; ``mark_order``
   * - L4
     - The rule by which a stripe controller places records was not stated,
       though the testbench's checker relies on it.
     - low
     - One paragraph in the interface (Order and loss of a head's records).
     - interface text
   * - L5
     - After a stripe start that cuts the stripe's line 4, flush line 1
       carries the centre start again, so the lane numbers flush line ``j``
       as ``j-1``, not ``L-3+j``.
     - none
     - The interface gives the exception; all those lines lie in block 0,
       so no mark shows it.
     - interface text

One more case was found by reasoning while the rule was written: if the
east link is held while a stripe enters 128 blocks or more, the waiting mark
is replaced each time and names only the last block, which the 7-bit field
cannot tell from a block 128 lower. Release 2.4 mends it (below).

Review of release 2.4's line marks
----------------------------------

Release 2.4 keeps the marks that leave within 127 blocks of each other after
a hold of any length (specification, Release 2.4). The change was reviewed
after its RTL and its first two runs were written and before its sign-off,
apart from its writing and from the requirements, the plan, the interface
and the changed RTL alone. The review read the encoder's line marks, status
state, mask stage and lead in full, ran the new runs and ``stripes``,
``framing`` and ``reset`` on a copy of the sources with probes
bound to the encoder, wrote run ``mark_drain``, tried five mutants of the
new logic, and timed the new paths on the routed lane at ss. The merger, most
of the top, the parser, tile reader and line buffer, and the model beyond a
few searches were not read. No wrong mark value and no misplaced kept record
was found. S1 and S2 were mended before sign-off, S3 and S5 are in the
documents, and S4 stands.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The lane has five rule checkers, so a beat can carry eight classes,
       but ``record_dropped`` was three bits wide. A dropped beat with all
       eight lost its records without counting them: 1,422 reported of 1,430
       lost.
     - medium
     - ``record_dropped`` carries the whole 4-bit count.
     - ``mark_classes``
   * - S2
     - A stripe end before the first centre start after reset loaded
       ``mark_lead`` from ``stripe_block``, which has no reset, so the lead
       and ``mark_block`` were unknown in four-state simulation until the
       next centre start. No output showed it.
     - low
     - The load takes the block count only once ``block_entered`` is set.
     - none; a probe of the review on ``framing``
   * - S3
     - Waiting stripe-end records merge without bound, and the 16-bit stripe
       number of a record that merged 65,536 ends or more steps as one that
       merged 65,536 fewer would, while the interface said that a saturated
       record steps the number by at least 7.
     - low
     - The interface says that the number is the last reported stripe's,
       modulo 65,536, and that a controller moves to the stripe after it.
       Stripes are numbered modulo 65,536, so the kept records still go to
       the stripe of their number. A count of the ends beyond that would
       need a wider field in the record.
     - interface text
   * - S4
     - The lead's share of the drop at the mask stage changes nothing in any
       run: a step mark is taken only in a cycle with one free entry, so the
       beat's records are lost there anyway. It matters only if a mark
       waited 128 blocks with the queue below 15 entries, which takes at
       least 65,536 whole lines. The mutant that removes it survives
       ``mark_drain``, ``mark_hold`` and ``mark_lapse``.
     - none
     - Kept, since the rule needs it where the queue has room; no run of
       that length is in the bench.
     - none
   * - S5
     - Records on most beats can keep a mark waiting behind lost-records
       records for as long as they last, since those leave first and every
       record made meanwhile is lost, so a stripe can lose its records
       after 256 blocks with the link never held.
     - low
     - The interface's loss rule says that a stripe loses its later records
       once it has run 256 blocks on while a mark of it waited, whatever
       held the mark.
     - interface text

The same cause was looked for in the other waiting status records. The
lost-records count saturates at 65,535 and says so, the stripe count
saturates at 7 and the flags are ANDed, so none of them wraps; the stripe
number is S3. ``mark_drain`` sets the cases that the first runs left out: a
block token in the cycle in which a step mark is taken (heads 2 and 3, whose
leads then come to 128 and 2), the link released at leads of 128 and 254 on
whole lines with records on every third beat, and records in the slot of the
step mark (heads 0 and 1). Its timing rests on the lane's and the merger's
latencies, which a retimed lane may change, and its comment says so. A
mutant that ignores a block token at a take that is not a step survives it,
since killing it needs a second hold of 127 blocks or more.
