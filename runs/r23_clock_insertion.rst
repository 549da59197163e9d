R23: where release 1.3's insertion delay goes
=============================================

Before the respin we measured release 1.3's clock tree stage by stage, on the
shipping layouts (the fixed top with the ECO lane, commit 222ca6b) with their
extracted parasitics at ss, in function mode. ``flow/clock_stages.tcl``
walks back from every sink to the clock port and adds each cell's delay, with
the wire after it, to the kind of cell that the tree stage made it: trunk,
lane tap, delay stage, region root, the tree builder's inner and leaf
buffers, copies that split a net, clock gates. A register that crosses no
cell of a kind counts zero for it, so the cells column is a mean over all
sinks of that group.

The sign-off command gives the block one mean insertion of 5.33 ns at ss,
2.97 ns at tt and 1.98 ns at ff (``clock_latency_ns`` and the arrival figures
of the shipping run R22).

Top registers (5,757, mean 5.368 ns):

=======================  =====  =========
Stage                    Cells  Delay (ns)
=======================  =====  =========
clock port wire          -      0.052
trunk                    3.31   1.273
delay stages             4.02   0.905
region root              2.04   0.653
inner buffers            3.32   0.972
split copies             2.51   0.997
clock gate               0.71   0.278
leaf buffer              0.95   0.239
=======================  =====  =========

The lanes' clock pins are reached at 2.798 ns (trunk 3.50 cells and 1.302 ns,
tap 0.221 ns, 2.50 delay stages and 0.582 ns, 1.50 split copies and 0.641 ns).
Inside the lane (2,442 registers, mean 2.601 ns from its pin) the tree
builder's tree takes 6.15 inner buffers and 2.015 ns, then the clock gate of
0.58 of the registers (0.186 ns) and the leaf (0.340 ns). The SRAM clock pins
are reached at 5.416 ns, like the registers.

What this shows:

* The top's registers go through about 15 cells after the trunk: the region
  root takes two, since a channel S root is reached through the lane band by
  three buffers, and the tree builder's tree under a region of 1 mm of
  channel takes six to seven more.
* A third of the top's insertion (0.9 ns of delay stages) brings its early
  groups to the latest, and the latest are the channel S roots and the lanes.
* The gated nets are the deepest part of the tree builder's trees: the
  pass-through's gate clocks registers at the north and at the south pins of
  its head, and its net took 4 mm of wire and 2.8 ns behind the gate in a
  trial layout.
* The lane's insertion is the tree builder's, with six to seven levels for
  2,442 registers in 1,032 x 231 um.

By the sign-off command's power figures on the workload at tt (run R22), the
top's clock network draws 22.1 mW: 8.2 mW in the tree builder's inner
buffers (371), 10.3 mW in its leaf buffers (720, of which 425 are buf_12 and
buf_16), 1.35 mW in the 147 clock gates, 1.06 mW in the trunk, 0.85 mW in the
region roots and 0.34 mW in the delay stages (a sum over the command's
per-instance table, ``power/instances.tsv``). The lane's is 5.41 mW.

Not measured: the same breakdown at tt and ff, which the release 2.0 records
give for the new layouts only.
