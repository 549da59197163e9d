R10: the top's clock trunk from the floorplan
=============================================

Cause
-----

Until now the top's tree was the tree builder's own, from the clock port to
every sink at once, with tuned settings. It put the SRAM clock pins on the
ungated tree while their capture flops sit behind clock gates, so the clock
check held them only to the registers' mean arrival. On the last signed-off
layout (R07) head 0's odd-line read clock came 0.306 ns before its capture
flops at ss, which the half-cycle read pays for, and sign-off reported 0.62 ns
of register skew and 0.32 ns of port skew at ss.

Fix
---

The tree stage now builds the trunk that the specification's clock section
describes, from the floorplan by query (``flow/clock_trunk.tcl``): a buffer
under the clock pin, the drop to channel N, and a balanced tree along channel
N to a node above each lane's clock pin (runs of 1,062 um get a repeater at
their middle, the last runs are 531 um). Each node feeds a tap buffer at its
lane's pin and the roots of its parts of channels N and S, and the easternmost
node feeds the root of the east end of row S. The sinks are moved to their
roots:

=================  =====  =================  =====
Root               Sinks  Root               Sinks
=================  =====  =================  =====
channel N, lane 0  247    channel S, lane 0  10
channel N, lane 1  198    channel S, lane 1  341
channel N, lane 2  185    channel S, lane 2  230
channel N, lane 3  232    channel S, lane 3  33
east end of row S  136
=================  =====  =================  =====

The tree builder makes the leaf level, with ``-clk_nets``: first the 123
gated nets, then the 9 roots. Built in one call, a root's tree ignored the
delay behind its gates and its gated registers came about 1 ns after the
others (up to 2.4 ns of register spread at ss); built after them, each root's
gated and free registers lie within 0.1 to 0.3 ns. Then the roots and lane
taps were brought to the latest of them by 37 delay stages, the lanes counted
with their internal delay from the lane's view, and the SRAM read clocks to
their capture flops by 6 changes.

Three steps keep the tree under the 0.30 ns clock-path slew at ss. The first
buffer behind a gate moves beside the gate where the gate's own net is over
the aim (the tree builder puts it among the sinks, which can lie across the
band from the gate), a buffer that drives SRAM clock pins alone moves to the
macro's corner on the channel side, and tree nets spanning more than 300 um
are routed wide like the trunk. Without the last, a gated net of 700 um along
channel S came out at 0.321 ns.

::

   Clock trunk: 24 nets, 9 roots, 123 gated nets
   Clock trunk: 60 buffers moved beside their clock gates
   Clock trunk: 22 buffers moved beside their SRAM clock pins
   Clock balance round 0: aim 4.997 ns, groups from 3.836 ns, 9 stages added
   Clock balance round 6: aim 4.997 ns, groups from 4.901 ns, 0 stages added
   Clock trunk: 37 delay stages at the roots and lane taps
   Clock trunk: 6 changes at the SRAM read clocks

The clock check now reports each SRAM read clock against the mean of its own
capture flops and holds it to 0.20 ns. On the R07 layout it fails at ss:

::

   SRAM read clocks - capture flops       11   -0.306    0.121   -0.057    0.427
   head[0].line_buffer.odd_lines.memory/clk1 is -0.306 ns from the mean of its 32 capture flops, over 0.200 ns

Results
-------

Before is the R07 layout (commit acc61cc); after is commit 967f586, rebuilt
with ``make flow clocks timing CPUS=4-7`` (the lane rebuilt byte for byte).
Latencies are the clock check's, function mode, in ns.

=======================================  ===============  ===============
Figure                                   Before           After
=======================================  ===============  ===============
registers, ss: min / max / mean          4.657 / 5.236    4.656 / 5.261
                                         / 4.965          / 4.960
registers, ff: min / max / mean          1.725 / 1.907    1.689 / 1.915
                                         / 1.811          / 1.805
lanes by their view, ss / ff (mean)      5.025 / 1.841    4.854 / 1.774
SRAM read clock - capture flops, ss      -0.306 to        -0.072 to
                                         +0.121           +0.109
SRAM read clock - capture flops, ff      -0.093 to        -0.019 to
                                         +0.058           +0.046
worst tree slew, ss / ff                 0.247 / 0.109    0.291 / 0.129
sign-off latency / skew, ss              5.050 / 0.618    4.919 / 0.548
sign-off port skew, ss / tt / ff         0.319 / 0.185    0.252 / 0.144
                                         / 0.121          / 0.095
sign-off register clock slew, tt         103 ps           148 ps
setup WNS, ss (``make timing``)          +0.256           +0.360
hold WNS, ss / ff (``make timing``)      +0.612 / +0.160  +0.591 / +0.159
flat timing: setup ss, hold ss, hold ff  +0.256, +0.499,  +0.360, +0.499,
                                         +0.100           +0.100
router DRC / antenna violations          0 / 0            0 / 0
=======================================  ===============  ===============

The sign-off lines are from ``signoff run signoff/pic_top.toml --only
timing,clocks`` (folders ``build/so_clock_before`` and ``build/so_clock_after``),
which passed both times:

::

   PASS  clocks       10 of 10 items passed, 79 s
   port_skew/func/ss_100C_1v60/clk 0.25163 ns (at most 0.5), head[0].pass_through.beat_pixels[5]$_DFF_P_/CLK at 5.171, mean 4.919
   slew/func/tt_025C_1v80 147.56 ps (at most 150), head[1].tile_reader.wrap_inner[5]$_DFFE_PP_/CLK
   figures: period_ns=9.0909 setup_slack_ns=0.612 hold_slack_ns=0.16783

Open and unchecked
------------------

* The register clock slew at tt is 147.6 ps against sign-off's 150 ps, where
  it was 103 ps: a gated branch of the tile reader, whose gate lies in
  channel S and its registers in channel N. The worst tree pin at ss is
  0.291 ns against 0.30 ns. Both are thin and will move with the layout.
* One try to keep leaf buffers by their registers instead of beside the gate
  (for the slew above) left the tile reader's gate driving 0.532 ns across
  the band at ss, so it was taken back.
* The register spread at ss is 0.605 ns, against 0.579 ns before. The delay
  stages come in steps of about 0.2 ns at ss, so roots lie up to 0.1 ns from
  their aim, and the spread inside a root's gated branches stays 0.3 to
  0.45 ns.
* The balance runs on placement estimates at the slow corner. Nothing
  balances the SRAM write clocks (``clk0``) beyond the clock window.
* Only the groups ``timing`` and ``clocks`` of sign-off were run, not a whole
  sign-off, and neither the top's ``levels`` check nor the simulations.
