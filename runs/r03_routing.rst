R03: clock trees, routing and GDS at both levels
================================================

Commit 2a89fc9 added the clock tree, global and detailed routing, the final
stage and the GDS merge, and rebuilt both levels from synthesis (about 2.5
minutes on 4 cores). The top read the routed lane's LEF and per-corner
Liberty.

Cause and fix
-------------

The first global route of the top overflowed in the lane band: about 375 nets
cross it, against the plan's 96, because the odd-line SRAMs' ports are driven
from channel N. Gaps of 30 um and band ends of 80 um did not hold them. The
lane now keeps met4 free in ten 12 um corridors that its abstract leaves
open, and the top routes over the lanes there (design review D7). The
parasitic estimates were 0.3 to 0.55 ns optimistic against the extracted
lane until they were given the kit's slow-corner extraction rules. Timing
repair in the placement stage put a buffer on every lane port, which the
sign-off electrical check asks for.

Results
-------

Setup at ss_100C_1v60 and hold at ff_n40C_1v95, on the final layout with the
flow's own extraction (kit calibre rules), function mode:

=========  ==========  ======  ==========  ========  ==========  ========
Level      Setup WNS   TNS     Hold WNS    Overflow  Router DRC  Antenna
=========  ==========  ======  ==========  ========  ==========  ========
pic_lane   +0.550 ns   0       +0.092 ns   0         0           0
pic_top    +0.266 ns   0       +0.103 ns   0         0           0
=========  ==========  ======  ==========  ========  ==========  ========

Shift mode has +20.5 ns (lane) and +16.9 ns (top) of setup. Clock insertion
delay at ss: lane registers 2.24 to 2.42 ns (spread 0.18 ns); top registers
4.45 to 5.02 ns (mean 4.76, each within 0.31 ns of the mean), SRAM clock pins
4.67 ns mean. Worst tree slew at ss 0.26 ns (lane) and 0.29 ns (top), under
the SDC's 0.30 ns clock-path limit. The lane came to 1,032.24 x 231.20 um at
69% after the tree and repairs, the top to 4,419.68 x 1,262.76 um (5.58 mm2,
aspect 3.5000).

Open after this run
-------------------

* The review of the corridor change found that the SRAM address and mask
  drivers of R11 do not survive the layout's repair: 134 of 240 remain, and
  the worst pin slew is 0.87 to 1.24 ns on every SRAM (head 0's odd-line
  addr1[1]: a 685 um net). The SDC's 1.5 ns limit holds, so no check fails,
  but the fix of R11 is not in the layout.
* The rows in the band's gaps and ends lost their taps to the blockages
  (5.05% of the top's rows beyond 15 um from a tap, against 2%).
* Logic depth above 15 levels in the lane's encoder (queue write index) and
  the top's deframer (end counter); both met timing after repair.
