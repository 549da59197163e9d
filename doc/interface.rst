Bowenite-PIC interface
======================

This document gives everything that can be seen at the ports of ``pic_top``
and of the lane partition ``pic_lane``: the beat protocol, the packets, the
records, the counters, the reset and the order of requests that meet on one
resource. A testbench can be written from it alone. The design behind it is
described in the specification.

All ports are synchronous to the rising edge of ``clk``. A signal is
*sampled* at an edge, and a *cycle* is the period that ends with that edge.
Bit 0 is the least significant bit of every bus.

Top ports
---------

Head ``h`` runs from 0 to 3.

======================  ====  =====  ===============================================
Port                    Dir   Width  Meaning
======================  ====  =====  ===============================================
``clk``                 in    1      clock, 110 MHz in function, 25 MHz in scan shift
``rst_n``               in    1      synchronous reset, active low
``rast{h}_pixels``      in    8      8 pixels of a line, or one byte of a packet
``rast{h}_valid``       in    1      the beat carries pixels or a packet byte
``rast{h}_line``        in    1      first beat of a line
``rast{h}_stripe``      in    1      stripe marker (see below)
``rast{h}_packet``      in    1      the beat is a packet byte
``fmt{h}_pixels``       out   8      copy of ``rast{h}_pixels``
``fmt{h}_valid``        out   1      copy of ``rast{h}_valid``
``fmt{h}_line``         out   1      copy of ``rast{h}_line``
``fmt{h}_stripe``       out   1      copy of ``rast{h}_stripe``
``fmt{h}_packet``       out   1      copy of ``rast{h}_packet``
``defect_data``         out   32     defect or status record
``defect_valid``        out   1      ``defect_data`` holds a record
``defect_ready``        in    1      the stripe controller takes the record
``scan_en``             in    1      scan shift enable, 0 in function mode
``scan_in``             in    24     scan chain inputs
``scan_out``            out   24     scan chain outputs
======================  ====  =====  ===============================================

The rasterizer has no backpressure. Every input beat is taken when it is
sampled with ``valid`` high. ``line``, ``stripe`` and ``packet`` are read only
when ``valid`` is high.

Scan chains 0 to 15 run through the lanes (chain ``4h+i`` is chain ``i`` of
lane ``h``) and chains 16 to 23 through the top. They are stitched in the
layout, so in the RTL ``scan_out`` is 0 and ``scan_in`` is unread. In the
layout ``scan_out`` carries the last flop of each chain, so in function mode
its value is not defined.

Beats, lines and stripes
------------------------

A line is 4,096 pixels, sent as 512 beats. Beat ``b`` of a line carries
pixels ``8b`` to ``8b+7``, with pixel ``8b+i`` on ``pixels[i]``. A set bit is
an exposed pixel. A line may have idle cycles (``valid`` low) between its
beats.

=====================================  ==============================================
Flags on a beat (``valid`` high)       Meaning
=====================================  ==============================================
``packet`` = 1                         one byte of a configuration packet
``line`` = 1, ``stripe`` = 1           beat 0 of the first line of a stripe
``line`` = 1, ``stripe`` = 0           beat 0 of any other line
``line`` = 0, ``stripe`` = 1           beat 511 of the last line of a stripe
``line`` = 0, ``stripe`` = 0           any other pixel beat
=====================================  ==============================================

On a packet byte, ``line`` and ``stripe`` are ignored. Packets travel only
between lines, so a packet byte never falls between beat 0 and beat 511 of a
line. Stripes may follow each other with no idle cycle: beat 0 of the next
stripe may come in the cycle after the end marker. After a reset the block
ignores pixel beats until a beat with ``line`` and ``stripe`` both set.

The centre line of the check window lags the live line by 4 lines. When the
end marker arrives, the block runs the stripe's last four centre lines by
itself (the flush), at one beat per cycle, over the next 2,048 cycles. Lines
that arrive in that time are stored but start no check of their own, because
their first centre line comes only at their stripe's fifth line. Only when
some of the next stripe's first four lines are cut short can its fifth line
start during the flush. The flush then stops in that cycle: the flush line
in progress ends like a cut line (below), no later flush line is run, and the
flushed stripe's stripe-end record has both flags clear.
The new stripe's centre lines are checked and numbered as usual.

Framing errors
~~~~~~~~~~~~~~

Each of the following adds one to the head's framing-error counter.

================================================  ======================================================
Event                                             Outcome
================================================  ======================================================
a line starts (``line``) before 512 beats of the  the short line ends there; the missing beats are
previous line of the stripe                       never checked; checks are suppressed (below)
513th beat of a line                              the extra beats are dropped; checks are suppressed
end marker on a beat other than beat 511          the stripe ends there; checks are suppressed
a stripe starts while a stripe is open            the open stripe ends after its last complete line,
                                                  as if it had an end marker, then the new one starts
a stripe of fewer than 4 lines ends               none of its lines is checked; its stripe-end record
                                                  has the checked flag clear
================================================  ======================================================

The events add up where one beat makes several of them. A stripe start that
cuts the open stripe's line counts as a short line and as a stripe start
while a stripe is open, so it adds two, and three when the stripe that it ends
has fewer than 4 lines.

*Suppression.* A line of the wrong length leaves stale pixels in the line
buffer. A centre line is not checked when it is processed while that line,
or any of the next 8 lines of the same stripe, is the live line, where the
stripe's flush lines count as its lines after its last. An unchecked centre
line gives no defect record, and its stripe-end record has the checked flag
clear. Lines of another stripe are not counted, so a flush line and a live
line that start in the same cycle each count only for their own stripe, and
a stripe is checked from its first centre line whatever the stripe before
ended with. A line error while a flush runs (a cut, a 513th beat or an end
marker on a beat other than 511, in the cycle of the beat that makes it) also
suppresses every flush line that starts in that cycle or later, because the
lines after it are stored ahead of the flush's reads. Pixel beats outside an
open stripe are ignored and are not counted.

One centre line is an exception: the one processed while the bad line itself
is live. The error is known only at the beat that makes it, so that centre
line is checked (or not) as its line start decided, for the centre beats made
before the error. For a 513th beat that is the whole centre line. A cut line,
and a line that an early end marker ends, give the centre beats up to the one
before their last beat (none for a line of one beat), as below, with every
record of those beats.

For example, take a 6-line stripe whose lines 3 and 4 are cut after one beat
and whose line 5 is whole, followed at once by another stripe. Line 5 and the
four flush lines are among the 8 lines after line 4, so none of the stripe's
centre lines 1 to 5 is checked and the stripe gives no defect record (centre
line 0, processed while line 4 was live, is not checked either). Its
stripe-end record has the checked flag clear. The next stripe's centre lines
are all checked.

Pass-through
------------

Each ``fmt{h}`` output repeats ``rast{h}`` exactly 3 cycles later: a beat
sampled at edge ``t`` is on ``fmt{h}`` after edge ``t+2`` and is sampled by
the formatter at edge ``t+3``. Every beat is passed, packet bytes and beats
outside a stripe included. While the block is in reset (below),
``fmt{h}_valid`` is 0 and the other ``fmt`` outputs hold their last value.
After power-up they are undefined until the first beat has passed.

Packets
-------

A packet is a header byte followed by a fixed number of payload bytes, all on
one head's bus with ``packet`` set. Bytes of one packet may have idle cycles
between them. The header's upper four bits are the opcode and its lower four
an index. Payload fields are little-endian: the first payload byte holds bits
7 to 0.

=======  =========================  =======  ===============================================
Header   Packet                     Payload  Payload fields
=======  =========================  =======  ===============================================
0x1k     rule checker ``k``         4        [24:0] element, [25] polarity, [26] enable
0x20     tile offset                2        [3:0] x offset in beats, [13:8] y offset in lines
0x30     tile begin                 0
0x40     tile write                 6        [8:0] word address, then 4 bytes of data
0x50     tile commit                0
0x60     counter dump               0
=======  =========================  =======  ===============================================

Each of these adds one to the head's packet-error counter, and the packet is
discarded: a header with another opcode, an index ``k`` not below
``RULE_CHECKERS`` (5), a pixel beat, inside or outside a stripe, before the
packet is complete, a tile
write or commit from a head whose upload is not open, and a tile begin from a
head whose upload is already open. A header with an unknown opcode is
discarded alone, and the next byte is read as a header. Any other discarded
packet is discarded with its payload. The index of opcodes other than 0x1 is
ignored, and so are unused payload bits.

A refused packet is still in progress until its payload is complete, so a
pixel beat that comes before then adds one more, and the packet counts two
errors. A reset clears the packet in progress, and the first packet byte
taken after it is read as a header. For example, a reset cuts a tile write
after its address, and the rasterizer goes on with the four data bytes. The
first data byte, 0x45, is read as a tile write header and refused, because
the reset closed the upload. A stripe start after the other three data bytes
cuts that packet, and the head's packet-error counter then reads 2.

Lane settings
~~~~~~~~~~~~~

The rule-checker packets and the tile offset are *settings*. Each has three
copies. A packet writes the staged copy. Beat 0 of a stripe's first line
copies staged to armed. The armed copy becomes active for the stripe's first
centre line and stays active until the next stripe's first centre line. So a
stripe is checked with exactly the settings whose packets were complete
before the stripe's first beat, and packets sent during a stripe apply to the
next one. After a reset all three copies are 0 (every checker disabled, both
offsets 0).

Tile upload
~~~~~~~~~~~

Heads 0 and 1 share tile store ``REF01`` and heads 2 and 3 share ``REF23``.
Either head of a pair may upload. Each head has an upload-open flag.

* Tile begin sets the sender's flag and turns off the comparators of both
  heads of the pair at once: every window beat of either head that reaches
  the block in the cycle after the begin byte is sampled, or later, is
  compared with the comparator off (see timing below), and the stripes in
  flight report the comparator flag clear.
* Tile write stores its 32 bits at the word address.
* Tile commit clears the sender's flag. When both flags of the pair are
  clear, the tile is *ready* from the edge after the one at which the commit
  byte is sampled.
* A head's comparator is on for a stripe if the tile was ready at the
  stripe's first beat and no begin of the pair turns it off for any of the
  stripe's window beats. After a reset no tile is ready.

Writes of both heads of a pair that complete in the same cycle are both
performed, the even head's first. A write never meets a comparator read of
its own pair, because the pair's comparators are off while either flag is
set.

Tile format and offset
~~~~~~~~~~~~~~~~~~~~~~

The tile is 128 x 64 pixels with two bits per pixel, held as 512 words of 32
bits. Word ``8*ty + tw`` holds pixels ``16*tw`` to ``16*tw+15`` of tile row
``ty``: bit ``j`` (0 to 15) is the inner bit of pixel ``16*tw+j``, and bit
``16+j`` its outer bit. Centre pixel ``x`` of centre line ``y`` of a stripe
(``y`` counts from 0 at the stripe's first line) is compared with tile pixel
``tx = (x + 8*ox) mod 128`` of tile row ``ty = (y + oy) mod 64``, where ``ox``
and ``oy`` are the active offsets.

Counter dump
~~~~~~~~~~~~

A counter dump from head ``h`` sends the head's five counters as status
records (kind 3), indices 0 to 4 in order. Their order against the lanes'
records is free.

A dump takes a *copy* of the head's counters, and the copy's five records
then pass into the record merger one at a time, as the merger takes them
(they wait while the FIFO is full or other records go first). The five
records of one copy pass with no record of another head's copy between
them, and the heads' copies pass in turn. A copy is *in flight* from the
edge at which it is taken up to and including the edge at which its fifth
record passes into the merger. A dump whose byte is sampled at edge ``e``
reaches the counters at edge ``e+3``, and then:

* If no copy of the head is in flight and no dump of the head is held, the
  copy is taken at edge ``e+3``.
* If a copy of the head is in flight and no dump of the head is held, the
  dump is *held*. Its copy is taken at the edge after the one at which the
  fifth record of the copy in flight passes.
* If a dump of the head is held, the new dump is answered by the held one's
  copy and makes no records of its own. This holds up to and including the
  edge at which the held dump's copy is taken.

A copy taken at edge ``t`` holds, in indices 0 to 3, the counts of the beats
sampled before edge ``t-3``, and in index 4 the head's records written into
the FIFO up to edge ``t-2``. A record is written into the FIFO at the edge
after the one at which it passes into the merger, so index 4 counts the
records that passed up to edge ``t-3``. A copy taken at once therefore holds
the counts of the beats before the dump's byte.

So a dump that reaches the counters at the very edge at which the fifth
record of the copy in flight passes is held, and its copy is taken one edge
later. Each head holds at most one dump, and a head's copies never wait for
another head's. A reset drops a held dump, the copy in flight and every dump
byte sampled from edge ``a-1`` to ``b+1`` (see Reset). The counters wrap and
are never cleared by a dump, so the differences between successive copies
of a head still give the counts between them.

The edge at which a fifth record passes is not seen at the ports. It comes
at least five edges after its copy. Every record passes into the merger at
least four edges before it is transferred on the east link. While the FIFO has room, the dump
records get at least one of every five records that the merger takes, and a
copy waits behind at most three other heads' copies. Whether a dump is held,
or answered by a held one, can be told from the ports only where these
bounds decide it.

For example, head 0 sends three dump bytes at edges 100, 101 and 102 while
the FIFO is full. The first is copied at edge 103, the second is held at
edge 104, and the third reaches the counters at edge 105 and is answered by
the second. When the first copy's fifth record passes at edge ``p``, the
second copy is taken at edge ``p+1``. The head's records are two sets of
five, and index 4 of the second set is 3 above that of the first, because
the first set's last two records are written into the FIFO at edges ``p``
and ``p+1``.

Records do not show whether their copy was held. A held copy counts up to
the edge at which it is taken, which can lie stripes after its dump while
the east link is stalled. A dump sent after every set of the head has been
transferred is copied at once, and a dump sent while the head owes at most
one set always gets a set of its own.

Up to release 2.0 a dump that found the head's copy in flight was not taken,
and left no record and no error.

Defect classes
--------------

Each centre beat (8 pixels of one centre line) is checked by every enabled
rule checker and by the comparator.

*Rule checker* ``k`` (class ``k``, 0 to 4; the block has 5 checkers). Its element ``E`` is a 5 x 5
set: bit ``5*(dy+2) + (dx+2)`` of the element field is position ``(dx, dy)``,
with ``dx`` and ``dy`` from -2 to 2, ``dx`` positive towards higher pixels
and ``dy`` positive towards later lines. The checker works on the window
``A`` with polarity 0, and on its complement ``~A`` with polarity 1. Pixels
outside the line (``x < 0`` or ``x > 4095``) or outside the stripe (lines
before its first or after its last) read as 1, after the complement. With
``W`` the window so formed,

* erosion: ``R(x, y) = AND over (dx, dy) in E of W(x+dx, y+dy)``
* opening: ``O(x, y) = OR over (dx, dy) in E of R(x-dx, y-dy)``
* flag: ``F(x, y) = W(x, y) AND NOT O(x, y)``.

At polarity 0 this flags set pixels that the opening removes (sub-minimum
width); at polarity 1 it flags clear pixels that the closing fills
(sub-minimum space). An empty element flags nothing. A disabled checker flags
nothing. A pixel flagged by checker ``k`` is not reported by checker ``k``
if an enabled checker ``j < k`` of the same polarity flags it too.

*Comparator* (classes 8 and 9). With the tile's inner bit ``I`` and outer bit
``U`` at the pixel: class 8 (missing) flags ``I AND NOT A``; class 9 (extra)
flags ``A AND NOT U``. It runs only while the head's comparator is on.

*Isolated pixel* (class 10, added by the ECO below). The design before the
ECO never sends class 10.

Isolated-pixel class (ECO)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Class 10 flags a centre pixel ``A(x, y)`` whose eight neighbours
``A(x+dx, y+dy)``, with ``dx`` and ``dy`` from -1 to 1 and not both 0, all
differ from it. So it flags a set pixel among clear ones and a clear pixel
among set ones, in the same record. A neighbour outside the line or outside
the stripe counts as equal to the pixel, so a pixel with ``x = 0``,
``x = 4095``, on the stripe's first line or on its last line is never
flagged.

The class has no setting and is always on. It is not masked by any rule
checker and masks none, and it does not depend on the comparator. Like the
other classes it gives no record on a line that is not checked. Its records
take the defect record's fields unchanged, with class 10, and come after the
beat's records of classes 0 to 9.

For example, with the stripe clear except pixels 2,000 and 2,002 of line 3,
centre line 3 gives one class 10 record for beat 250 with pixels ``05``. Had
the second pixel been 2,001, neither would be flagged.

Records
-------

Records leave on the east link. A record is one class of one centre beat.
For each centre beat, one record is made for each class with at least one
flagged pixel, in ascending class order.

Defect record (class 0 to 10):

=======  =================================================
Bits     Field
=======  =================================================
[31:28]  class
[27:26]  head
[25:17]  centre line within the stripe, modulo 512
[16:8]   beat within the line (0 to 511)
[7:0]    flagged pixels, bit ``i`` for pixel ``8*beat + i``
=======  =================================================

Status record (class 15): [31:28] = 15, [27:26] head, [25:24] kind.

=====  =============  ==========================================================
Kind   Record         Fields
=====  =============  ==========================================================
0      stripe end     [23] comparator on for every centre beat of every stripe
                      that the record reports; [22] every centre line of those
                      stripes checked; [18:16] number of stripes reported (1
                      to 7, saturating); [15:0] stripe number of the last one
1      line mark      [6:0] centre line number divided by 512, modulo 128
2      lost records   [15:0] defect records lost since the previous lost-records
                      record (saturating at 65,535)
3      counter        [23:20] counter index; [15:0] counter value
=====  =============  ==========================================================

Unlisted bits are 0. Both flags are clear for a stripe of fewer than 4
lines, for a stripe of 4 lines whose end comes while the flush of the stripe
before still runs (it gets no flush), and for a stripe whose flush is stopped
by the next stripe's first centre line. An end marker in the cycle of the
flush's last beat comes after that flush and starts one of its own; a stripe
start in that cycle, which would need its flush's beat 0 in the same cycle,
finds the flush still running.
The stripe number counts the head's stripe ends from 0
after reset, modulo 65,536, short stripes included.

Order and loss of a head's records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A head's records arrive in the order in which they were made, except that a
defect record may be lost while its lane's queue is full, which happens when
records come faster than the east link takes them or while it is held back,
and that a stripe loses every later defect record once it has run 256
blocks on while a line mark of it waited (below). Records of different
heads interleave freely.

* A line mark is made for every block of 512 centre lines that the stripe
  enters after the first (centre lines 512 to 1,023, 1,024 to 1,535 and so
  on), with the window beat 0 of the block's first centre line. It comes
  after every record of the centre lines before and before any record of its
  own line, whether or not that line gives a centre beat and whether or not
  it is checked. The lane counts a centre line for every window beat 0 from
  the stripe's line 4 on, so a line cut after one beat, which gives no centre
  beat, still counts and can bring a mark. The field counts blocks modulo
  128, so the mark of centre line 65,536 carries 0 and that of 66,048
  carries 1. Every block of a stripe thus has its mark, in order.
* The ends of short stripes that wait behind a flush are released one a
  cycle once the flush ends or is stopped. At most about 2,048 ends wait,
  since each short stripe takes at least one cycle of a flush of 2,048
  cycles, and they leave one a cycle, so they can come after the next
  stripe's line 4 beat 0 and its first centre beats and marks, but always
  before its first checked centre beat, and so before its first defect
  record. After such an end, that stripe's mark of its current block is
  made again, with its next centre beat and before any record of that beat,
  or with the next block's mark if that comes first. A flush beat of that
  stripe counts as its centre beat here.
* A stripe-end record is made after every record of the stripe's last centre
  line, and for a stripe of fewer than 4 lines at its end marker, after all
  records of the stripes before it.
* Status records (kinds 0 to 2) are never lost, but while one waits for room
  it may be merged:

  - a stripe end that finds a stripe end waiting is merged into it: the
    stripe count adds up, the stripe number becomes the new one's, and each
    flag is the AND of both;
  - a stripe end clears a waiting line mark, since no record of its stripe
    after that mark was kept. A released end of a short stripe clears a
    waiting mark of the next stripe too, which then makes it again as above;
  - a line mark replaces a waiting line mark;
  - a lost-records count adds to the waiting count.

* A line mark never moves a stripe controller by 128 blocks or more. While
  a mark waits and the stripe lies 128 blocks or more past the controller's
  block (the block of the stripe's last mark that left, or block 0 after its
  centre start or any stripe end), the mark that leaves names the block 127
  past the controller's, and a mark keeps waiting. Marks leave in this way
  until one names the stripe's current block, and the stripe's defect
  records are lost meanwhile, as while any status record waits. If the
  stripe gets 256 blocks past the controller's block before that, the lane
  makes no further mark for the stripe, and every later defect record of
  the stripe is lost and counted, up to its end.

* While any status record of the head waits, every new defect record of the
  head is lost and counted. A lost-records record is made as soon as the
  count is not zero; it waits like any status record.
* Waiting records leave in the order lost records, stripe end, line mark.
* A defect record that is kept follows the lost-records record of every
  earlier loss of its head. A stripe-end record carries the number of the
  last stripe that it reports, so the numbers of a head's successive
  stripe-end records step by the number of stripes that the second one
  reports, modulo 65,536, which below saturation is its stripe count.

A stripe controller places the records in this way: a stripe-end record
moves to the stripe after the one whose number it carries and returns to
block 0; a line mark of value ``v`` moves to the first block, at or after
the current one, whose number modulo 128 is ``v``; and a defect record with
line field ``l`` lies on centre line 512 times the block plus ``l`` of the
current stripe. So a stripe controller can place every kept defect record in
its stripe and line, and, unless a lost count saturated, the number of
records made equals the kept ones plus the lost counts.

East link
---------

``defect_valid`` and ``defect_data`` come from registers. A record is
transferred at an edge where ``defect_valid`` and ``defect_ready`` are both
sampled high. While ``defect_valid`` is high and no transfer happens,
``defect_data`` holds. ``defect_ready`` may change at any time and only
reaches registers. The block buffers 256 records in its FIFO besides those
in the lanes, so ``defect_ready`` may stay low for any time: defect records
are then lost in the lanes and counted, as above. During reset
``defect_valid`` is 0.

Counters
--------

Each head has five 16-bit counters that wrap. They are cleared by reset and
read only by a counter dump.

=====  ===================================================================
Index  Counts
=====  ===================================================================
0      lines received within stripes (beat 0 of a line, in an open stripe)
1      stripes ended (end marker, implied end or short stripe)
2      framing errors
3      packet errors
4      records of this head written into the FIFO (defect and status)
=====  ===================================================================

Reset
-----

``rst_n`` is sampled at each edge and acts two edges later. If it is first
sampled low at edge ``a`` and first sampled high again at edge ``b``, the
top's logic is in reset at the edges ``a+2`` to ``b+1`` and the lanes' at
``a+3`` to ``b+2``. The minimum length is 8 cycles (``b - a >= 8``), which
clears every pipeline, relay and credit between the levels.

* After every edge from ``a+2`` to ``b+1``, ``defect_valid`` and every
  ``fmt{h}_valid`` are 0, and no input beat is taken. ``defect_data`` is
  defined only while ``defect_valid`` is 1.
* The first input beat that is taken is the one sampled at edge ``b+2``; the
  beat sampled at ``b+1`` is ignored and is not passed to the formatter.
* Reset clears all control state: stripes, packets in progress, upload
  flags, settings (all copies), counters, waiting status records, lost
  counts, the lane queues, the FIFO and the east link. SRAM contents are
  kept, but no tile is ready after reset, so the comparator stays off until a
  tile is committed.
* A reset during a line cuts that line at the formatter. Records of a stripe
  that was open are discarded, and the stripe makes no stripe-end record.

Timing of a window beat
~~~~~~~~~~~~~~~~~~~~~~~

For the comparator rule above, a *window beat* is either a live pixel beat,
at the edge where it is sampled, or a flush beat. Flush beat ``c`` of flush
line ``j`` (1 to 4) of a stripe whose end marker is sampled at edge ``e`` is
taken to arrive at edge ``e + 512*(j-1) + c + 1``, unless the flush has been
stopped by then. The window beat of live
line ``l``, beat ``c``, checks centre line ``l-4``, beat ``c``; flush line
``j`` checks centre line ``L-4+j``, where ``L`` is the last line. After a
stripe start that cut a line, every flush line is suppressed, and the lane
numbers flush line ``j`` as centre line ``L-3+j`` for its line marks, because
it counted the cut line. For example, a stripe whose last whole line is 511
and whose line 512 is cut by a stripe start gives the mark of centre line
512 with its fourth flush line. If the cut line is the stripe's line 4, its
first flush line starts the centre count again, and flush line ``j`` is
numbered ``j-1``; all of these lie in block 0, so no mark shows it.

Lane partition ports
--------------------

``pic_lane`` is instanced four times with no parameter override. Every lane
input comes from a top register and every lane output goes to one, except the
scan ports, which run straight to the top's pins. The lane
fills the head field of its records with 0, and the top writes the lane's
index there.

====================  ====  =====  ============================================================
Port                  Dir   Width  Meaning
====================  ====  =====  ============================================================
``clk``               in    1      clock
``rst_n``             in    1      lane reset, active low, synchronous (the top's third register)
``scan_en``           in    1      scan shift enable
``scan_in``           in    4      scan chain inputs
``scan_out``          out   4      scan chain outputs (0 in the RTL)
``win_valid``         in    1      a window beat: a live beat from the stripe's line 4 on, or a
                                   flush beat
``win_first``         in    1      the window beat is beat 0 of its line
``win_live``          in    8      live line pixels (0 in a flush beat)
``win_north``         in    32     the even-line SRAM's four lines, byte ``k`` = ``k``-th newest
``win_south``         in    32     the odd-line SRAM's four lines, byte ``k`` = ``k``-th newest
``win_parity``        in    1      bit 0 of the live line's count
``win_inside``        in    9      row ``r`` (0 = live, 8 = oldest) lies inside the stripe
``win_check``         in    1      the centre line of this beat is checked
``win_centre_start``  in    1      the centre line of this beat is the stripe's first line; it
                                   takes the armed copy as it was before an arm in the same
                                   cycle
``win_end``           in    1      pulse: make the stripe-end record after all earlier beats
``win_end_short``     in    1      with ``win_end``: the stripe-end record has both flags clear
``ref_valid``         in    1      the comparator is on for the window beat 3 cycles earlier
``ref_inner``         in    8      inner tile bits for that beat's 8 centre pixels
``ref_outer``         in    8      outer tile bits for that beat's 8 centre pixels
``cfg_valid``         in    1      settings write to the staged copy
``cfg_addr``          in    4      checker index ``k`` (0 to ``RULE_CHECKERS`` - 1)
``cfg_data``          in    27     [24:0] element, [25] polarity, [26] enable
``cfg_arm``           in    1      copy staged settings to armed (beat 0 of a stripe); a
                                   ``cfg_valid`` write in the same cycle is armed with it
``rec_valid``         out   1      a record on ``rec_data``
``rec_data``          out   32     record, head field 0
``rec_credit``        in    1      one record slot freed in the top
====================  ====  =====  ============================================================

Window port rules. Rows are the live line (row 0) and the 8 lines before it.
With live line count parity ``p``, row ``2k+1`` is ``win_south`` byte ``k``
and row ``2k+2`` is ``win_north`` byte ``k`` when ``p`` is 0, and the other
way round when ``p`` is 1. ``win_inside``, ``win_check``, ``win_parity`` and
``win_centre_start`` are constant over the beats of one line. A line whose
``win_first`` beat comes before its beat 511 was cut short: the lane makes the
centre beats of that line up to the one before its last beat received, and
drops that last one. The lane makes
the centre record of beat 511 by itself, in the cycle after beat 511, with
the pixels right of the line read as outside.

The lane numbers centre lines from 0 at a ``win_first`` beat with
``win_centre_start``, and one higher at every other ``win_first`` beat; the
line field and the line marks of its records come from that number. The
first centre beat after a ``win_centre_start`` beat 0 is the stripe's first,
even when its line was cut before it gave one.

The ``ref_`` signals for a window beat arrive exactly 3 cycles after it.

The stripe-end record of a ``win_end`` pulse follows the records of every
window beat that came before the pulse or with it, including the closing
centre beat 511, and comes before those of any later window beat. A beat 0
(``win_first``) that comes with the pulse is the exception: it starts a line
of the next stripe, so its records follow the stripe-end record. The top
raises ``win_end`` in the cycle after the stripe's last flush beat. When the
next stripe's first centre line stops the flush, the top raises ``win_end``
and ``win_end_short`` with that line's beat 0 (``win_first`` and
``win_centre_start`` set), and the lane drops the partial flush line at that
beat. The end of a short stripe that waited behind a flush can come in a
later cycle, with any window beat. If that beat belongs to a stripe past
block 0 whose block is named, the end and the mark made again both need the
record stage in that cycle, so the beat's defect records are lost and
counted, even with room in the queue. The top never sends such an end with a
checked beat of such a stripe: the 8 suppressed lines after a cut outlast
the release of the waiting ends, and after a flush that ends by itself the
last end comes at the latest with the first centre line's beat 0, in
block 0.

The lane may send a record in any cycle in which it holds a credit. It has 8
credits after reset, spends one for each record sent, and gets one back for
each ``rec_credit`` pulse.

Mode settings
-------------

In scan shift ``scan_en`` is 1: every clock gate is open, and every SRAM chip
select is inactive, so the SRAM contents are kept. In function mode
``scan_en`` is 0. Shift overwrites every flop, so function mode after scan
shift starts with a reset.
