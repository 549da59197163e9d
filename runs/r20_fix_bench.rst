R20: the fix's bench on seeds 1 to 8, the packet error count, and a bad line's own records
==========================================================================================

Three open items of runs R15 and R18 were closed in the fix's model and
testbench (``eco/fix/model.patch``, ``eco/fix/tb.patch``; commits 3f8c9e6 to
36d88c9). The RTL did not change.

flush_random
------------

Seeds 2 and 4 missed a case minimum, so ``make fix-bench`` ran seeds 1, 3, 5
and 6::

   seed 2: BENCH FAIL: case "centre start one cycle after the flush's last beat" met 3 times, fewer than 4
   seed 4: BENCH FAIL: case "flush stopped one cycle after a flush line started" met 3 times, fewer than 4

Run R15 named the first of these cases for seed 4 as well; the second is the
one that seed 4 missed. A probe showed the cause: each reset cut the stripes
in flight on every head, and with them about half the flush stops planned
against them (seed 101, "flush stopped at its last beat": 31 of 35 plans met
with resets off, 11 with them on). Resets now come every 5,500 to 8,500
edges, a reset at a flush's last beat is aimed only at a flush that no
queued line stops, the picks lean towards the flush's last beat and the edge
after it, and each head plans 270,000 edges. The seed set was fixed at 1 to
8 before the new stimulus ran on it, and the weights were tuned on seeds 101
and up. The minimum of 4 a case did not change.

====  =====================  =====================  ===========================
Seed  Before                 After                  Rarest case after
====  =====================  =====================  ===========================
1     11.5 s, pass           20.7 s, pass           11
2     12.1 s, 3 of 4         18.8 s, pass           14
3     11.0 s, pass           18.2 s, pass           10
4     12.9 s, 3 of 4         18.9 s, pass           12
5     14.2 s, pass           15.9 s, pass           12
6     14.0 s, pass           17.0 s, pass           6
7     11.9 s, pass           14.8 s, pass           11
8     11.0 s, pass           15.3 s, pass           11
====  =====================  =====================  ===========================

Times are those of ``make fix-bench-flush_randomN`` on three cores, compile
included. Seed 6 is the thinnest: "reset at a flush's last beat" 6 times and
"flush stopped one cycle before a flush line" 7 times.

One seed of a development form of the stimulus lost a counter dump sent three
cycles after another on the same head::

   BENCH FAIL: edge 252509: head 0: dump at edge 251857 gave f3000011 (head 0 counter 0 = 17), expected 13

The counters take no dump while the head's previous one is still being
passed on, as their RTL says. The interface now states it, but the model
expects every dump and the stimulus keeps a head's dumps 200 planned edges
apart, so no run checks the rule (open).

A packet cut by a reset
-----------------------

A refused packet is still collected until its payload is complete, so a
pixel beat before then is a second packet error. The interface lists the
packet errors by event, and the RTL counts two; the model counted one. The
interface now states the rule with an example. The new run ``reset_packet``
cuts a packet with a reset on each head and starts a stripe before the
packet read after it is complete. On the earlier model::

   BENCH FAIL: edge 3201: head 0: dump at edge 3182 gave f3300002 (head 0 counter 3 = 2), expected 1
   BENCH FAIL: 6 failures in test reset_packet

With the model's fix it passes. It is in ``make fix-bench`` and among both
configurations' extra benches (the bench list is at the command's twelve).

The records of a bad line's own centre line
-------------------------------------------

The model took them as optional (design review F4). It now expects exactly
the centre beats up to the one before the last beat received of a cut line,
up to the one before the end marker's beat, and every beat of a line with a
513th beat, as the specification now gives. The ``framing`` run has lone
pixels in the last centre beats of four such lines. A fault of the shipping
top's configuration, a lane that also drops the last centre beat that it made
of a cut line, fails it in the sign-off command's copy::

   PASS  faults       1 of 1 items passed, 250 s
   caught by bench:run/test=framing: BENCH FAIL: edge 53130: head 1: took f4010010 (head 1 stripe end 16, count 1,
     comparator 0, checked 0) at edge 53130 before 1408c702 (head 1 class 1 line 4 beat 199 pixels 02), made at edge 51061

With the earlier model the same fault passed ``framing``.

Results
-------

=================================================  ==================  ==================
Run or check                                       Before              After
=================================================  ==================  ==================
``make fix-bench``                                 7 runs, pass        12 runs, pass
``reset_packet``, fixed RTL                        6 failures          pass
``framing`` with the fault                         pass                10 failures
sign-off bench, ``pic_top_fix``, ``pic_lane_eco``  15 of 15            15 of 15
coverage, both (lines, branches)                   100%, 100%          100%, 100%
mutants, ``pic_top_fix`` (all, control)            27 of 30, 19 of 20  27 of 30, 19 of 20
mutants, ``pic_lane_eco`` (all, control)           28 of 30, 19 of 20  28 of 30, 19 of 20
=================================================  ==================  ==================

Coverage and mutants are those of ``make fix-function`` on commit f071354
(pic_lane_eco 329 s of mutants, pic_top_fix 551 s); the survivors are those
of run R17. ``make fix-bench`` takes 178 s on ten cores, against about 66 s
before.

No run reaches the line mark of a bad line's own centre line (centre line 512
of a stripe of 517 lines or more); one development run agreed with the
model's rule and was not kept. The model still takes three kinds of record
as optional by design: those of stripes that a reset cuts, comparator records
of a stripe whose tile commit came within 4 edges of its start, and those of
a stopped flush line whose centre line is a multiple of 512, which no run
reaches. The fault drops records only where the cut comes right after the
line's last beat, as in ``framing``.
