R24: clock trees tried for release 2.0
======================================

Against the budget of the specification (Release 2.0, Clock budget) we tried
three different trees, each on the release 2.0 netlists and floorplans. The
figures of the first two columns are from the tree stage alone (``6_cts``,
placement parasitics, ss), with the power of the clock group from the timer's
default activity at ss, which we used only to rank trials. The runs were
scratch copies of the tree stage. Nothing of them is committed but the code
that became the flow and, in the commit history, the leaf level of the third
attempt.

1. The tree builder's own options, on release 1.3's trunk and regions:
   larger sink clusters (24 to 40 sinks, up to 250 um across), 500 and 1,000
   um between buffers, clkbuf_8 or clkbuf_16 as the cluster driver, a slew
   ratio of 0.9 and 1.0, and buffer lists without buf_* or without
   clkbuf_16. The tree under each root kept five to eight levels, the top's
   registers stayed at 5.6 to 5.9 ns, the lane's at 2.3 to 2.5 ns, and the
   clock group's power stayed within 4% of the baseline.

2. Smaller regions and copied gates. Cutting each lane's width into 2, 4 or 8
   regions alone made the latest regions no earlier, because their gated
   branches were the deepest: the pass-through's gate of head 0 clocked
   registers at both die edges, with 4 mm of wire and 2.8 ns behind it.
   Copying each gate into every region that its registers reach took the top
   from 5.85 to 5.27 ns, a trunk of its own for channel S to 4.5 ns, and
   balancing to within 0.30 ns rather than 0.10 ns to 4.36 ns. Bringing the
   roots to 0.30 ns ahead of the lanes, which the clock window allows, gave
   4.16 to 4.44 ns on routed layouts. Trunk runs of 1,200 um instead of 600
   saved one more stage but left the trunk's nets at 0.40 ns of slew at ss.
   The lane, cut into 2, 4 or 8 regions with copied gates, came out at 2.4 to
   2.6 ns, no better than the tree builder's 2.3 ns over the whole lane.

3. A leaf level of our own, at both levels: registers cut into groups of at
   most 20 within 140 um under a clkbuf_8, gates copied so that each drives
   at most four leaves, a buffer in place of a gate for registers that no gate
   holds, and branch buffers over them. It took the lane's tree from 2.35 to
   1.9 ns in places, but left spreads of 1.4 to 2.4 ns and slews of 0.4 to
   0.9 ns where the load of a level differed, and the clock group's power
   within 3% of the tree builder's. We left it out.

Sign-off's own power figures for the trial that became release 2.0, on the
workload at tt (``--only power``):

====================================  ===========  =========================
Figure (sign-off, tt)                 Release 1.3  Release 2.0 trial
====================================  ===========  =========================
top clock network, mW                 22.1         22.9 (24.5 before the leaf
                                                   slew aim of 0.25 ns)
lane clock network, mW                5.41         4.92
lane, all, mW                         28.76        27.44
====================================  ===========  =========================

What limits both targets:

* Insertion. The lanes' registers are reached at the lane's pin (2.3 to 2.4
  ns at ss, four trunk cells and a tap) plus the lane's own tree (2.2 to 2.4
  ns), and the top's registers must lie within 0.50 ns of them. Neither the
  tree builder nor our own leaf level made the lane's tree shallower, and the
  trunk's runs cannot be longer at the slew limit.
* Power. About half of the top's clock power is the switching of the clock
  pins of 5,800 registers and of the leaf wiring along two channels of 4.4 mm,
  which no tree changes, and the rest is the internal power of the cells that
  drive it at 150 ps of slew at tt. Copying gates moves the gating down the
  tree, which costs power on the workload because the wire ahead of the gates
  is then always clocked.
