R02: trial floorplan and outline
================================

The outline was computed from the areas of the flow's first synthesis and
placement (commit 367e583), both ways that the plan names.

By the requirements' formula
----------------------------

The formula adds the macros to the cells at their target utilizations:

=============================================  ============
Part                                           Area (mm2)
=============================================  ============
ten 512 x 32 SRAMs (683.1 x 416.54 um)         2.845
the 256 x 32 FIFO SRAM (479.78 x 397.5 um)     0.191
four lanes at 60% (1,063.52 x 225.76 um each)  0.960
top cells, 0.1878 mm2 at 54%                   0.348
total                                          4.344
=============================================  ============

At an aspect of 3.5 that is 3,899 x 1,114 um. Row N alone is six 683.1 um
SRAMs and five 30 um gaps, 4,249 um, so this outline cannot hold the plan's
arrangement (finding R8).

Smallest outline that holds the arrangement
-------------------------------------------

The floorplan script takes the least die width that holds row N with its side
margins and still gives four lanes in one band their area at 60%, with the
height set by the aspect. That came to 4,394.84 x 1,255.62 um (aspect 3.5001,
5.518 mm2), under the 7 mm2 limit. The lane band is 225.76 um tall and each
lane 1,063.52 um wide.

The top's utilization is then its cells over the core less the SRAMs and the
lanes: 0.1878 mm2 over 1.191 mm2, 15.8% against the 54% of the formula. This
is the shortfall that the plan foresaw. It is listed as a miss
(``top_utilization`` in the pending list) until three arrangements have been
compared.

Placement
---------

Both levels were placed through detailed placement with ideal clocks:

=========  ===================  ==========  ==========  ============  ========
Level      Outline (um)         Setup WNS   Setup TNS   Hold WNS      Util.
=========  ===================  ==========  ==========  ============  ========
pic_lane   1,063.52 x 225.76    +0.923 ns   0           -0.007 ns     65.2%
pic_top    4,394.84 x 1,255.62  +0.799 ns   0           +0.030 ns     15.8%
=========  ===================  ==========  ==========  ============  ========

Setup is at ss_100C_1v60 and hold at ff_n40C_1v95, from the detailed-placement
log (``Placed timing`` line). Before timing repair was added to the placement
stage, the top missed by 0.6 to 0.85 ns on the lanes' scan outputs, which run
3 to 4 mm to the west pins, and in the deframer and the record merger; the
repair closed both. The lane's hold miss at its inputs is left to hold repair
after the clock tree. The worst lane path runs from the encoder's stripe-end
flag through the queue's write index to an entry's data (7.4 ns before the
path's end).
