R01: first synthesis and the sizing of RULE_CHECKERS
====================================================

The lane was synthesized at every size of ``RULE_CHECKERS`` from the first
complete RTL, at ss_100C_1v60 with the lane's function-mode SDC and the kit's
technology LEF for the wire estimate.

=================  ======  =========
``RULE_CHECKERS``  Cells   Registers
=================  ======  =========
2                  6,677   1,653
4                  10,838  2,067
5                  12,650  2,261
=================  ======  =========

A rule checker comes to about 1,550 cells, not the 4,000 of the plan's
estimate: the 60 erosion terms map onto compound AND-OR cells, and the
window, outside mask and settings are shared by all checkers. The plan moves
``RULE_CHECKERS`` within 2 to 5 to bring the lane nearest 20,000 cells, so it
is set to 5, the top of the range. No logic was added to reach a size.

With registers kept for the sign-off RTL comparison, the flow's synthesis of
commit 367e583 gives:

=========  ======  =========  ===========
Level      Cells   Registers  Area (um2)
=========  ======  =========  ===========
pic_lane   13,576  2,426      123,335
pic_top    13,013  5,212      187,761 (cells), 3,782,960 with macros and lanes
=========  ======  =========  ===========

So the block has about 67,300 cells (4 x 13,576 + 13,013), about two thirds
of the customer's estimate of 102,000, well inside the locked limits (40,000
a lane, 44,000 at the top). The counts come from the flow's synthesis log
(``cells`` and ``registers`` lines).
