Spare cells
-----------

The production respin carries spare cells at both levels, so that a later
change of the logic can be made in the metal layers alone. They stand in
groups, each group a fixed mix of gates, two scan flops and a tie cell, and
every register of the level lies within 150 um of a group's centre. We measure
that as the Manhattan distance from the register's centre to the mean of the
group's cell centres, because a metal-only change is routed in x and y.

Mix
~~~

We took the mix from the two changes that this block has already needed: the
isolated-pixel class in the lane (92 cells in its functional patch) and the
deframer fix at the top (778 cells). The table counts the cells that each
patch added, by function. Neither patch resized a cell. A group holds 28
cells.

==================  ============================================  ==========  ========  ============
Function            Cells in a group                              Area (um2)  Lane ECO  Deframer fix
==================  ============================================  ==========  ========  ============
inverters, buffers  3 inv_2, 2 buf_2                                    21.3         1           120
NAND, NOR, AND, OR  3 nand2_1, 3 nor2_1, and2_1, nand3_1,                46.3        59           254
                    nand4_1, nor4_1
AOI, OAI            2 a21oi_1, 2 o21ai_1, a22oi_1, o22ai_1                33.8        12           233
XOR, XNOR           xor2_1, 2 xnor2_1                                     26.3         0           130
MUX                 none                                                   0.0         0             0
adders              fa_1                                                  20.0         4            11
flops               2 sdfxtp_1                                            52.6        16            16
ties                conb_1, the group's own tie                            3.8         0            14
total               28                                                   203.9        92           778
==================  ============================================  ==========  ========  ============

The lane's change is the kind that spares are for: a few tens of cells in one
part of the partition, mostly two- and four-input NAND and NOR gates, some AOI gates, a small adder and 16 flops. Its 20
four-input gates are why each group keeps a nand4_1 and a nor4_1 beside the
two-input gates. One group covers 20 of its 92 cells (22%), four groups cover
65 (71%), and eight cover all of it. The flops decide that count, at two a
group, because every register of the design is a scan flop of 26.3 um2 and we
did not want them to take more than a quarter of a group's area. The lane's
patch cells were placed over about 560 x 120 um, and in the trial placement
below eight groups lie within 300 um of their centre.

The deframer fix adds many XOR and XNOR gates, OAI gates and inverters, which is why a group holds three XOR-type gates, six
AOI and OAI gates and five inverters and buffers. One group covers 28 of its
778 cells (3.6%). A change of that size is beyond any spare budget in one
neighbourhood. The 55 groups of the top together hold enough cells of every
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
~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~

The groups are placed after global placement and before detailed placement.
We cover the registers by a greedy choice over candidate centres on a grid of
an eighth of the reach, on the standard-cell rows and clear of the SRAMs, the
lanes and the placement blockages. Registers that fewest candidates reach are
taken first, and a group whose registers all lie within reach of other groups
is dropped at the end. The cover aims at 85% of the reach, because detailed
placement and timing repair still move the registers by up to about 20 um.
Global placement leaves some registers of the top over an SRAM or a lane, and
we count them at the nearest row outside it, where the detailed placer puts
them. Each group is packed around its centre and legalized by the detailed
placer, and then locked, because timing repair after the clock tree moves
unlocked cells that it may not otherwise touch and took unlocked groups apart
across the lane.

A trial on the global placement of release 1.0, run through detailed
placement and the clock tree stage, gave the figures below. They are estimates
until the respin's own layout gives its figures. Shares are taken at detailed
placement, of each level's standard-cell area with fill, tap and decap cells
left out.

=====  ======  =====  ==========  =====  =================
Level  Groups  Cells  Area (um2)  Share  Farthest register
=====  ======  =====  ==========  =====  =================
lane       18    504       3,671   2.4%           131 um
top        55  1,540      11,217   4.8%           133 um
=====  ======  =====  ==========  =====  =================

The top needs three times as many groups for about twice as many registers,
because its registers lie along two channels 4.4 mm long and in the gaps of
SRAM row S, where one group reaches few of them.
