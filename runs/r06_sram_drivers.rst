R06: SRAM pin drivers, band rows, and the rebuild after RTL freeze
==================================================================

Commit 62d49c3 rebuilt both levels from the frozen RTL (commit 5e1424a, with
the 27-bit settings port) after three fixes that the review of the corridor
change (design review D7) called for.

Cause and fix
-------------

* The SRAM wrappers place an inv_8 against every address and mask pin (R11),
  and synthesis kept all 240, but the layout's repair steps removed or moved
  them: only 20 nets into the 240 pins were still driven by their own inv_8,
  and head 0's odd-line ``addr1[1]`` was driven by an inv_2 454 um away.
  The floorplan now holds each driver and its pin net unchanged, and moves
  each driver to the row beside its pin after global placement. The FIFO's
  and tile SRAMs' constant masks had one tie cell for 12 held drivers over
  4.9 mm (1.76 ns at the drivers' inputs); each such driver now has its own.
* The rows in the lane band's gaps and ends had no cells and no taps, which
  broke the early tap check (5.05% of the top's rows beyond 15 um from a tap,
  against 2%). Those row segments are removed after the floorplan.
* The rebuilt top missed the 0.30 ns clock-path slew on a few tree nets that
  reach round the lane band; they are split after the tree by a second driver
  beside the first, so no stage is added.
* Flat timing saw the lane's scan outputs at 5.4 to 6.4 ns and its inputs at
  4.5 to 6.7 ns; the lane's own setup failed by 0.37 ns with a 7.5 ns scan
  output budget, which is now 7.0 ns.

=======================================  ===========  ===========
SRAM address and mask pins, ss           Before       After
=======================================  ===========  ===========
worst slew                               1.236 ns     0.306 ns
mean slew                                0.616 ns     0.150 ns
longest driver-to-pin distance           1,056 um     138 um
pins driven by their own inv_8           20 of 240    240 of 240
=======================================  ===========  ===========

Results
-------

The flow's extraction (kit calibre rules); setup at ss, hold at ff:

=========  =====  ==========  ==========  ============  ===============
Level      Mode   Setup WNS   Hold WNS    Router DRC    Antenna faults
=========  =====  ==========  ==========  ============  ===============
pic_lane   func   +0.097 ns   +0.022 ns   0             0
pic_lane   shift  +18.07 ns   +0.022 ns
pic_top    func   +0.836 ns   +0.012 ns   0             0
pic_top    shift  +17.15 ns   +0.012 ns
=========  =====  ==========  ==========  ============  ===============

Flat timing across both levels (``make flat-timing``) passes: function mode
at ss setup +0.433 ns, hold +0.221 ns; hold at ff +0.012 ns. Every lane port
holds its budget in all four placements. Scan shift passes through all 4 lane
chains and 24 top chains, and the reset simulations give one signature on
RTL and netlist. The equivalence job proves both final netlists equal to the
RTL.

Weaknesses: hold at ff has 9 to 22 ps of margin (top: the rasterizer inputs
into the pass-through registers; lane: the scan inputs), and the top's worst
clock-path slew is 0.268 ns against the 0.30 ns limit, which earlier trials
showed to move with small layout changes.
