R08: odd-line SRAMs driven from channel S, no lane corridors
============================================================

Cause
-----

At R07 the ports of the four odd-line SRAMs in row S (addresses, enables,
mask, write data), their capture enables and their rotation were driven from
the deframer and line buffer in channel N. The new floorplan check counted
304 data nets across the lane band on the R07 placement, where the plan
expected about 96, and each lane kept ten 12 um met4 corridors free for them.
Those wires were also the main coupling between the levels that neither
level's extraction sees.

::

   NOTE  crossings: 304 data nets by source: (logic) 138, head[0] 61, head[1] 42, head[2] 36, head[3] 27
   FAIL  band/crossings: 304 data nets cross the lane band (at most 96), besides 1 clock, 8 reset,
         22 scan enable and 9 scan chain nets

Fix
---

Two RTL changes after freeze (design review D7 and D8), and three flow
changes:

* Each head has a second deframer in channel S, fed by its own copy of the
  input register. It drives the odd-line SRAM through its own write buffer
  (``pic_line_writer``, one copy for each SRAM), the capture and rotation of
  the odd lines, and the head's events to the counters. Only the input beat
  crosses the band for this.
* The pass-through's input register has a second copy for channel N, so no
  buffered net spans both channels; its relay and output stages have a clock
  gate of their own. Before this the parser's paths behind the shared net
  missed setup by 0.5 ns at global route.
* The top's 8 scan chains are shared between channel N and channel S in
  proportion to their flops. With more flops in channel S, a stripe had
  straddled the band and its chain crossed it in every column (79 crossing
  chain nets; D9).
* After global placement every cell is given a side of the band, by name or
  by its neighbours, and one found on the wrong side is moved across before
  placement goes on (106 data nets across before this, 72 after).
* The lane keeps no met4 corridor; the top crosses only in the gaps and at
  the band ends. The top's clock roots in channel S and at the east end are
  fed through the nearest gap, with a buffer at each mouth: fed straight
  across, their nets detoured round the lanes and reached 0.51 ns of slew at
  ss against the 0.30 ns limit.

The testbench passes unchanged (21,324 cycles before and after), the
equivalence proof shows both final netlists equal to the RTL, and the reset
simulation gives the same signature from every start.

Sign-off
--------

Whole runs of the sign-off command, lane first (commit 8934085, 8 cores)
and then the top (commit 148cdc1, 8 cores)::

   SIGNOFF PASS pic_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS pic_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Register skew at ss, by the sign-off's port-skew check, is 0.206 ns at the top
(0.319 ns at R07) and 0.072 ns in the lane; static IR drop 1.69% of VPWR at
the top and 0.05% in the lane; power on the workload 316.4 mW at the top with
its macros and 28.2 mW in a lane. Flat timing, scan shift through all 24
chains, the reset simulation and the equivalence proof of both final netlists pass on the
same layouts.

The first whole top runs after the change failed on these items, each
mended before the next:

* ``antenna``: ``net969 on met3 at u_lane3/win_north[28] (ratio 1536.15, at
  most 400.00)``. The lane's abstract has no gate area, so the top's antenna
  repair could not see the lane's input gates, and the lane, without
  corridors, routed that input on 100 um of met3. The top now puts a diode
  beside each of the 580 lane input pins.
* ``electrical``: ``head[3].line_buffer.odd_lines.memory/din0[30] 1.518 ns
  (at most 1.5)``. A ``buf_1`` hold buffer, added after the design repair,
  drove a 0.06 pF net to the SRAM's write-data pin. A wider slew margin did
  not help (1.514 ns); the top now repairs the design rules again after the
  hold repair, and the worst write-data pin is at 1.135 ns in the flow's
  extraction.
* ``drc``: ``m4.7``, a met4 hole under 0.2 um2 at 1072.71, 478.48 um in
  channel S, on two of the three layouts. One net's two met4 stubs, a jog
  and a via pad closed a ring round it, and the router keeps no rule on hole
  area. The GDS writer now fills such holes in the level's own wires.
* ``levels`` and ``lvs`` then failed on the lane, whose GDS had been written
  again with a new time stamp and no other change, so that no lane run had
  judged the file. The GDS is now written without time stamps, and the lane
  was signed off again.

Before and after
----------------

Before is R07 (commits e110d26 and 00509eb); after is the layout that
signed off in this run. Global-route figures are from the layout tool's
report after repair; congestion counts edges over the adjusted capacity,
all of which still had free tracks.

==========================================  ==================  ==================
Figure                                      R07                 R08
==========================================  ==================  ==================
data nets across the band (placed)          304                 72
clock, reset, scan enable, chain nets       1, 8, 22, 9         1, 5, 12, 2
met4 corridors in each lane                 ten of 12 um        none
lane global-route usage                     85.1%               82.6%
top global-route usage                      20.6%               22.4%
top edges over adjusted capacity            487 (572 tracks)    2,676 (4,165)
of them in the gaps and band ends           3 (4 tracks)        7 (10 tracks)
top router DRC                              0                   0
lane setup / hold, sign-off                 +0.097 / +0.015 ns  +0.051 / +0.042 ns
top setup / hold, sign-off                  +0.247 / +0.149 ns  see R08 sign-off
flat setup at ss / hold at ff               +0.256 / +0.100 ns  +0.214 / +0.113 ns
top cells, synthesis                        13,036              14,619
==========================================  ==================  ==================

Most of the top's rise in congestion comes with the clock trunk (R10),
whose long tree nets are routed at double width and spacing: before it the
same placement had 1,028 edges over by 1,680 tracks. The tightest area is
now in channel S under lane 2 (132% of what detailed routing can fill),
where it was over lane 2's corridors before (122%).

The lane's own hold slack at ff came from 15 ps to 42 ps, because input
ports that the hold repair leaves under its margin now get a buffer at their
endpoint (three of the lane's scan inputs).

What was not checked
--------------------

The crossing count is taken on the placed top; the routed top has 70 data
nets across, by the same check. The coupling of the remaining crossings is
measured by flat timing on one extraction of both levels (specification,
Coupling between the levels).
