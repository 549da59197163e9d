Bowenite-PIC specification
==========================

Bowenite-PIC is the bitmap pattern-integrity checker of a four-head laser
direct imager. It sits between the rasterizer and the modulator formatter.
Every head's stripe passes through it unchanged, 3 cycles late, and in
parallel each stripe is checked against design rules and a reference tile.
Defects leave as 32-bit records on one valid/ready link to the stripe
controller.

The block is built in sky130hd at 110 MHz as four copies of one hardened lane
partition, ``pic_lane``, and a top level, ``pic_top``, which holds 11 SRAMs.
Everything that is seen at the ports is given in the interface document
(Bowenite-PIC interface). This document explains how the design does it, and
derives its sizes and margins.

Function
--------

Each head sends 8 pixels a clock in lines of 4,096 pixels, so a line takes 512
cycles and the block takes 32 pixels a cycle over the four heads. For each
head the top keeps the last 8 lines in two 512 x 32 line-buffer SRAMs and
gives the head's lane a 9-line window: the live line and the 8 before it. The
lane checks the centre line, 4 lines behind the live one, with

* ``RULE_CHECKERS`` rule checkers (5, sized at the first synthesis: width and
  space at the rule, width and space at a warning margin, and one more). Each erodes and then dilates the
  window with a programmable 5 x 5 element. At polarity 0 that is an opening,
  and a set pixel that it removes is narrower than the element (a width
  defect). At polarity 1 the checker works on the complement, which gives a
  closing, and a clear pixel that it fills lies in a gap narrower than the
  element (a space defect).
* a comparator, which tests each pixel against a 128 x 64-pixel reference
  tile with an inner and an outer band: a clear pixel inside the inner band is
  missing, a set pixel outside the outer band is extra.
* an encoder, which packs each class of each 8-pixel group with a flag into a
  record and queues the records for the top.

The top merges the four lanes' records into a 256-entry FIFO in front of the
east link. It also parses configuration packets that arrive in-band on each
head's bus, holds the reference tiles (one SRAM for each pair of heads) and
keeps five counters a head.

Why the window is 9 lines
~~~~~~~~~~~~~~~~~~~~~~~~~

The opening at a pixel depends on the erosion at every pixel up to 2 away,
and each of those on the pixels up to 2 further away. So one centre pixel
needs the pixels up to 4 away in each direction, and 8 centre pixels of one
beat need 16 columns (4 each side) of 9 lines. The erosion itself is needed at
12 columns of 5 lines, which makes 60 erosion terms of 25 inputs a beat for
each checker, and 8 dilation terms of 25 inputs.

Edges
~~~~~

A pixel outside the line or the stripe reads as 1 after the polarity
complement. A feature that touches the edge is then treated as continuing
beyond it, at either polarity, so an edge never causes a defect. The first
and last lines of a stripe are checked like the others.

Stripes and the flush
~~~~~~~~~~~~~~~~~~~~~

A stripe starts with a beat that has ``line`` and ``stripe`` set, and ends
with a beat 511 that has ``stripe`` set and ``line`` clear. Because the centre
lags the live line by 4 lines, the last 4 centre lines of a stripe are
checked by the flush: at the end marker the deframer starts a timer that
replays 4 lines of 512 beats at one beat a cycle, reading the line buffer with
the live row outside. A stripe that follows at once is only written to the
line buffer meanwhile. Its own first centre line comes with its fifth live
line, at least 2,049 cycles after the end marker, so the flush has finished
by then whenever the new stripe's first four lines are whole.

If some of them are cut short (each a framing error), the fifth line can
start while the flush still runs. That line then takes the window at once and
the flush stops: the flush line in progress ends like any cut line, whose
centre beats the lane makes up to the one before its last beat sent, the
flush lines after it are never sent, and the flushed stripe's end goes to the
lane in the same cycle as the new line's beat 0, marked short, so that its
stripe-end record has both flags clear. This costs the rest of the flush
line in progress, which could still have been checked, and the flush lines
after it, which are suppressed anyway: a cut line lets the new stripe's later
lines overwrite line-buffer slots ahead of the flush's reads. The stripe-end
record says that the stripe was not checked to its end. The new stripe keeps
its centre start, so its records carry their own centre lines and its
settings become active at the right line.

For example, let stripe A of 6 lines end with its marker at cycle ``m``, and
let stripe B follow at once with lines 0 to 3 cut to one beat each and whole
lines from line 4 on. The deframer then sees, cycle by cycle:

=========  ======================  ==================================================
Cycle      Input                   Window beat sent to the lane
=========  ======================  ==================================================
``m``      A line 5, beat 511      A centre line 1, beat 511; the flush starts
``m+1``    B line 0, beat 0        flush line 1 (A centre line 2), beat 0
``m+2``    B line 1, beat 0 (cut)  flush line 1, beat 1, checked; the rest of the
                                   flush is now suppressed
``m+3``    B line 2, beat 0 (cut)  flush line 1, beat 2
``m+4``    B line 3, beat 0 (cut)  flush line 1, beat 3
``m+5``    B line 4, beat 0 (cut)  B centre line 0, beat 0, with the centre start,
                                   not checked; A's end, short, in the same cycle
``m+6``    B line 4, beat 1        B centre line 0, beat 1
=========  ======================  ==================================================

The lane makes centre beats 0 to 2 of the partial flush line and drops beat
3 at B's beat 0, makes A's stripe-end record (both flags clear) ahead of B's
first centre beat, and numbers B's
centre lines from line 4 on. B's lines 4 to 11 are suppressed by the cut of
line 3, and its records start with centre line 8 at line 12.

The suppression after a line of the wrong length counts the lines of that
line's own stripe: its next 8 live lines, and after its end marker its flush
lines, which follow on from the live lines. A stripe start clears the live
count, since no window of a stripe holds a line of the stripe before, and
the flush takes the count over at the end marker. Live lines of the next
stripe that start during a flush count only against that stripe. A line
error while a flush runs (the next stripe's) also suppresses every flush line
that starts with it or after it, because the lines after the error are
written ahead of the flush's reads. So when a flush line and a live line
start in the same cycle, each is counted by its own stripe. For example, with
lines 3 and 4 of a 6-line stripe cut after one beat and line 5 whole, lines 5
to 12 of that stripe are suppressed: line 5 live and the four flush lines,
which centre lines 2 to 5, so the stripe gives no defect record, and its
stripe-end record has the checked flag clear. A stripe that follows it at
once is checked from its own first centre line.

The bad line's own centre line, the one processed while the bad line is live,
is not suppressed by it. The deframer knows of the error only at the beat that
makes it, and by then the lane has made that centre line's earlier beats, so
they are checked or not as the line start decided. The lane gives exactly the
records of these centre beats, of every class, and none of later beats:

===================================================================  ==================================
Bad line                                                             Centre beats with records
===================================================================  ==================================
cut after ``k`` beats by the next line's start or by a stripe start  0 to ``k-2`` (none for ``k`` = 1)
ended by an end marker on beat ``c`` below 511                       0 to ``c-1``
with a 513th beat                                                    0 to 511, the whole line
===================================================================  ==================================

A cut line's last beat is dropped, because its centre beat would need the
pixels right of it. A line mark comes with the window beat 0 of the first
centre line of every new block of 512 centre lines, whether or not that line
gives a centre beat or is checked, and a stripe past block 0 names its block
again after any stripe end (Release 2.3). For example, in a 14-line stripe whose
line 6 is cut after 300 beats, lone pixels in beats 297 to 299 of line 2 give
records for beats 297 and 298, and none for beat 299. With line 6 of 600
beats instead, centre line 2 is checked whole, and an isolated pixel at
(803, 2) gives its record for beat 100 (design review F4).

A stripe of fewer than 4 lines is a framing error. The flush would need its
centre start after the next stripe's start, when its settings have been
replaced, so it runs no flush and is not checked. It still gets its stripe-end
record, with both flags clear. A stripe of 4 lines whose end comes while the
flush of the stripe before still runs (possible only with cut lines) cannot
start a flush of its own either, and ends the same way, but without a framing
error of its own.

Settings
~~~~~~~~

Settings have three copies (staged, armed, active). Packets write the staged
copy, the stripe's first beat arms it, and it becomes active with the
stripe's first centre line. In the lane, every pipeline stage that uses a
setting has its own active copy, which is loaded when the stripe's first
centre beat reaches that stage. So when two stripes follow each other without
a gap, the last beat of the old stripe is eroded and dilated with the old
element even while the first beat of the new one is already in the window
stage.

Pipeline
--------

Cycle numbers count from the edge at which a beat is sampled into the input
register (stage S0).

=====  =================================  ==================================================
Edge   Stage                              Work
=====  =================================  ==================================================
S0     input register (north pins)        beat and flags; the first pass-through register
S1     deframer                           column, line state, flush timer; SRAM read address
S2     SRAM read                          address latched; data after the falling edge
S3     capture flops at the macro pins    both line-buffer SRAMs; the live row delayed alike
S4     rotation in channels N and S       4 lines of each SRAM in age order; drives the lane
L0     lane input registers               window beat (S5)
L1     window former                      16 x 9 window of the centre beat, outside mask
L2     erosion                            60 terms a checker
L3     dilation and flags                 8 terms a checker, ``W AND NOT O``
L4     masking and comparator             lower checkers of the same polarity; missing, extra
L5     encoder                            records into the 16-entry queue
=====  =================================  ==================================================

A centre beat is computed at L1 when the next window beat arrives, so it lags
its own window beat by one beat. Beat 511 is closed by the lane in the cycle
after it arrives, with its right context outside, which is possible because
beat 0 of a line never completes a centre beat.

The write of the live pixels reaches port 0 of the line-buffer SRAM one cycle
after the read of the same column on port 1, because the word read still
holds the line that is being overwritten (the oldest line of that parity).

Line buffer
~~~~~~~~~~~

Line ``n`` (a modulo-8 count that continues across stripes) is written to
SRAM ``n mod 2`` (``LB{h}A`` for even, ``LB{h}B`` for odd counts), into byte
``(n / 2) mod 4``, by a byte write. So each new line overwrites the oldest of
its parity, and the last 8 lines are always held. The count continues across
stripes because the flush of a stripe still needs its last 8 lines while the
next stripe writes. With a count that restarted at 0, a 12-line stripe
followed at once by another would have its line 8 overwritten by the new line
0 while the flush still needs it for centre lines 9 to 11.

During a flush, the next stripe's writes can meet the flush's reads at one
address in one cycle, for example when the next stripe starts 511 cycles after
the end marker. The macro does not guarantee a read during a write to its
address, so a one-beat write buffer holds such a write, and later writes
queue behind it until an idle cycle empties the buffer. When a cut line has
put the writes one column ahead of the reads, the held write meets a read of
its own column again in the next cycle. It then gives way to the write
behind it, which is of another column, and goes itself a cycle later. Only
when both meet the read is the held write dropped. Two writes of one column
follow each other only behind a line of one beat, which is cut, so every
window that holds it is suppressed. Release 1.1 dropped the write behind the
held one instead, which lost every second column of a whole line (design
review F7).

The SRAMs' read data is captured by flops beside the macro pins. Each
channel's rotator puts its SRAM's four lines in age order, so 32 window bits
reach the lane on its north edge and 32 on its south edge. The lane
interleaves them by the live line's parity and adds the live line.

The odd-line SRAM sits in row S, across the lane band from the deframer. So
that its ports do not have to cross the band, each head has a second deframer
in channel S, fed by its own copy of the input register. It counts exactly as
the one in channel N does and drives the odd-line SRAM's addresses, enables,
mask and write data through its own copy of the write buffer, and the capture
and rotation of the odd lines. It also sends the head's line, stripe-end and
framing events to the counters at the east end of row S. Only the input beat
(8 pixels and 4 flags) crosses the band for this.

Reference tile
~~~~~~~~~~~~~~

One 512 x 32 SRAM holds one tile: each word holds 16 pixels of one tile row,
with 16 inner and 16 outer bits. A head uses one word every two beats, so the
two heads of a pair share read port 1 in alternate cycles and each keeps a
two-entry request queue. With an odd x offset (an odd multiple of 8 pixels) a
line needs 257 half-words' worth of words: beat 0 uses the upper half of a
word and beat 511 the lower half of the same word, since a line is exactly 32
tile widths. The word read for beat 0 is kept for beat 511, so every line
takes exactly 256 reads, which the alternate-cycle share supplies. Uploads use
port 0 only.

The lane takes its 16 reference bits 3 cycles after the window beat. That
leaves room for two requests in consecutive cycles at a line start, each
waiting for the head's slot, and is absorbed by a 4-entry queue in the lane,
since the comparator works at L4. Whole lines never ask for more: beat 511
makes no request, so the requests around a line start come at beats 510, 0
and 1. A cut line or a stopped flush can bring three requests in three
consecutive cycles (its last beat, then beats 0 and 1 of the next line). The
third cannot then be met, and the reader drops it as soon as that is certain,
that is at a slack of 2 cycles outside its head's slot, rather than at the
slot, so that the entry behind it is not held up in turn. Only that word is
lost, and it serves beats of a line that the cut suppresses. In release 1.1
the reader kept such an entry to its slot, and each later entry then met its
slot one cycle late, so the head got no tile word for the rest of the stripe
(design review F1).

Records
~~~~~~~

Each centre beat can give one record for each class. Records leave a lane at
most one a cycle. The 16-entry queue takes all of one beat's records in one
cycle, and keeps one entry free for status records. Status records (stripe
end, line mark, lost count) are never dropped: when the queue is full they
wait as flags and merge as the interface document states, and while one
waits, new defect records are lost and counted, so that no defect record can
overtake it and be placed in the wrong stripe or line.

Records reach the top over a credit link with two relay registers each way,
because lane 0 is about 4 mm from the FIFO. The round trip is about 8 cycles,
so 8 credits (an 8-entry buffer for each lane in the top) let one lane send a
record every cycle. The merger takes the four buffers round-robin, writes the
head field from the lane's index and writes the FIFO. A record can be read
from the FIFO two cycles after its write, so no address is written and read in
the same cycle. The east link's output and skid registers let
``defect_ready`` go only into registers.

Pass-through
~~~~~~~~~~~~

Three registers a head (input at the north pins, relay in channel S, output
at the south pins) give exactly 3 cycles, against the limit of 4. Every beat
passes, packets included. The input register has a second copy that feeds only
the head's logic in channel N, so the copy that crosses the band drives only
the relay and the deframer copy in channel S.

Reset
~~~~~

``rst_n`` is registered at its pin through two flops and reaches the lanes
through a third. Only control state is reset. The minimum length of 8 cycles
covers the relays and credits between the levels, since the lanes come out of
reset one cycle after the top. SRAM contents are kept. The line-buffer rule
masks old lines (every row before the stripe's first line is outside), and no
tile is ready until one has been committed.

Clocks, modes and scan
----------------------

There is one clock, ``clk``. In function mode it runs at 110 MHz (9.0909 ns).
In scan shift (``scan_en`` = 1) it runs at 25 MHz (40 ns), every clock gate is
open through its test enable and every SRAM chip select is inactive.

Every flop is a scan flop without an asynchronous reset
(``sky130_fd_sc_hd__sdfxtp``), swapped in after the floorplan and stitched by
location after global placement: 4 chains in each lane and 8 in the top, at
most 2,000 flops each. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` behind the
wrapper ``pic_clock_gate``, with the test enable on ``scan_en``. In the lane
they hold each wide pipeline stage while its valid is low.

Clock tree
~~~~~~~~~~

The clock enters at the middle of the north edge, above the gap between the
SRAMs of heads 1 and 2. The top's trunk is placed by the tree stage from the
floorplan, by query: a buffer under the pin, one in channel N straight below
it, and from there a balanced tree along channel N to a node above each lane's
clock pin. The nodes lie midway between the outermost lane pins of their
group, so each run from the centre is the same length on both sides, and a run
longer than 600 um gets a repeater at its middle. Each lane's node feeds:

* the lane's clock pin, through a tap buffer beside it,
* the root for the part of channel N nearest that lane,
* the root for the part of channel S below it, across the lane band.

The easternmost node also feeds a root for the east end of row S (the merger,
FIFO control, counters and east link), which serves every sink south of the
band and east of the last line-buffer SRAM. Every other register, clock gate
and SRAM clock pin is moved to the root nearest it on its side of the band.
Only the leaf level is left to the tree builder: first the trees behind the
clock gates, then each root's tree, which is then balanced against the delay
behind its gates. The trunk and tree nets that span more than 300 um are
routed at twice the width and spacing.

Two balances follow, both by whole delay stages (a clkbuf_4, 0.15 to 0.25 ns at
ss) until each group lies within 0.1 ns of its aim:

* The roots and the lanes' taps are brought to the latest of them, a root by
  the mean arrival at its registers and a lane by the arrival at its pin plus
  the internal insertion delay that the lane's timing view gives. So the top's
  registers are balanced to the registers inside the lanes.
* Each SRAM's read clock (``clk1``) is brought to the mean arrival at its own
  capture flops. The read is launched by the falling edge and captured at the
  next rising edge, so an offset between the two comes straight off the half
  cycle that the read data has to reach the channel.

Release 2.0 keeps this trunk for channel N and changes the rest of the tree;
its budget, stage by stage, and its structure are given under Release 2.0.

Port budgets count from the mean clock arrival at the top's registers, so the
insertion delay is not charged to them. The clock check of the layout holds:

===============================================  ==============================
Figure, every mode and corner                    Limit
===============================================  ==============================
every register, SRAM clock pin and lane (by its  the clock window of the
registers) from the registers' mean arrival      registers' mean (3% of the
                                                 period or 500 ps, with macros)
each SRAM read clock from its capture flops'     0.20 ns
mean arrival
slew at every pin of the tree                    0.30 ns (the SDC's clock-path
                                                 limit)
===============================================  ==============================

Floorplan
---------

Long edges face north and south, and the outline has an aspect of 3.5. From
north to south there are five bands.

::

   north: clk rst_n at the centre, rast{h} over lane h
   +----------------------------------------------------------------------+
   | LB0A   REF01   LB1A        LB2A   REF23   LB3A             row N (MX) |
   | channel N: capture, rotators, tile reads, clock trunk                |
   | [ lane 0        ][ lane 1        ][ lane 2        ][ lane 3        ] |
   | channel S: capture, rotators, record relays ------------->           |
   |   LB0B          LB1B          LB2B          LB3B   FIFO  row S (R0) | east: defect_*
   +----------------------------------------------------------------------+
   south: fmt{h} under lane h                 west: scan_en, scan_in, scan_out

Row N holds the even-line SRAMs and both tile SRAMs, mirrored so that their
read ports face south towards channel N. Row S holds the odd-line SRAMs and
the FIFO, unmirrored so that their read ports face north. Every window and
tile bit reaches its lane across one channel. The lanes use met1 to met4 over
their whole area. The top crosses the lane band only in the 30 um gaps between
lanes and at the band's 80 um ends, and runs met5 over the lanes.

What crosses is counted by the floorplan check on the placed top. In run R08
it was 72 data nets (the input beat of each head to channel S, 48, the
parser's dump and packet-error requests to the counters, and single nets of
logic that the placer left across the band), besides 1 clock, 5 reset, 12 scan
enable and 2 scan chain nets. The gaps and ends give about 800 tracks on met2
and met4 for them. Before the deframer copy in channel S drove the odd-line
SRAMs, 304 data nets crossed, and each lane kept ten 12 um met4 corridors
free for them.

Placement keeps each cell on its side of the band. Registers and named cells
take their side from their instance name (the deframer copy, the odd-line
writer, capture and rotation, the pass-through's relay and output stages and
the record path in channel S, the rest of each head in channel N), other cells
take the side of most of their neighbours, and a cell found on the wrong side
after global placement is moved across before placement goes on. The top's 8
scan chains are shared between the two channels in proportion to their flops,
so that no chain crosses the band.

Sizes
~~~~~

The outline follows from the two SRAM rows. Row N is six SRAMs wide: six
683.1 um macros and five gaps of 30 um make 4,249 um, so the die is at least
about 4.3 mm wide. The two rows of 416.5 um with their channels and edge
strips take about 943 um of height.

The requirements set the outline at RTL freeze from 60% utilization in the
partitions and 54% at the top. With the areas of the routed design (run R05
in the run records), the formula gives:

=============================================  ============
Part                                           Area (mm2)
=============================================  ============
eleven SRAMs                                   3.036
four lanes at 60% (1,032.24 x 231.20 um each)  0.955
top cells, 0.1890 mm2 at 54%                   0.350
total                                          4.341
=============================================  ============

At an aspect of 3.5 that is 3,898 x 1,114 um, which cannot hold row N. The
lanes are held at 60%, and the die is the smallest that holds row N and gives
the four lanes their area in one band: 4,419.68 x 1,262.76 um (aspect 3.5000,
5.58 mm2, under the 7 mm2 limit), with 30 um gaps between the lanes and 80 um
band ends. Both outlines are fixed numbers in the flow's settings from then
on (lane 1,032.24 x 231.20 um, top 4,419.68 x 1,262.76 um), so that no later
netlist moves the lane's pins, and the floorplan check fails on any other
outline. The top's utilization then comes to 15.0%. Two other arrangements
of the SRAMs were tried and neither comes near 54%: the tile SRAMs in row S
(8.0%) and REF23 in row S with narrower channels (18.6%, which did not route
clean). With channels of zero width the bound would be 47.5%. The shortfall
is a listed miss.

Timing budgets
~~~~~~~~~~~~~~

At ss, 1.60 V, 100 C with 5% OCV and 0.27 ns of setup uncertainty, a path has
9.09 - 0.27 = 8.82 ns before derating. Inputs come with 3.6 ns of outside
delay, so each input goes straight into a flop by its pin; outputs have 4.1
ns, so each comes straight from a flop by its pin. The defect link has 4.5 ns
each way and is registered at its pins.

SRAM read data appears about 0.4 to 0.6 ns after the falling edge (a typical
view only, derated 10%), so a capture flop has about 9.09 / 2 - 0.6 - 0.27 =
3.7 ns for the wire from the macro pin. From release 1.3 the shipping top
times the macros with the corner factors below, which put read data 0.8 to
1.1 ns after the falling edge at ss and leave the capture flop about 3.2 ns. The SRAMs' address and mask pins carry
a 0.04 ns slew limit in their Liberty view that no cell meets. A strong
inverter sits against each such pin in the wrapper, and the pins are held to
the SDC's transition limit instead.

Every lane input comes from a top register and every lane output goes to a top
register. The lane registers every input before any logic and drives every
output from a register, so its port budgets are wire delays, which are the
same in all four placements except for the record link, whose relays are
placed beside each lane.

SRAMs at the slow and fast corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM macros come with one Liberty view, at tt, 1.80 V, 25 C. Up to
release 1.2 every corner used it with the 10% derate that sign-off asks of a
typical-only view, so at ss the macros were timed about as fast as at tt
while the cells around them run twice as slow. From release 1.3 the shipping
top scales the macros' delays and checks by how far the cell library's own
cells move from tt to ss and to ff.

The stand-ins are cells that do at their pins what the macro does at its
own. A flop's clock to Q stands for the clock to read data, and its setup and
hold for the macro's input registers (``dfxtp_1``, ``dfxtp_2``,
``dfxtp_4``). Buffers stand for the read data drivers (``buf_2``, ``buf_4``,
``buf_8``, ``clkbuf_4``). Each is read at the slews and loads found at the
macros in the fixed top at tt:

* delays at input or clock edges of 0.05, 0.10 and 0.15 ns, into 1.7, 6.9
  and 27.6 fF (the macro's own load index; read data nets carry up to 21 fF);
* setup and hold at clock edges of 0.05 to 0.15 ns against data edges of
  0.05, 0.20, 0.40 and 0.70 ns (input edges at the macros reach 0.68 ns).

A check that lies within 0.05 ns of zero at tt, or changes sign, gives no
useful ratio and is skipped. Lone inverters are left out of the set. At
these loads they switch in 3 to 60 ps at tt, and with the same input edge
at ff their delay falls almost to nothing (``inv_4`` to 0.09 of tt), which
tells of the fixed input edge rather than of a path of 0.4 ns.

The largest ratio at ss and the least at ff over all arcs and points of each
cell are (``make sram-factors``, run R19):

============  ============  ============  ============  ============
Cell          Delay, ss/tt  Delay, ff/tt  Setup, ss/tt  Hold, ff/tt
============  ============  ============  ============  ============
dfxtp_1       2.049         0.628         2.712         0.288
dfxtp_2       2.050         0.629         2.700         0.289
dfxtp_4       2.037         0.632         2.696         0.289
buf_2         1.856         0.652
buf_4         1.757         0.642
buf_8         1.688         0.610
clkbuf_4      1.748         0.684
============  ============  ============  ============  ============

The worst of the set, rounded outwards to two places, gives the factors:

===========  =================================  ======
Corner       Applies to                         Factor
===========  =================================  ======
ss           late delays (clock to read data)   2.05
ss           setup checks                       2.72
ff           early delays (clock to read data)  0.61
ff           hold checks                        0.28
===========  =================================  ======

The other side of each corner keeps the typical view's 10% (early delays 0.90
at ss, late delays 1.10 at ff, checks as in the view), which is pessimistic
there. At ss read data then leave the macro 0.79 to 1.08 ns after the falling
edge and a setup check takes 0.28 ns. The macros' hold time is negative
(-0.056 ns in both views), so the ff factor raises it to -0.016 ns. The
constraints add that 0.040 ns as hold uncertainty on the macros' clock pins
(0.090 ns there against the clock's 0.05 ns) rather than as a check derate,
because sign-off reads an early check derate below 1 as relief, which it
would be for a positive hold time. The sign-off's timer takes an uncertainty
set on a pin in place of the clock's, for setup and hold alike, so the same
pins take the clock's 0.27 ns as setup uncertainty too, and the layout
stages, which keep the clock's where a pin sets only one side, read the same
figures.

The factors apply in both modes to ``pic_top_fix``, the shipping top, and to
its own timing, clock, SRAM margin and flat timing checks and its hand-off
views. They are loaded only when ``SRAM_CORNER_FACTORS`` is set. The lane has
no macro, so ``pic_lane_eco`` keeps its constraints. ``pic_top`` and
``pic_top_eco``, kept as history, keep the constraints of release 1.2, so that
their runs reproduce what was released, and so do the layout stages of the
fix, whose database release 1.3 ships unchanged: on that layout the factors
take the worst SRAM setup slack at ss from 0.240 to 0.062 ns (the flow's
extraction) and no path fails (run R19). The integration notes give the
margin of every macro.

Coupling between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing stitches the top's parasitics to one copy of the lane's for each
placement. Each level was extracted on its own, so a capacitance between a
wire of the top and a wire of the lane is in neither file. The top's
extraction sees the lane as a blockage, and the lane's has no layer above
met4. What is missing is the coupling of:

* the top's met5 wires over the lanes, to the lane's met4;
* the top's wires in the gaps and channels, to the lane's wires along its
  edges;
* the lane's port nets, to the top's met5 wires and straps over them.

Until run R08 the lanes also left met4 corridors free for the top's wires,
whose coupling to the lane's met4 and met3 was the largest share.

The flat timing check estimates it twice, by a bound from the extraction
rules and by one extraction of both levels, and holds the second to positive
slack.

The bound uses the rules that the final stage extracts with (the PDK's
OpenRCX rules, max at ss and min at ff). Every such wire is taken as coupled,
along its whole length there, to a wire of the other level that switches the
other way, so the coupling counts twice (a Miller factor of 2). A supply strap
counts once. The wiring comes from both databases by query: a top net
crosses the band when it has pins both north and south of it, and each lane
port net is taken in all four placements. A lane wire under a top wire
counts over the top wire's width plus the reach of the rules' coupling on
either side (3.6 um on met4). The figures per micron are those of an
isolated wire:

======================================  ========  ========
Coupling (fF/um)                        ss (max)  ff (min)
======================================  ========  ========
met4 beside met4, 0.3 um apart          0.109     0.109
met4 beside met4, 3.0 um apart          0.028     0.028
met4 over a met3 layer                  0.083     0.061
met5 over a met4 layer                  0.150     0.101
met4 under a met5 layer                 0.072     0.057
======================================  ========  ========

For example, a met5 wire that runs 1 mm over a lane gets 2 x 0.150 x 1,000 =
300 fF at ss. At run R07 a net that crossed a lane's 231.2 um in a met4
corridor, 0.3 um from its edge, got 2 x (0.109 + 0.083) x 231.2 = 89 fF. The bound is
added to the late parasitics only, so setup sees it on data paths and launch
clocks and hold on capture clocks. The early side keeps the stitched values,
which are those of a neighbour that switches the same way.

The measurement places all four lanes' cells, routing and straps in the top's
layout, joins each lane port net to the top's net on its pin, and extracts
the whole by the same rules. The design is timed on that extraction, with
the coupling grounded as in each level's own timing, and again with
each top net's coupling to the lanes counted twice on the late side. The
extraction lumps small couplings to ground, so the larger of a net's explicit
coupling to the lanes and its whole gain in capacitance is doubled.

On the layouts of run R08, where the odd-line SRAMs are driven from channel
S and no corridors are left, the capacitance that each estimate adds at ss,
and the worst slack, are (run R07, with the corridors, in parentheses):

==========================  ==========  ================  ===============
Nets                        Count       Bound             One extraction
==========================  ==========  ================  ===============
top, crossing the band      48 (293)    0.83 pF (14.1)    0.02 pF (2.8)
lane ports, 4 placements    652 (663)   1.47 pF (3.0)     (in the top's)
top, in or beside the band  827 (803)   3.07 pF (5.8)     0.35 pF (1.2)
==========================  ==========  ================  ===============

=======================================  ==================  ==================
Parasitics                               Setup at ss         Hold at ff
=======================================  ==================  ==================
stitched                                 +0.214 (+0.256) ns  +0.113 (+0.100) ns
bound on crossing and port nets          +0.214 (+0.096) ns  +0.113 (-0.027) ns
bound on every net                       +0.036 (-0.595) ns  +0.113 (-0.027) ns
one extraction                           +0.204 (+0.307) ns  +0.114 (+0.101) ns
one extraction, coupling counted twice   +0.192 (+0.110) ns  +0.110 (+0.094) ns
=======================================  ==================  ==================

The nets that cross the band fell from 293 that take any coupling to 48, and
the coupling that one extraction of both levels finds on them from 2.8 pF to
0.02 pF. The judged case keeps 0.192 ns of setup slack, 0.022 ns less than
the stitched parasitics give, and hold moves by 3 ps. At R07 the bound took a
record-merger path, whose nets ran up to 0.99 mm in and beside the lanes on
met5, to -0.595 ns, where one extraction added a fifth of the bound; the
margin that matters is still setup on long nets over the lanes.

The measured case is an envelope of the extraction's own coupling, with every
lane wire switching against the top's. The lane port nets' share is counted
once there, and the lane's own nets under the top's met5 are timed in the
extraction but their coupling is not counted twice. The check finds the nets
by query, so it ran unchanged on both layouts.

IR drop
~~~~~~~

The limit of 3% a rail is shared: 2% at the top and 1% in the lane, with 8 mW
for each SRAM. The top's grid has met4 vertical and met5 horizontal straps and
a core ring. It joins the SRAMs' met4 rings and the lanes' met4 straps from
met5.

Sizing
~~~~~~

``RULE_CHECKERS`` may lie from 2 to 5. It is set at the first synthesis to
bring the lane nearest 20,000 cells, and the locked limits allow twice each
level's estimate (40,000 cells for the lane, 44,000 for the top).

The cell estimates were high. At ``RULE_CHECKERS`` = 5, the top of its range,
the lane synthesizes to 13,589 cells against about 20,000, and the top to
13,036 against about 22,000. The block thus has 4 x 13,589 + 13,036 = 67,392
cells against about 102,000 (run R07). A rule checker takes about 1,550 cells
rather than 4,000, because its erosion terms map onto compound cells and the
checkers share the window (run R01). The planned size is therefore about
13,600 cells a lane, 13,000 at the top and 67,400 in all, two thirds of the
estimate. No logic was added to reach the estimate and none was left out.

RTL freeze
----------

The RTL is frozen at commit 5e1424a, after the first whole sign-off of the
lane and flat timing across both levels. The outline above was computed at
that point. From then on an RTL change names, in its commit, the report, the
review finding or the failing test that calls for it. Two such changes were
made, both at the top and both from the band crossings that the placed top
showed (design review D7 and D8): the deframer copy and write buffer copy that
drive the odd-line SRAMs from channel S, and the second input register of the
pass-through with a clock gate for each channel.

Isolated-pixel class (ECO)
--------------------------

After the first whole sign-off a defect class was added to the lane as an
ECO: a pixel whose eight neighbours all differ from it. It is reported as
class 10, the spare class code, in the same defect record as the others. The
lane's outline, pins and abstract stay as they were frozen, and both levels
are signed off again to the same limits. The frozen RTL, testbench and
scripts are kept, and the ECO's changes to them are patches that the build
applies to a copy (the interface document gives what is seen at the ports).

Function
~~~~~~~~

The class flags both an isolated 1 among 0s and an isolated 0 among 1s. The
requirement asks only that all eight neighbours differ, which holds for
either value, and both are single-pixel faults of the rasterized data (a
speck and a pinhole). The record does not say which value the pixel had, since every record bit
is taken, but the stripe controller has the bitmap.

A neighbour outside the line or the stripe counts as equal to the pixel, so
a pixel in the first or last column of a line, or in the first or last line
of a stripe, is never flagged. This is the rule checkers' edge rule again:
the pattern is taken to continue beyond the edge, so an edge never causes a
defect. For example, a lone set pixel at x = 0 of line 5 gives no record,
and the same pixel at x = 1 gives one, with bit 1 of beat 0 set.

The class is independent of the rule checkers. It neither masks nor is
masked by them, so a lone set pixel usually gives a width record of the
lowest enabled checker of polarity 0 and an isolated-pixel record for the
same beat. Like every class it is suppressed on lines that are not checked,
and it does not depend on the comparator.

No setting turns the class on or off. The lane's pins cannot change, the
top's parser refuses a checker index of 5 or more, and the payload bits above
26 do not reach the lane, while every bit that does reach it already has a
meaning. So the class is always on, and a stripe controller that does not
want it drops class 10 records.

Implementation
~~~~~~~~~~~~~~

The isolated-pixel checker reads rows 3 to 5 and columns 3 to 12 of the
window stage, which holds every neighbour of the eight centre pixels. It
forms the flags at L2 and holds them for one more stage, so that they meet
the rule checkers' flags at the encoder's mask stage (L4). The encoder had the
spare class's input from the start, tied to 0, with its registers kept, so
the rank, the queue and the record format need no change. The largest beat
still makes at most 8 records, which the 16-entry queue was sized for.

The one change inside the encoder is the order in which the beat's record
count is summed. The spare class's present bit is added first rather than
last, because it comes straight from a register while the rule checkers'
bits arrive late in the mask stage. Synthesis then builds one balanced adder
over all eight bits instead of an incrementer behind the frozen count of
seven. The count's value is the same, and the ranks are still summed in
class order, so a beat's records keep ascending class order (class 10 last).

At synthesis the ECO adds 16 flops and, with them, 94 cells to the lane
(13,589 to 13,683 cells).

Layout ECO
~~~~~~~~~~

The ECO starts from the frozen routed lane. The patched RTL is synthesized as
a whole, and its netlist is compared with the frozen one: registers and ports
are matched by name, and every net by its function, found by simulation and,
for nets of up to 16 inputs, over all input values. Only the cones of the
registers that are new or whose input changed are copied, down to frozen nets
of the same function that lie no deeper. That gives 92 cells, 16 of them the
checker's flops, and rewires the inputs of 13 frozen flops: the spare class's
8 flag flops, its present flag and the 4 bits of the beat's record count. The
record count's adder is copied whole from the new netlist and reads the
frozen present bits, beside the frozen adder that still feeds the ranks.
Everything else keeps its cell and its place. The lane carries no spare
cells: the frozen lane has about 30% of its core free after repair, and
a spare cell serves no function until an ECO uses it. The new cells are
placed in the free space with the frozen cells locked, join the scan chains after their
nearest frozen flops and the clock tree at its nearest leaves, and are
routed incrementally. New flops over 100 um from every leaf driver of their
tree share a leaf buffer of their own, fed from the branch above the leaf,
so that the leaf's slew stays within its limit and their clock arrives with
the others'. The equivalence of the result with the patched RTL is
proved.

The record count ends the mask stage's longest path, and the new cells stand
wherever the crowded encoder had free sites. Repair therefore runs twice:
on global-route parasitics after placement, and again on the slow corner's
extracted wires after detailed routing, since global routes foretold the
count's paths about 0.25 ns short. Both may resize frozen cells on the paths
that still miss, and only those, except the cells on a port's net, which keep
the abstract's pin capacitances.

Changed instances
~~~~~~~~~~~~~~~~~

The ECO must change fewer than 3% of the lane's instances. An instance is
changed when the ECO adds it, removes it, gives it another cell (a resize)
or moves it. The count is the sum of the sign-off command's frozen-check
figures ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved``, taken against the frozen routed lane. It is compared with
the frozen lane's placed cells without fill, decap and tap cells (16,775),
which are the ECO layout's placed cells less those added and plus those
removed. Fill cells are taken out and put back, and are not counted.

Deframer fix (ECO)
------------------

Release 1.1 of the top had two faults in its deframer, both where lines cut
short meet a flush. The window beats of a stripe's first centre line that
started during the flush of the stripe before were dropped with its centre
start, so the lane numbered that stripe's centre lines on from the earlier
stripe and kept the earlier stripe's settings. And the suppression counted
flush lines and the next stripe's lines together, two in a cycle when they
started together, so a flush line could be checked with stale beats in its
window. The testbench runs ``hidden_start`` and ``suppression_end`` show them.
The review of the fix found a third fault, in the tile reader: a burst of
three tile requests after a cut line or a stopped flush left a head without
tile words for the rest of its stripe (design review F1). A fourth, in the
line writer's write buffer, was found later: when a cut line put the next
stripe's writes one column ahead of the flush's reads, every second write of
a whole line was lost (design review F7). All four are fixed as a functional
ECO of the top, on its released database. The lane and its layout are not
touched.

Function
~~~~~~~~

What the fixed deframer does is described above, under Stripes and the flush,
and what is seen at the ports in the interface. Nothing changes at the pins,
in the port budgets or in the lane's ports. Records differ from release 1.1
only after framing errors: a stripe whose first centre line starts inside a
flush is numbered and set up correctly, a flush that such a line stops gives
a stripe-end record with both flags clear, flush lines are suppressed by the
lines of their own stripe, a bad line among a stripe's last lines no
longer suppresses the first centre lines of the next stripe, and a stripe
that starts during a flush with a short line keeps every write of its later
lines.

Implementation
~~~~~~~~~~~~~~

Most of the change is in the deframer. The live suppression count now
counts only live line starts and is cleared at a stripe start. A second
4-bit count serves the flush: it takes over the live count at the end marker
(or at a restart), counts flush line starts, and is set again by any live
line error. A live line with a line index of 4 or more that starts while the
flush runs stops the timer, takes the window beat of its cycle, and sends the
flushed stripe's end pulse in that cycle, marked short. The queue of waiting
short-stripe ends treats that pulse as it treats the flush's own end. Both
deframers of a head change, since the copy in channel S drives the odd-line
SRAM's reads from the same flush state. In each tile reader one term is added
to the late test of the request queue's head, as described under Reference
tile. In each of the eight line writers the held write and the
queued one are compared with the read column apart, and the write port takes
the queued write when only the held one meets the read (Line buffer).

Layout ECO
~~~~~~~~~~

The ECO starts from the routed top as signed off with the isolated-pixel
lane. It follows the lane's ECO: the fixed RTL is synthesized as a whole, the
fan-in cones of the registers that are new or whose input changed are copied
into the database, dead gates are swept, the new cells are placed in free
space beside their logic with every old cell locked, and the changed nets are
routed incrementally, repaired with new or resized cells only, and filled.
SRAMs, lanes, pins, the power grid and the clock trunk do not move.

Changed instances
~~~~~~~~~~~~~~~~~

The count is taken as for the lane: cells added, removed, resized and moved
against the released routed top, over the released top's placed cells
without fill, decap and tap cells (22,250). The bound was first set here at
3%, the bound that the requirements set for the lane's ECO, before the
layout ECO was run, when the fix held the deframer and tile reader changes:
a few dozen gates of control logic in each of the eight deframers and a gate
or two in each of the four tile readers. That layout changed 657 instances
(2.95%, run R16).

The line writer's change came after that run, and it reaches the write ports
of all eight line-buffer SRAMs. Each writer gains a second 9-bit comparator,
and the select of its port multiplexers (address, data, mask and enable) and
the held-write control change, so the fan-in cones of those SRAM pins are
rebuilt in every copy: about 35 cells a copy, near 300 in all. The deframer
part had no such margin left, so the bound for the whole fix is 5%. It was
raised after one trial layout of the whole fix had changed 951 instances
(4.27%, run R17).

Release 2.0
-----------

Release 2.0 lays out both levels again, from synthesis of release 1.3's
shipping RTL (the lane with the isolated-pixel class, the top with the
deframer fix), unchanged. It keeps release 1.3's outlines, pins and pin
order, the top's macro places, channels and supply grid, and every limit
above. What changes is the clock tree, which was the block's largest
insertion delay, and the spare cells, which let the next change of the logic
be made in the metal layers alone. The top's layout stages take the SRAM
corner factors from the floorplan on. The flow runs the release 1.x stage
scripts in ``build/v2`` with ``LAYOUT_RELEASE=2``, and the pins are copied
from release 1.3's layouts at the floorplan.

Insertion delay of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We measured where release 1.3's insertion goes before changing the tree
(``make clock-stages``, run R23). For each sink the delay of every cell on
its way from the clock port, with the wire after it, is added to the cell's
kind. At ss the top's registers see 5.37 ns:

======================================  =====  =========  ==================
Stage, top registers (ss)               Cells  Delay, ns  Cells used
======================================  =====  =========  ==================
clock port to the entry buffer          -      0.05       wire
trunk to the lane nodes                 3.3    1.27       clkbuf_16
delay stages to the latest group        4.0    0.91       clkbuf_4
region root                             2.0    0.65       clkbuf_16
tree builder's tree under the root      6.8    2.21       clkbuf_4 to 16,
                                                          buf_8 to 16
clock gate                              0.7    0.28       sdlclkp_4
======================================  =====  =========  ==================

A lane's pin is reached at 2.80 ns and its registers 2.60 ns later, through
the tree builder's six to seven levels inside the lane. The top's registers
were balanced to those, and the channel S roots, three buffers behind the
channel N roots through the band, set the latest group.

Clock budget
~~~~~~~~~~~~

The budget below is what release 2.0 aims at, at ss, against a mean of at
most 4.0 ns at the top's registers. The clock check's windows stay as they
are (Clock tree, above).

=====================================  ====================  ========
Stage                                  Cells                 Aim, ns
=====================================  ====================  ========
clock port to the entry buffer         wire                  0.05
trunk: channel N, and channel S by a   clkbuf_16, at most    1.65
trunk of its own through the middle    600 um apart
gap
region root, four along each lane's    clkbuf_16             0.25
width in each channel
delay stages                           clkbuf_4              0.30
tree under the root                    tree builder's        1.45
clock gate, copied into each region    sdlclkp_4             0.30
that its registers reach
**top registers and SRAM clock pins**                        **4.00**
lane tap and pin, from the channel N   clkbuf_16             0.40
node
lane's own tree                        tree builder's,       2.00
                                       sdlclkp_4
**lane registers**                                           **4.10**
=====================================  ====================  ========

Each SRAM's read clock stays within 0.20 ns of its own capture flops, and the
lanes' registers within 0.50 ns of the top's mean. The top's roots are
therefore brought to 0.15 ns ahead of the lanes rather than to the lanes
themselves. At 0.30 ns ahead, with groups within 0.20 ns, roots that launch
into lane 0 came 0.5 ns ahead of it, and three of its inputs missed their
early budget of 0.0 ns by up to 0.043 ns at ff in flat timing.

Clock tree of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk of channel N is release 1.3's. Channel S gets a trunk of its own,
down through the lane gap below the clock pin and along the channel to a
node under each lane, so its roots no longer wait for three buffers through
the band. Each lane's width is cut into four regions in each channel, each
with a root, and every clock gate whose registers reach into further regions
is copied into them, fed from the same clock, enable and test enable. The
pass-through's gate, which clocks registers at the north and at the south
pins, had the deepest tree in release 1.3 for this reason. The tree builder
then makes the tree behind each gate and under each root, for a register
slew of 0.22 ns at ss, which stays about 10% under sign-off's 150 ps at tt.
The roots are balanced in steps of one clkbuf_4 to within 0.15 ns of an aim
0.15 ns ahead of the lanes. The top's clock nets stay on met3 and met4, and
the SRAM clock nets take the default rule, because one via4 down to an SRAM
clock pin already holds ten times the pin's gate area against the rule's 6.

The lane keeps the tree builder's tree over the whole lane. We tried cutting
the lane into two, four and eight regions with their own roots and gate
copies, and a leaf level built without the tree builder at both levels (run
R24). Neither came out shallower than the tree builder's own tree.

Measured at ss on the layouts of run R25 (``make v2-clock-stages``, which
takes each sink's arrival midway between early and late), against the
budget. The sign-off command's mean is 4.63 ns (run R27).

=====================================  ============  ============  ========
Stage                                  Release 1.3   Release 2.0   Aim
=====================================  ============  ============  ========
trunk                                  1.27          1.67          1.65
delay stages                           0.91          0.76          0.30
region root                            0.65          0.24          0.25
tree under the root                    2.21          1.70          1.45
clock gate                             0.28          0.27          0.30
**top registers (mean)**               **5.37**      **4.69**      **4.00**
lane pin                               2.80          2.33          2.10
lane's own tree                        2.60          2.54          2.00
=====================================  ============  ============  ========

The mean misses the aim by 0.6 to 0.7 ns. The lane's own tree and the trunk
to the lane pins set the lanes at 4.87 ns, and the top's registers must stay
within 0.50 ns of them and launch into the lanes no earlier than their
budgets allow, so the lanes bound the top's mean from below. The tree under
each root is deeper than its aim because the tree builder balances every
gate's tree against the root's, and the gated registers of a region lie far
apart along the channel. Trunk runs of up to 1,200 um, which would save a
stage, left the trunk's nets at 0.40 ns of slew against 0.30 ns.

Power
~~~~~

Sign-off takes power on its workload at tt. The top's clock network in
release 1.3 draws 22.1 mW, of which 11.6 mW is the tree cells' own (internal)
power and 10.6 mW the switching of the clock nets and the pins on them. The
aim for release 2.0 was 16 mW at the top, no more than release 1.3's 5.41 mW
in the lane, and less than release 1.3's 319.2 mW in all.

Release 2.0's lane draws 5.33 mW in its clock network and its top 25.4 mW,
15% more than release 1.3's (run R27). What the shorter tree adds is the
copied clock gates (241 against 147) with the wire ahead of them, which is
always clocked, 0.8 mW more in trunk cells for channel S, and 0.5 mW more in
delay stages; the leaf level draws less. None of the trees that we tried,
the tree builder's with other cluster sizes, slew aims and buffer lists, or
our own leaf level, came out more than about 5% below release 1.3's, because
the capacitance of 5,800 clock pins and of the leaf wiring along two channels
of 4.4 mm, and the drive it needs for 150 ps at tt, set most of it (run R24).
The block draws 319.1 mW in all against release 1.3's 319.2 mW, the spare
cells included, and the figures by level are in the integration notes
(Release 2.0, Power).

Spare cells
~~~~~~~~~~~

The production respin carries spare cells at both levels, so that a later
change of the logic can be made in the metal layers alone. They stand in
groups, each group a fixed mix of gates, two scan flops and a tie cell, and
every register of the level lies within 150 um of a group's centre. We measure
that as the Manhattan distance from the register's centre to the mean of the
group's cell centres, because a metal-only change is routed in x and y.

Mix
^^^

We took the mix from the two changes that this block has already needed: the
isolated-pixel class in the lane (92 cells in its functional patch) and the
deframer fix at the top (778 cells). The table counts the cells that each
patch added, by function. Neither patch resized a cell. A group holds 28
cells.

.. list-table::
   :header-rows: 1
   :widths: 18 40 12 12 14

   * - Function
     - Cells in a group
     - Area (um2)
     - Lane ECO
     - Deframer fix
   * - inverters, buffers
     - 3 inv_2, 2 buf_2
     - 21.3
     - 1
     - 120
   * - NAND, NOR, AND, OR
     - 3 nand2_1, 3 nor2_1, and2_1, nand3_1, nand4_1, nor4_1
     - 46.3
     - 59
     - 254
   * - AOI, OAI
     - 2 a21oi_1, 2 o21ai_1, a22oi_1, o22ai_1
     - 33.8
     - 12
     - 233
   * - XOR, XNOR
     - xor2_1, 2 xnor2_1
     - 26.3
     - 0
     - 130
   * - MUX
     - none
     - 0.0
     - 0
     - 0
   * - adders
     - fa_1
     - 20.0
     - 4
     - 11
   * - flops
     - 2 sdfxtp_1
     - 52.6
     - 16
     - 16
   * - ties
     - conb_1, the group's own tie
     - 3.8
     - 0
     - 14
   * - total
     - 28
     - 203.9
     - 92
     - 778

The lane's change is the kind that spares are for: a few tens of cells in one
part of the partition, mostly two- and four-input NAND and NOR gates, some AOI
gates, a small adder and 16 flops. Its 20 four-input gates are why each group
keeps a nand4_1 and a nor4_1 beside the two-input gates. One group covers 20
of its 92 cells (22%), four groups cover 65 (71%), and eight cover all of it.
The flops decide that count, at two a group, because every register of the
design is a scan flop of 26.3 um2 and we did not want them to take more than a
quarter of a group's area. The lane's patch cells were placed over about 560 x
120 um, which a few groups of the lane's 18 reach.

The deframer fix adds many XOR and XNOR gates, OAI gates and inverters,
which is why a group holds three XOR-type gates, six AOI and OAI gates and
five inverters and buffers. One group covers 28 of its
778 cells (3.6%). A change of that size is beyond any spare budget in one
neighbourhood. The 62 groups of the top together hold enough cells of every
kind, but they are spread over 4.4 mm, so such a change needs new base layers.

Neither change used a multiplexer, so the groups hold none. A multiplexer is
made from an a22oi_1 or an o22ai_1 and an inverter when one is needed. The
constants that the deframer fix needed come from the group's tie cell, whose
HI output is free and whose LO net is already routed through the group.

The layout rounds of both changes added far more buffers than their patches
did (142 inverters and buffers in the lane, 153 at the top, for hold and for
drive) and resized 7 and 15 cells to x2 or x4 drive. A metal-only change can
do neither on that scale. The buf_2 and inv_2 of each group cover drive and a
few hold fixes near the change, and a change that needs more takes them from
the neighbouring groups.

Inputs, outputs and clock
^^^^^^^^^^^^^^^^^^^^^^^^^

Every input of a spare is tied from its own group's conb_1. Low is a legal
value for every data input, so all of them, the flops' D, SCD and SCE
included, hang on the tie's LO output (the net ``spare_G_low`` of group G).
HI stays open for the change that uses a gate and needs a high input. Outputs
are left open, so a spare drives no load and adds no timing path.

The spare flops' CLK is on the level's clock (port ``clk``) before the clock
tree is built, so the tree builder takes each of them as a sink and the flop
arrives at the change already clocked. A metal-only change cannot add a clock
buffer, and a register without a clock would be an unconstrained endpoint. The
scan enable stays low, so a spare flop is in no chain and is never shifted.

Every spare except the flops is set dont_touch as it is made, so that repair
neither resizes nor removes it. The flops stay free until the tree is built,
because the tree builder stops on a dont_touch sink, and are then set
dont_touch too.

Placement
^^^^^^^^^

The groups are placed at global placement, once the top's cells are each on
their side of the lane band, then legalized and locked. We cover the
registers by a greedy choice over candidate centres on a grid of an eighth of
the reach, on the standard-cell rows and clear of the SRAMs, the lanes and the
placement blockages. Registers that fewest candidates reach are taken first,
and a group whose registers all lie within reach of other groups is dropped at
the end. The cover aims at 80% of the reach, because detailed placement and
timing repair still move the registers. Global placement leaves some
registers of the top over an SRAM or a lane, and we count them at the nearest
row outside it, where the detailed placer puts them. A group is locked once
legalized, because timing repair after the clock tree moves unlocked cells
that it may not otherwise touch and took unlocked groups apart across the
lane. Placed only at detailed placement, the groups pushed cells at the edges
of the lane band across it and doubled the nets that cross the band (run
R25).

The final layouts of run R25 hold the groups below (``make v2-spares``, whose
tables the integration notes give group by group). Shares are of each level's
standard-cell area with fill, tap and decap cells left out.

=====  ======  =====  ==========  =====  =================
Level  Groups  Cells  Area (um2)  Share  Farthest register
=====  ======  =====  ==========  =====  =================
lane       18    504       3,671   2.3%           135 um
top        62  1,736      12,645   4.4%           126 um
=====  ======  =====  ==========  =====  =================

The top needs more than three times as many groups for about twice as many
registers, because its registers lie along two channels 4.4 mm long and in
the gaps of SRAM row S, where one group reaches few of them.

Base layers
~~~~~~~~~~~

The production respin carries spare cells, so that a later logic change can be
made in metal alone and the base masks can be reused. The base layers are
those that such a change must leave alone. In sky130hd they are every layer up
to li1: the wells, diffusion, implants, poly, licon1 and li1, with the mask
adjustments and area markers drawn on them. mcon, met1 to met5 and the vias
between them, with their pin and label datatypes, belong to the metal change.
Names and numbers are those of the kit's KLayout layer properties (SkyWater
130nm technology).

.. list-table::
   :header-rows: 1
   :widths: 16 20 30 34

   * - Mask
     - Drawing
     - Pin and marker
     - Mask adjustment (add, drop)
   * - dnwell
     - 64/18
     -
     - cdnm 110/21, 110/22
   * - nwell
     - 64/20
     - nwell.pin 64/16
     - cnwm 109/43, 109/42
   * - pwell
     - 64/44
     - pwell.pin 122/16, pwelliso.pin 44/16
     -
   * - diff, tap
     - 65/20, 65/44
     - diff.pin 65/16, tap.pin 65/48
     - cfom 22/21, 22/22
   * - nsdm
     - 93/44
     -
     - cnsdm 29/21, 29/22
   * - psdm
     - 94/20
     -
     - cpsdm 31/21, 31/22
   * - lvtn
     - 125/44
     -
     - clvtnm 25/43, 25/42
   * - hvtp
     - 78/44
     -
     - chvtpm 97/43, 97/42
   * - hvtr
     - 18/20
     -
     - chvtrm 98/43, 98/42
   * - hvntm
     - 125/20
     -
     - chvntm 38/21, 38/22
   * - ldntm, hvi, vhvi
     - 11/44, 75/20, 74/21
     -
     -
   * - tunm
     - 80/20
     -
     - ctunm 96/21, 96/22
   * - poly
     - 66/20
     - poly.pin 66/16, poly.short 66/15, poly.model 66/83
     - cp1m 33/43, 33/42
   * - npc
     - 95/20
     -
     - cnpc 44/43, 44/42
   * - rpm, urpm
     - 86/20, 79/20
     -
     - crpm 53/43, 53/42
   * - licon1
     - 66/44
     - licon1.pin 66/58
     - clicm1 106/43, 106/42
   * - li1
     - 67/20
     - li1.pin 67/16
     - cli1m 115/43, 115/42
   * - area markers
     -
     - areaid.core 81/2, areaid.standardc 81/4, areaid.diode 81/23
     -

The area markers are on no mask, but they select the rules and the mask
preparation for what lies under them (the SRAM core, the standard cells,
diodes), so they are held with the base.

li1 is base and mcon is not, because of how the cells' pins are reached. In
sky130_fd_sc_hd a signal pin is an li1.pin shape (67/16) over li1 (67/20),
with its name as a text on li1.label (67/5). The router uses met1 to met5 and
reaches a pin with an L1M1_PR via, whose li1 square is the 0.17 um square of
its mcon cut. In the release 1.1 top every one of the 356,080 li1 squares of
these vias lies inside the cells' own li1, so routing adds nothing to the li1
mask, while every connection to a pin is a new mcon. A metal-only change
therefore needs mcon but never li1. Six cells of the kit have a signal pin on
met1 (mux2_8, fah_1, fahcin_1, fahcon_1, a211oi_4 and macro_sparecell), and
none of them is placed in this design.

Note that the cells draw met1 too. Every cell has its VPWR and VGND rails on
met1, and 131 of the kit's 446 cells draw met1 inside as well. In the release
1.2 top that is 16,099 of the 278,164 cell instances, nearly all of them the
scan flops (``sky130_fd_sc_hd__sdfxtp_1``, 15,286) and the clock gates. This
met1 and the cells' own mcon stay as drawn as long as the cells stay, and the
router treats them as obstructions, so they do not make met1 or mcon a base
layer.

Text labels are not compared, because they are on no mask. Neither are the
place-and-route boundary (235/4, 235/0), the cells' boundary (236/0) and the
placement blockages of the DEF, which the GDS merge writes on 14/0.

The check
^^^^^^^^^

``scripts/gds_base_layers.py A.gds B.gds [--top NAME]`` flattens both top
cells in tiles, takes A not B and B not A on every base layer, and reports the
area and number of the differences per layer. It exits 0 when every base layer
is identical, 1 on any difference, and 2 when it cannot run (an unreadable
file, a missing top cell, or no base layer in either file).

Release 2.1
-----------

Release 2.1 changes what the counters do with a counter dump that arrives
while the head's copy of the dump before is still being sent. Up to release
2.0 such a dump was not taken, so the stripe controller could not tell a lost
dump from a late one. Now it is held, one a head, and sent as soon as the
copy before it has passed into the record merger. The rule, edge by edge, is
in the interface (Counter dump). The lane is not touched: release 2.1 ships
release 2.0's lane and a changed top, made as a metal-only change of release
2.0's routed top on its spare cells.

Function
~~~~~~~~

Each head gains one flag, *held*. A dump request that finds the head's copy
in flight (``pending``) sets it, and the copy is taken in the first cycle in
which ``pending`` is clear, which is the cycle after the fifth record passes.
A request that finds the flag set is answered by the same copy. In the
counters, with ``dump_relay`` the registered request:

* ``wanted = dump_relay | held``
* ``copy_load = wanted & ~pending`` (it was ``dump_relay & ~pending``)
* ``held`` takes ``wanted & pending`` at every edge.

``held`` has no reset of its own. ``pending`` is cleared at the first reset
edge, so ``held`` is clear from the second, well inside the minimum reset
length of 8 cycles, and a reset drops a held dump as the interface says.
Leaving the reset out spares the change a connection to the reset net, whose
wiring reaches met4 (Layout ECO, below).

Nothing else changes: the record format, the order rules against the lanes'
records, the other heads and the packet errors. Each counter goes on
counting, so the differences between successive copies of a head still give
the counts between them.

Implementation
~~~~~~~~~~~~~~

The change is an RTL patch of the counters, applied after the deframer fix's
patches to a copy of the sources of their own (``make dump-src``), with the
model's and the testbench's patches beside it. The review of the change is in
the design review (Review of the held counter dumps).

In release 2.0's netlist each head's ``copy_load`` comes from one gate and an
inverter, and drives both copies of the copy clock gate, while the gate's
output (``~copy_load``) drives the next state of ``pending``. The change
leaves those two cells in place, the inverter with nothing left to drive,
and builds the new ``copy_load`` and its complement from spare cells. For each head it
takes one flop and six gates:

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Spare cell
     - Function
     - Inputs
   * - sdfxtp_1
     - ``held``
     - ``held_next``
   * - nor2_1
     - ``~(pending | wanted_n)``
     - ``pending``, ``wanted_n``
   * - buf_2
     - ``copy_load``, to both copy gates
     - the nor2_1 above
   * - inv_2
     - ``copy_load_n``, to the next state of ``pending``
     - the nor2_1 above
   * - nor2_1 or nor4_1
     - ``wanted_n = ~(dump_relay | held)``
     - request, ``held``
   * - o21ai_1
     - ``held_n = ~((dump_relay | held) & pending)``
     - request, ``held``, ``pending``
   * - nand2_1
     - ``held_next = ~held_n``, both inputs on ``held_n``
     - ``held_n``

A group holds three nor2_1, so the second head in a group takes its nor4_1
for ``wanted_n``, whose two other inputs stay on the tie net, and one group
serves two heads. ``copy_load`` leaves through the buf_2 because the copy
gates lie up to 130 um from the group, and a nor2_1 is held to 50 fF of load.

Layout ECO
~~~~~~~~~~

The ECO starts from release 2.0's final top (``make dump-top``). No cell is
added, removed, moved or resized, and fill and tap cells stay as they are.
Spare cells leave their group's tie net for the patch's nets, the copy gates
and the next state of ``pending`` move to the new nets, and each ``held``
flop joins the scan chain of the nearest chain flop, between it and the flop
that followed it, with that flop's scan enable.

The change is held to met1, met2 and met3, with their vias, so that via3,
met4, via4 and met5 keep their masks. It touches no net whose wiring reaches
above met3: the reset net reaches met4, which is why ``held`` has no reset
of its own. The request is tapped on its buffer chain at the last net that
stays on those layers: the relay flop's own net for heads 0 and 3, the net
after the relay's buffer for head 2, and for head 1 the net between its
inverter pair, which takes one more spare inverter. Scan links are chosen in
the same way. The changed nets are routed in a session of their own, in which
every other net is held as special wiring that the router neither moves nor
rips up (``flow/eco_route.tcl``). Nets on met1 to met3 that run within 5 um
of a changed net's cells stay free to move, since in the spare groups the
cells abut and their pins lie close: with every neighbour held, 12
violations were left there. The wiring of the changed and moved nets is then
put into the patched DEF. An antenna is cured by a bridge to another layer,
never by a diode, since a metal-only change can add no cell (the router's own
repair put two diodes into a first layout, routed without holding).

Each head takes the spare group nearest its ``pending`` flop within 150 um:
group 30 serves heads 0 and 1, and group 32 heads 2 and 3. That leaves the
farthest register 306 um from a whole group, against 126 um before. We tried
group 35 for heads 2 and 3, which keeps every register within 203 um, but it
lies 350 um from the counters. Its long wires loaded ``pending``, which also
drives the merger's valid, and the request flop of head 3 beyond their
limits, and the buffers that they needed beside the counters are more than
the groups there hold (run R29).

Changed instances and masks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/changed_instances.py`` compares release 2.0's final DEF with release
2.1's: no cell is added, removed, resized or moved, and 45 cells have a pin on
another net, 29 spares and 16 cells of release 2.0 (the eight copy clock
gates, the four next-state gates of ``pending``, and four flops whose scan
input now comes from a ``held`` flop). That is 0.18% of the top's 24,802
placed cells (run R29).

A metal-only change costs the masks that it touches. ``scripts/gds_base_layers.py
--metal`` compares release 2.0's GDS with release 2.1's on every base layer and
on each metal and cut mask:

=========================================  ===============================
Masks                                      Release 2.1 against 2.0 (R29)
=========================================  ===============================
base layers, up to li1 (22 present)        identical
mcon, met1, via, met2, via2, met3          changed
via3, met4, via4, met5                     unchanged
=========================================  ===============================

So release 2.1 needs six new masks. Without the held routing session the
router moved neighbouring wires on every layer, and all ten metal and cut
masks changed (run R29).

Release 2.2
-----------

Release 2.2 changes when a lane makes its line marks, and holds the SRAMs'
address and mask pins to a slew bound that sign-off reads. Up to release 2.1
a lane made a mark only with centre beat 0 of centre line 512, 1,024 and so
on, and only where bits 15:9 of its 16-bit count of centre lines were not 0.
So a block of 512 centre lines whose first line gave no centre beat 0 had no
mark (a line cut after one beat gives no centre beat), and neither had centre
line 65,536 or any multiple of it. A stripe controller then placed every
kept record of that block 512 lines early. For example, a stripe of 66,136
two-beat lines gave marks 1 to 127 for centre lines 512 to 65,024 and none for
65,536, and a record of centre line 65,539 that followed the mark of value
127 was placed at centre line 65,027. The rule is now the interface's (Order
and loss of a head's records). The top's layout is release 2.1's, and the
lane's change is an ECO on release 2.0's routed lane.

Function
~~~~~~~~

Release 2.2's lane makes a mark with the stripe's first centre beat of each
new block, from a compare of the block with that of the centre beat before
(``previous_block`` in the encoder's mask stage). Release 2.3 replaces this
rule (Release 2.3). The change is an RTL patch of the encoder, applied after
release 2.1's patches to a copy of the sources of their own (``make
mark-src``), with the model's and the testbench's patches beside it. Its runs
``mark_wrap`` (stripes longer than 65,536 lines on every head), ``mark_cut``
(blocks whose first line is cut after one or two beats, and a block hidden by
one-beat lines) and ``mark_stop`` (flushes stopped at a block boundary) serve
release 2.3 too. The review of the change is in the design review (Review of
the line marks).

Layout ECO
~~~~~~~~~~

The lane's change is an ECO on release 2.0's routed lane by release 1.1's ECO
stage (``flow/eco_lane.tcl``, ``make mark-lane``). The patch brings 24 cells
(the seven ``previous_block`` flops and the compare) and sweeps the 9 cells
of the old term. Each new flop joins the scan chain after the nearest chain
flop, passing over the spare flops, which drive nothing, and takes the
nearest leaf of its gated clock. Repair then adds 3 buffers and 27 hold
buffers and resizes 14 cells of release 2.0 on paths that missed the margin,
and the touched nets are routed again. No cell of release 2.0 moves.

We tried a new layout of the lane from synthesis first, with release 2.0's
settings and pins. It missed setup by 0.10 ns inside the lane and by 0.20 ns
at the top, where a lane's scan output now came 5.1 ns after the clock (run
R32). The ECO keeps release 2.0's placement and its timing.

``scripts/changed_instances.py`` compares release 2.0's lane with release
2.2's: 55 cells added, 9 removed, 14 resized and none moved, with 31 cells of
release 2.0 on another net, so 109 of the lane's 17,233 placed cells (0.63%)
change (run R32). The abstract keeps its outline, pins and obstructions, and
only the antenna figures of ``win_end`` differ. Every Liberty arc is kept,
and the largest change of an arc is 0.29 ns, at ``win_south[18]`` at ss
(``make mark-abstract``).

The top keeps release 2.1's layout as it is: its database, DEF, netlist and
parasitics are release 2.1's files, which ``build/mark/pic_top`` links, and
its GDS is release 2.1's DEF merged with the new lane. The sign-off command's
frozen check cannot show this, since it refuses a start that equals the
final layout.

SRAM address and mask pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's Liberty limits the address and mask pins (``addr0``, ``addr1``,
``wmask0``) to a 0.04 ns slew, which no sky130hd driver meets at ss, so each
pin has an inv_8 placed beside it. Up to release 2.1 sign-off listed these
pins as macro pins held to the SDC's limit, which is the design's 1.5 ns:
the SDC that the timer reads sets a slew limit on clocks, ports and the
design, but not on pins or instances. Release 2.2's run-time Liberty gives
these pins 0.35 ns in place of 0.04 ns (``make mark-top``), and the sign-off
command reads that copy, so its electrical check holds them to 0.35 ns in
both modes at every corner. The pins reach 0.200 ns at ss at worst by the
flow's extraction and 0.219 ns by the sign-off command's (run R32). The
macro's tables end at an input slew of 0.04 ns, so the SRAM timing figures
at these pins rest on extrapolation, and they remain estimates.

Release 2.3
-----------

Release 2.3 makes a lane's line marks follow its count of centre lines rather
than its centre beats, and makes a stripe name its block again after any
stripe end. Both rules are the interface's (Order and loss of a head's
records). The top's layout is release 2.1's, and the lane's change is an ECO
on release 2.2's routed lane.

Function
~~~~~~~~

The window former counts a centre line at every window beat 0 from the
stripe's line 4 on, whether or not the line then gives a centre beat. At the
edge where a beat 0 starts the count (the stripe's centre start) or takes it
into a new block of 512 lines, the former sends a block token, with a flag
for the centre start. The token travels beside the centre beats through the
erosion and flag stages, like the drop and end tokens, and reaches the
encoder in the slot of that edge. That slot may still hold centre beat 511
of the line before, so the token's mark is made after the slot's records: it
sets ``mark_waiting`` and ``mark_block`` in the record stage, and leaves
before the records of the next slot, which holds the new line's centre beat
0. The encoder counts blocks from the tokens in ``stripe_block``, which the
centre start clears, and the step from 127 to 0 at centre line 65,536 gives a
mark of value 0.

A stripe controller goes back to block 0 at every stripe end, also at the
end of a short stripe that the deframer releases after the next stripe's
line 4 has stopped the flush (at most about 2,048 such ends wait, and they
leave one a cycle). The encoder therefore keeps two flags: ``block_entered``, set by a
token after the centre start, and ``block_named``, set when a mark of the
stripe's current block is made and cleared by every stripe end. A centre beat
of a stripe that has entered a block after the first, while its block is not
named, brings the mark of its own block before its records, as release 2.2's
marks did; a flush beat counts as a centre beat here. Every earlier stripe's
end still comes before the next stripe's first defect record: a record needs
a checked line, and the 8 suppressed lines after a cut outlast the release of
the ends, while after a flush that ends by itself the last end comes at the
latest with the first centre line's beat 0, ahead of that beat's records (the
testbench's ``mark_order`` meets this at its limit, with the last end and
the first record in one slot). A released end that meets a checked beat of
a stripe whose block is named would cost that beat's records, since the end
and the mark made again take the record stage's cycle, but the top never
sends one (interface, Lane partition ports).

The record stage's next state of a waiting mark without the token is kept as
a net of its own (``mark_kept``), since it lies on the queue's late take
logic and the ECO joins the token's term to it at one gate. The change is an
RTL patch of the window former, the lane and the encoder (``eco/blocks``),
applied after release 2.2's patches to a copy of the sources of their own
(``make blocks-src``), with the model's and the testbench's patches beside
it. The testbench places every kept defect record by stripe and by line as a
stripe controller does. Its runs ``mark_gap`` (65,535 one-beat lines between
whole lines, and a stripe whose first centre beat lies in block 128),
``mark_release`` (hundreds of short stripes queued behind a flush that the
next stripe's line 4 stops), ``mark_order`` (released ends against the next
stripe's first records), ``mark_flush`` (the next stripe's own flush during
the release), ``mark_held`` (the release with the link held) and
``mark_close`` (the last released end in the cycle of a closing centre beat)
each fail on release 2.2's lane (run R35). The fault ``mark_end_kept``, a
block that stays named across every end, fails ``mark_release``. The review
of the change is in the design review (Review of release 2.3's line marks).

Layout ECO
~~~~~~~~~~

The lane's change is an ECO on release 2.2's routed lane by the same ECO
stage (``make blocks-lane``). The patch brings 86 cells, among them 16 flops
(the six token flops, ``stripe_block``, the two flags and the token's mark
register), and removes release 2.2's seven ``previous_block`` flops, which
the new rule does not need: each leaves its scan chain, whose next flop then
takes its scan input, and the 29 cells that served only those flops are
swept. Registers are matched by name, also where synthesis appended another
kind of flop to the name. New flops take the nearest leaf of their clock's
tree among the leaves at the depth that clocks most of the lane's flops, so
that they get the arrival of their neighbours rather than that of the clock
gates' early leaves. The west half of the lane, where the encoder lies, is
placed to 80 to 99%, so most new cells find room only 250 to 370 um east of
it, and repair then adds buffers and resizes cells of release 2.2 on the
paths that missed the margin.

``scripts/changed_instances.py`` compares release 2.2's lane with release
2.3's: 141 cells added, 36 removed, 47 resized and 7 moved, with 70 cells of
release 2.2 on another net, so 295 of the lane's 17,279 placed cells (1.71%)
change (run R35). The abstract keeps its outline, pins and obstructions, and
only the antenna figures of ``rec_data[20]`` and ``win_end`` differ from
release 2.0's, whose views the top was laid out with. Every Liberty arc is
kept, and the largest change of an arc is 0.29 ns, at ``win_south[18]`` at
ss, as in release 2.2 (``make blocks-abstract``). The top keeps release
2.1's layout as release 2.2 did: ``build/blocks/pic_top`` links its files,
and its GDS is release 2.1's DEF merged with the new lane.

Release 2.4
-----------

Release 2.4 keeps every kept defect record placeable after a hold of the east
link of any length. A stripe controller reads a line mark as a step of 0 to
127 blocks from its current block. Up to release 2.3 a waiting mark was
replaced by the mark of every block that the stripe entered, so after a hold
over 128 blocks the mark that left read as no step, and the records after it
were placed 65,536 lines early. The rule is now the interface's (Order and
loss of a head's records). The lane is laid out again from synthesis in
release 2.0's floorplan, and the top keeps release 2.1's layout.

Function
~~~~~~~~

The encoder counts in ``mark_lead`` (8 bits) how far the stripe's block count
lies past the block where the controller will stand once the status records
already queued have left. The lead is 0 at the centre start and grows by one
with each block token. A mark taken into the queue brings it back to 0, and
any stripe end loads it with the stripe's 7-bit block count, since the
controller returns to block 0 and a released end comes within a few blocks
of the centre start. While the lead is 128 or more, ``mark_block`` holds the
block 127 past the controller's, a mark that is taken leaves
``mark_waiting`` set, and the lead falls by 127. When the lead first reaches
128 the waiting mark already names that block modulo 128, and each such mark
taken lowers it by one. Once the lead falls below 128, ``mark_block`` takes
the stripe's block again.

A beat whose records would meet the record stage with the lead at 128 or more
drops them at the mask stage: ``record_present`` and ``record_total`` are
cleared, and ``record_dropped`` carries their number into the lost count.
The record stage's take and write logic is release 2.3's. In the other
cycles of such a hold the waiting mark blocks the records anyway, so the drop
matters only in a cycle in which a step mark leaves, and there the queue has
been full since the hold, so that the records find no room either (design
review, S4). If the lead would reach 256, ``stripe_lost`` is set up to the
next centre start:
``mark_waiting`` and ``record_mark`` are held clear, so the stripe makes no
further mark, and every beat drops its records. The take of a mark is late
in the cycle, so every next state is prepared from registers and the take
only selects among them. An earlier form with an adder after the take was
0.92 ns short of the clock at synthesis.

The testbench's checker now holds every line mark to the block that it was
made for, as well as every defect record to its line. Run ``mark_hold`` is
a hold of the link from line 30 of a stripe to 50 cycles after its line
65,804, over one-beat lines. Release 2.3's lane fails it 13 times: the mark of
value 0 moves a controller to block 0, and the 12 records of block 128 are
placed at lines 274 to 296. Run ``mark_lapse`` holds the link while one head's
stripe enters block 255, whose marks then take a controller to blocks 127,
254 and 255, and another's enters block 256, after which that stripe keeps no
record and makes no mark while its next stripe is placed as usual. Release
2.3's lane fails it 60 times. Run ``mark_drain`` releases the link while the
stripes still enter blocks, with a block token in the cycle in which a step
mark leaves and records in that mark's slot (4,524 failures on release 2.3),
and run ``mark_classes`` drops a beat of all eight classes behind a waiting
mark, whose records must all be counted (run R38). The review of the change
is in the design review (Review of release 2.4's line marks). The fault
``mark_lead_dropped``, a waiting mark that names the stripe's block however
far it lies, fails ``mark_hold``. The model needed no change. It already
lists the mark of every block, with its whole block number, and the marks
that leave after a hold are a subset of those. Which marks wait and which records are lost depends on the
queue and the link, which the checker judges on the link itself.

Layout
~~~~~~

The change was first taken as an ECO on release 2.3's routed lane (run R38).
Its patch brought 205 cells, and the west half of the lane, where the encoder
lies, is placed to 80 to 99%, so the new cells found room only up to 300 um
away. The mask stage's record count then missed the clock by 3.1 ns after
the first repair and by 1.6 ns after the last, and an earlier patch left the
router 3,361 violations. The lane is therefore laid
out again from synthesis by the stage rules that made release 2.0's
(``make step-lane``), with release 1.3's pins and release 2.0's floorplan.
The floorplan check finds the same outline, pins and supply grid as release
2.0's (``make step-frozen``). The layout holds 17,612 placed cells against
release 2.0's 17,233, and 68.3% of its core after placement against 67.6%
(an open item).

The tree builder's tree reached the lane's registers 0.25 ns earlier at ss and
0.09 ns earlier at ff than release 2.0's, to which the top's tree is
balanced. Flat timing then saw ``rec_data`` change up to 0.041 ns early at
ff and ``scan_out[3]`` 0.034 ns early at ss against their budgets, because
the top's relay registers are clocked later against the faster lane. A
buffer at the lane's clock pin, inserted after the tree from release 2.4 on,
brings the lanes' mean arrival in the top back to between 4.72 and 4.83 ns
at ss and between 1.73 and 1.76 ns at ff, as release 2.3's, and every budget
holds again (run R38).

The abstract keeps release 2.0's outline, pins and obstructions, and every
Liberty arc. The antenna figures of most pins differ, since the wires are new.
The lane draws 27.49 mW on the sign-off workload at tt, 0.50 mW less than
release 2.3's ECO lane, so the block's 317.71 mW is under release 2.0's aim
of 319.2 mW again (run R39).
