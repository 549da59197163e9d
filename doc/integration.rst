Bowenite-PIC integration notes
==============================

Bowenite-PIC (``pic_top``) is a hard block of 4,419.68 x 1,262.76 um
(5.58 mm2, run R07, frozen since) in sky130hd. It is placed with its long
edges north and south, between the rasterizer on the north side and the
modulator formatter on the south side, and the stripe controller joins it on
the east edge. It holds 11 SRAMs and four copies of the lane partition
``pic_lane``, runs on one clock, ``clk``, and takes one supply pair, ``VPWR``
and ``VGND``. The block routes on met1 to met5, the kit's top metal, so no
chip wiring may cross it.

What is seen at the ports (the beats, packets, records and the reset) is
given in the interface document (Bowenite-PIC interface). These notes give
what the chip needs around the block. They describe the layouts of run R08,
after the lane's ECO those of run R11, after the top's deframer fix those of
run R17, in release 2.0 those of run R25, in release 2.1 that of run R29,
in release 2.2 release 2.1's top with the lane of run R32, in release 2.3
release 2.1's top with the lane of run R35, and in release 2.4 release 2.1's
top with the lane of run R38, which all keep the same pins, outline and
abstract. The views to take are release 2.4's (see Release 2.4).

Pins
----

Signal pins are on met2 on the north and south edges and on met3 on the east
and west edges. The floorplan places the lanes west to east at x = 100.28,
1,162.42, 2,224.56 and 3,286.70 um, each 1,032.24 um wide with 29.90 um
between them (run R06), and keeps the pins of head ``h`` within the span of
lane ``h``. The positions below are those of the layout of run R08, and the
abstract gives every pin's own.

.. list-table::
   :header-rows: 1
   :widths: 18 36 8 8 30

   * - Interface
     - Ports
     - Edge
     - Layer
     - Position
   * - Rasterizer
     - ``rast{h}_pixels[7:0]``, ``rast{h}_valid``, ``rast{h}_line``,
       ``rast{h}_stripe``, ``rast{h}_packet`` (48 pins)
     - north
     - met2
     - over lane ``h``
   * - Formatter
     - ``fmt{h}_pixels[7:0]``, ``fmt{h}_valid``, ``fmt{h}_line``,
       ``fmt{h}_stripe``, ``fmt{h}_packet`` (48 pins)
     - south
     - met2
     - under lane ``h``
   * - Clock and reset
     - ``clk``, ``rst_n``
     - north
     - met2
     - middle of the edge, x = 2,210.07 and 2,211.91 um, over the channel
       between lanes 1 and 2
   * - Stripe controller
     - ``defect_data[31:0]``, ``defect_valid``, ``defect_ready``
     - east
     - met3
     - y = 436.90 to 481.78 um, beside the FIFO
   * - Test
     - ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - west
     - met3
     - y = 41.14 to 1,221.62 um
   * - Supply
     - ``VPWR``, ``VGND``
     - all
     - met5
     - ring and straps (see Supply)

Clock
-----

``clk`` runs at 110 MHz (9.0909 ns) in function mode and at 25 MHz (40 ns)
in scan shift. It enters at the middle of the north edge and drives one tree
for the whole block, with taps at the four lanes' clock pins and at the top's
register groups. The top's registers are balanced to the insertion delay
inside the lanes. For the chip's clock tree the block is one sink with a
large insertion delay. The Liberty views give it as the clock tree path of
``clk`` (``min_clock_tree_path`` and ``max_clock_tree_path``), and the chip's
registers that talk to the block must be balanced against that delay, not
against the pin.

==============  ================================  ================================
Corner          Mean insertion delay at the       Largest distance of a register
                top's registers                   from that mean
==============  ================================  ================================
ss_100C_1v60    5.35 ns (run R08)                 0.27 ns (run R08)
tt_025C_1v80    2.94 ns (run R08)                 0.17 ns (run R08)
ff_n40C_1v95    1.95 ns (run R08)                 0.12 ns (run R08)
==============  ================================  ================================

The port budgets below count from that mean arrival, so the insertion delay
is not charged to them. The clock check holds every register of the top,
every SRAM clock pin and the registers of each lane within 0.50 ns of the
mean at every corner, so a port register can launch or capture up to 0.50 ns
away from the edge that the budgets assume. Inside the lane the
window is 0.30 ns around the lane's own mean. In the SDC views the mean
appears as the clock pin of the register nearest to it (``-reference_pin``).

Both modes take 0.27 ns of setup and 0.05 ns of hold uncertainty, 5% on-chip
variation on cells and wires, a transition limit of 1.5 ns, and 0.30 ns on
clock paths. Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every
output drives 20 fF.

Port budgets
------------

A budget is the share of the period that lies outside the block, counted
from the mean clock arrival. For an input it is the latest (late) and
earliest (early) time at which the chip's path may bring a new value to the
pin. For an output it is the time that the chip's path takes from the pin to
its capturing register, setup or hold included. The function-mode inputs
and outputs (``rast``, ``fmt``, ``defect`` and ``rst_n``) are registered at
their pins.

.. list-table:: Top (``pic_top``), late / early in ns
   :header-rows: 1
   :widths: 46 27 27

   * - Ports
     - Function, 9.0909 ns
     - Scan shift, 40 ns
   * - ``rast{h}_*`` (in)
     - 3.6 / 0.0
     - 16.0 / 0.0
   * - ``fmt{h}_*`` (out)
     - 4.1 / 0.0
     - 16.0 / 0.0
   * - ``defect_ready`` (in)
     - 4.5 / 0.0
     - 16.0 / 0.0
   * - ``defect_data``, ``defect_valid`` (out)
     - 4.5 / 0.0
     - 16.0 / 0.0
   * - ``rst_n``, ``scan_en``, ``scan_in`` (in)
     - 3.6 / 0.0
     - 16.0 / 0.0
   * - ``scan_out`` (out)
     - 4.1 / 0.0
     - 16.0 / 0.0

The lane's budgets count from the lane's own mean clock arrival. Every lane
input but the scan inputs comes from a top register and every output but the
scan outputs goes to one. The scan ports run straight to the top's west pins,
so they carry the top's own budget and the wire across it. One set of budgets
serves all four copies, and flat timing across both levels checks every lane
port against it in each placement.

.. list-table:: Lane (``pic_lane``), late / early in ns
   :header-rows: 1
   :widths: 46 27 27

   * - Ports
     - Function, 9.0909 ns
     - Scan shift, 40 ns
   * - ``win_*``, ``ref_*``, ``cfg_*``, ``rec_credit``, ``rst_n``,
       ``scan_en`` (in)
     - 5.0 / 0.0
     - 16.0 / 0.0
   * - ``rec_valid``, ``rec_data`` (out)
     - 5.0 / 0.0
     - 16.0 / 0.0
   * - ``scan_in`` (in)
     - 7.5 / 0.0
     - 20.0 / 0.0
   * - ``scan_out`` (out)
     - 7.0 / 0.0
     - 20.0 / 0.0

===========================================  =====================  =====================
Timing of the layouts                        ``pic_lane``           ``pic_top``
===========================================  =====================  =====================
setup slack, function mode at ss             +0.051 ns (R08)        +0.310 ns (R08)
hold slack, worst mode and corner            +0.042 ns (R08)        +0.157 ns (R08)
flat timing, setup slack at ss               +0.214 ns (R08)
flat timing, hold slack at ff                +0.113 ns (R08)
least margin of a lane port to its budget    0.034 ns (R08)
===========================================  =====================  =====================

The least margin is that of ``u_lane1``'s scan outputs against their early
budget at ff.

Reset
-----

``rst_n`` is a synchronous reset, active low. It is sampled at every edge of
``clk`` and acts two edges later, and it must stay low for at least 8 cycles,
which clears every pipeline, relay and credit between the levels (Bowenite-PIC
interface, Reset). It is timed as an ordinary input with the 3.6 ns budget
above, so the chip must drive it from a register on ``clk``, with its release
synchronous to that clock. During reset ``defect_valid`` and every
``fmt{h}_valid`` are 0, and the SRAM contents are kept.

Scan
----

Every flop is a ``sky130_fd_sc_hd__sdfxtp`` on one of 24 chains, which are
stitched by location in the layout.

==============  ========================================  =====================
Chains          Path                                      Flops each
==============  ========================================  =====================
0 to 15         chain ``4h+i`` is chain ``i`` of lane     606 or 607 (run R06)
                ``h``, from the west pins straight
                through the lane, with no top flop
16 to 23        the top's own flops, shared between       683 or 753 (run R08)
                channel N and channel S
==============  ========================================  =====================

In scan shift ``scan_en`` is 1 and ``clk`` runs at 25 MHz. Every clock gate
is then open through its test enable, and every SRAM chip select is inactive,
so the SRAM contents are kept. In function mode ``scan_out`` carries the last
flop of each chain and its value is not defined.

Note that both modes hold ``scan_en`` constant by case analysis, so neither
SDC times a change of it. The layout times its own paths over four function
periods (36.4 ns), so it must change at least that long before the next
clock edge.

Supply
------

The block has one supply, ``VPWR`` at 1.80 V (1.60 V at ss, 1.95 V at ff),
and ``VGND``. Its grid has a core ring 5.0 um wide with 1.7 um spacing (met5
on the north and south sides, met4 on the east and west sides, ``VGND``
outside), met5 straps 4.8 um wide across the whole length of the die,
``VPWR`` and ``VGND`` alternating 50 um apart, met4 straps 3.2 um wide at the
same pitch, and met1 rails. The grid joins the SRAMs' met4 rings and the lanes'
met4 straps from met5. The abstract's supply pins are the met5 shapes: the
ring's north and south sides and the straps, whose ends reach to 6.54 um from
the west and east edges.

The chip feeds the block at its ring. Sign-off fed each net at 28 points:
11 on each of the north and south met5 sides, at x = 200, 600, ... 4,200 um,
and 3 on each of the east and west met4 sides, at y = 314, 628 and 942 um.
The chip's grid should join the ring at least there.

The limit of 3% static drop a rail is shared between the levels, because
their drops add: 2% in the top and 1% in the lane. These figures take the
feed points as ideal, so the drop in the chip's grid up to the ring comes on
top of them. They count 8 mW for each SRAM.

============================  =====================  =====================
Supply figure                 ``pic_lane``           ``pic_top``
============================  =====================  =====================
static IR drop, VPWR          0.03% (R08)            1.69% (R08)
static IR drop, VGND          0.05% (R08)            1.40% (R08)
power, workload at tt         28.2 mW (R08)          316.4 mW (R08)
============================  =====================  =====================

After the ECO
-------------

The isolated-pixel class (class 10 of the defect record, interface document)
was taken into the lane as an ECO on the frozen lane of run R08 (run R11).
The lane's outline, pins and pin order are as frozen, and so are the size,
pins and obstructions of its abstract; the antenna areas that the abstract
gives differ on 5 pins (``cfg_data[25]``, ``scan_out[3]``, ``win_first``,
``win_north[26]``, ``win_north[28]``). Its timing views keep every arc, with
values that move by up to +0.332 ns at ss (``cfg_addr[3]``), and the lane's
slow view gives a minimum period of 8.974 ns against 9.091 ns. The top's
layout is unchanged; its GDS holds the ECO lane and its Liberty is written
again with the ECO lane's views. With the ECO lane, the top's setup slack at
ss is +0.214 ns and flat timing gives +0.117 ns of setup at ss and
+0.113 ns of hold at ff (flow extraction, run R12 gives the sign-off
figures). The views after the ECO are in ``build/views/eco`` under the same
names.

After the deframer fix
----------------------

Releases 1.2 and 1.3 ship the isolated-pixel lane in a top whose deframer, tile
reader and line writer were fixed by a functional ECO on the routed top
(specification, Deframer fix (ECO); runs R15 to R17). Nothing changes at the
pins, in the outline, in the port budgets or in the lane: pins, pin order and
outline are held by the sign-off's frozen check, and the lane's layout and
views are those of run R11. The fix changed 951 of the top's 22,250 placed
cells (4.27%).

Records differ from release 1.1 only after framing errors on the
rasterizer ports:

* A stripe whose first lines are cut short, so that its first centre line
  starts while the flush of the stripe before still runs, is numbered and
  set up correctly. The flush stops, and the earlier stripe's stripe-end
  record comes with both flags clear.
* A flush line is suppressed only by errors of its own stripe or by a line
  error of the next stripe during the flush. A cut among a stripe's last
  lines no longer suppresses the next stripe's first centre lines, and no
  flush line is checked with stale beats.
* A burst of tile requests after a cut line no longer leaves a head without
  reference words for the rest of its stripe.
* A stripe that starts during a flush with a line one beat short keeps
  every write of its later lines, where release 1.1 could report false
  defects on them.

The changes act only after framing errors, and the testbench's runs without
them pass on both releases.

===========================================  ===============  ===============  ================
Timing of the fixed top                      Release 1.1 top  Release 1.2      Release 1.3
===========================================  ===============  ===============  ================
setup slack, worst mode at ss                +0.310 ns        +0.095 ns        +0.095 ns
hold slack, worst mode and corner            +0.157 ns        +0.133 ns        +0.133 ns
flat timing, setup slack at ss               +0.117 ns        +0.067 ns        +0.062 ns
flat timing, hold slack at ff                +0.113 ns        +0.113 ns        +0.113 ns
===========================================  ===============  ===============  ================

The release 1.1 column is the top with the isolated-pixel lane (run R12),
release 1.2 is run R17, and release 1.3 is the same layout with the SRAM
corner factors (runs R19, R22). Flat timing
is the flow's own extraction; the other figures are the sign-off's. The
fixed top's registers have a mean clock arrival of 5.37 ns at ss with a
spread of 0.53 ns, against 5.35 and 0.52 ns before. The views after the fix
are in ``build/views/fix``, under the names below: the top's GDS, abstract,
Liberty, netlist, parasitics and constraints with the fixed top, and the
lane's views after its ECO. Release 2.0's replace them.

Release 2.0
-----------

Release 2.0 lays out both levels again from synthesis of release 1.3's RTL,
with a shorter clock tree and spare cells for metal-only changes
(specification, Release 2.0). Pins, pin order, outline, the top's macro
places, channels and supply grid, and the port budgets are release 1.3's:
the sign-off command's frozen check holds the pins, their order and the
outline, and ``make v2-frozen`` the macros and the grid. Records and timing
at the ports are as in release 1.3. Release 2.0's views are in
``build/v2/views`` (``make v2-views``), under the names of Views below; the
views to take are release 2.1's.

Clock
~~~~~

The block is one sink of the chip's tree, with the insertion delay below
(mean arrival at the top's registers, by the sign-off command, run R27).
The Liberty views give it as the clock tree path of ``clk``
(``min_clock_tree_path`` and ``max_clock_tree_path``, with the on-chip
variation), and the chip's registers that talk to the block are balanced
against that delay, not against the pin.

.. list-table:: Mean insertion delay at the top's registers, and the clock tree path of the views
   :header-rows: 1
   :widths: 20 20 20 40

   * - Corner
     - Release 1.3
     - Release 2.0
     - Clock tree path of the 2.0 view, min to max, at a sharp edge
   * - ss_100C_1v60
     - 5.33 ns
     - 4.63 ns
     - 4.40 to 4.82 ns
   * - tt_025C_1v80
     - 2.97 ns
     - 2.58 ns
     - 2.43 to 2.66 ns
   * - ff_n40C_1v95
     - 1.98 ns
     - 1.72 ns
     - 1.60 to 1.77 ns

The clock check holds, at every corner and in both modes, every register of
the top, every SRAM clock pin and each lane's registers within 0.50 ns of the
top's mean, the registers inside a lane within 0.30 ns of the lane's mean,
and each SRAM read clock within 0.20 ns of its capture flops. On release
2.0's layouts (run R25):

.. list-table:: Clock windows of release 2.0, function mode
   :header-rows: 1
   :widths: 16 24 24 22 14

   * - Corner
     - Top registers, min to max
     - Lanes' registers by their view
     - SRAM read clock from its flops
     - Slowest edge in the tree
   * - ss_100C_1v60
     - 4.489 to 4.911 ns
     - 4.708 to 4.820 ns
     - -0.076 to 0.165 ns
     - 0.263 ns
   * - tt_025C_1v80
     - 2.477 to 2.684 ns
     - 2.604 to 2.660 ns
     - -0.016 to 0.096 ns
     - 0.158 ns
   * - ff_n40C_1v95
     - 1.635 to 1.771 ns
     - 1.722 to 1.755 ns
     - -0.008 to 0.059 ns
     - 0.110 ns

The register clock slew at tt is 111.4 ps at the top and 133.3 ps in
the lane, against sign-off's 150 ps.

Power
~~~~~

The sign-off command's power on its workload at tt, each level by its own
run; the top's figures hold its own cells, and its total the lanes and 8 mW
for each SRAM. Release 1.3's figures are those of run R22.

================================  ===========  ===========  ===========  ===========
mW                                Lane 1.3     Lane 2.0     Top 1.3      Top 2.0
================================  ===========  ===========  ===========  ===========
clock network                     5.41         5.33         22.14        25.4
sequential                        9.99         10.12        17.57        17.98
combinational                     13.35        12.37        10.95        10.88
level in all                      28.76        27.83        319.20       319.1
================================  ===========  ===========  ===========  ===========

Spare cells
~~~~~~~~~~~

Each level carries groups of 28 spare cells: 3 inv_2, 2 buf_2, 3 nand2_1, 3
nor2_1, and2_1, nand3_1, nand4_1, nor4_1, 2 a21oi_1, 2 o21ai_1, a22oi_1,
o22ai_1, xor2_1, 2 xnor2_1, fa_1 and 2 sdfxtp_1, with a conb_1 that ties every
input of the group low. Outputs are open. The spare flops are clocked by the
tree like every register and lie on no scan chain, with D, SCD and SCE low.
Every register lies within 150 um (x plus y) of a group's centre. The lane has
18 groups (2.3% of its cell area), the top 62 (4.4%). The tables below are
generated from the final layouts by ``scripts/spare_table.py`` (``make
v2-spares``); a group's cells are named ``spare_G_MASTER_N`` and its tie
``spare_G_tie``.

.. include:: spares_pic_lane.rst

.. include:: spares_pic_top.rst

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change made with the spares may touch mcon, met1 to met5 and the vias
between them. The wells, diffusion, implants, poly, licon1 and li1 are the
base layers, which it must leave as they are (specification, Base layers).
``scripts/gds_base_layers.py`` compares two GDS files on those layers and
exits 1 on any difference: it passed release 1.2's top against itself and
failed it against release 1.1's, whose cells changed, on 11 of the 22 base
layers present (run R26).

SRAM margins of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top takes the SRAM corner factors in every layout stage, so its SRAM
paths were placed, repaired and routed with them. Worst slack by macro and
pin group, as in SRAM margins below (``make v2-sram-margins``, run R25):

.. list-table:: SRAM margins of release 2.0 in function mode (ns), setup at ss and hold at ff, run R25
   :header-rows: 1
   :widths: 22 16 12 12 12 12 12

   * - Macro
     - Read data, setup
     - Address and enables, setup
     - Write data and mask, setup
     - Read data, hold
     - Address and enables, hold
     - Write data and mask, hold
   * - head 0, even lines
     - 2.260 (3.084)
     - 2.689
     - 2.283
     - 4.750
     - 0.285
     - 0.503
   * - head 0, odd lines
     - 2.146 (2.969)
     - 2.643
     - 2.664
     - 4.842
     - 0.219
     - 0.364
   * - head 1, even lines
     - 1.873 (2.687)
     - 3.040
     - 1.470
     - 4.776
     - 0.287
     - 0.442
   * - head 1, odd lines
     - 2.061 (2.880)
     - 2.491
     - 2.575
     - 4.756
     - 0.350
     - 0.325
   * - head 2, even lines
     - 2.141 (2.973)
     - 2.272
     - 1.889
     - 4.704
     - 0.352
     - 0.394
   * - head 2, odd lines
     - 1.513 (2.347)
     - 3.353
     - 2.818
     - 4.936
     - 0.229
     - 0.193
   * - head 3, even lines
     - 1.840 (2.691)
     - 2.021
     - 1.239
     - 4.777
     - 0.231
     - 0.398
   * - head 3, odd lines
     - 1.789 (2.677)
     - 2.699
     - 2.165
     - 4.929
     - 0.225
     - 0.396
   * - tile store, heads 0 and 1
     - 1.711 (2.661)
     - 2.816
     - 4.783
     - 4.741
     - 0.245
     - 0.268
   * - tile store, heads 2 and 3
     - 2.007 (2.829)
     - 3.289
     - 5.186
     - 4.689
     - 0.216
     - 0.270
   * - defect FIFO
     - 1.538 (2.308)
     - 5.107
     - 4.301
     - 4.782
     - 0.202
     - 0.294

Release 2.1
-----------

Release 2.1 changes the top in its metal layers alone (specification,
Release 2.1). A counter dump that arrives while the head's copy of the dump
before is still being sent is now held and sent after it, where release 2.0
did not take it (interface, Counter dump). Nothing else at the ports changes.
The lane is release 2.0's. The top's cells, pins, outline and clock tree are
release 2.0's, which the sign-off command's frozen check holds, and its
abstract is too: ``make dump-abstract`` found the LEF equal byte for byte and
every Liberty arc kept, the largest change of a table entry 0.001 ns. The
views to take are release 2.1's, in ``build/dump/views`` (``make
dump-views``), under the names of Views below, with release 2.0's lane.

Masks
~~~~~

The change needs new masks for mcon, met1, via, met2, via2 and met3. Every
base layer, and via3, met4, via4 and met5, are release 2.0's (``make
dump-masks``, run R29). A chip that holds release 2.0 takes release 2.1 by
those six masks.

Clock, power and scan
~~~~~~~~~~~~~~~~~~~~~

The clock tree is release 2.0's, and the insertion at the top's registers,
the slew and the windows are as in Release 2.0 above (4.63 ns at ss by the
sign-off command, run R30). On the sign-off workload at tt the
block draws 319.07 mW in all (release 2.0: 319.06 mW), of which the top's
clock network 25.42 mW, its other sequential cells 17.99 mW and its
combinational cells 10.88 mW, each within 0.02 mW of release 2.0's (run
R30).

The four ``held`` flops join the top's own chain 20 (the top's chain 4,
which runs through the counters), so it holds 762 flops, four more than in
release 2.0. The top's chains hold 682, 681, 682, 681, 762, 758, 758 and 757
flops, and the scan-shift simulation takes 890 cycles (run R29).

Spare cells after the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change uses 29 spare cells of groups 30 and 32, and leaves 60 of the 62
groups whole. The farthest register now lies 306 um from a whole group,
against 126 um before, in the counters' part of channel S, where groups 30
and 32 stood; the two used groups keep 25 cells between them. The tables are
generated from the final layout by ``scripts/spare_table.py --changed``
(``make dump-spares``).

.. include:: spares_pic_top_dump.rst

SRAM margins of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack of each macro over its pin groups, setup at ss and hold at ff,
release 2.0 (run R25) beside release 2.1 (``make dump-sram-margins``, run
R29). Only the odd-line SRAM of head 2, whose capture flops lie beside group
32, moves by more than 5 ps.

.. list-table:: SRAM margins of releases 2.0 and 2.1 in function mode (ns)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Macro
     - Setup, 2.0
     - Setup, 2.1
     - Hold, 2.0
     - Hold, 2.1
   * - head 0, even lines
     - 2.260
     - 2.262
     - 0.285
     - 0.285
   * - head 0, odd lines
     - 2.146
     - 2.149
     - 0.219
     - 0.219
   * - head 1, even lines
     - 1.470
     - 1.474
     - 0.287
     - 0.287
   * - head 1, odd lines
     - 2.061
     - 2.063
     - 0.325
     - 0.325
   * - head 2, even lines
     - 1.889
     - 1.889
     - 0.352
     - 0.352
   * - head 2, odd lines
     - 1.513
     - 1.427
     - 0.193
     - 0.198
   * - head 3, even lines
     - 1.239
     - 1.243
     - 0.231
     - 0.231
   * - head 3, odd lines
     - 1.789
     - 1.792
     - 0.225
     - 0.225
   * - tile store, heads 0 and 1
     - 1.711
     - 1.713
     - 0.245
     - 0.245
   * - tile store, heads 2 and 3
     - 2.007
     - 2.009
     - 0.216
     - 0.216
   * - defect FIFO
     - 1.538
     - 1.542
     - 0.202
     - 0.202

Release 2.2
-----------

Release 2.2 changes the lane alone (specification, Release 2.2): a line mark
now comes with the first centre beat of every 512-line block of a stripe,
also where the block's first line gives no centre beat and at centre line
65,536 and its multiples (interface, Order and loss of a head's records).
Nothing else at the ports changes. The lane is an ECO of release 2.0's routed
lane, and the top is release 2.1's layout as it stands, with the new lane in
its GDS. The views to take are release 2.2's, in ``build/mark/views`` (``make
mark-views``), under the names of Views below.

Abstract and masks
~~~~~~~~~~~~~~~~~~

The lane's LEF keeps its size, its 185 pins and its obstructions, and only
the antenna figures of ``win_end`` change. Its Liberty keeps every arc; the
largest change of a table entry is 0.289 ns, at ``win_south[18]`` at ss
(``make mark-abstract``, run R32). The top's LEF is release 2.1's. The ECO
adds 55 cells to the lane, removes 9 and resizes 14, so the lane's base
layers and metal change; the top's own cells and wiring are release 2.1's,
whose files release 2.2's build links.

Timing, scan and SRAM pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing with the new lane in all four placements gives +0.327 ns setup
at ss and +0.102 ns hold at ff, and every lane budget of Port budgets holds
(run R32). The lane's chains hold 610, 617, 611 and 611 flops, seven more in
all than release 2.0's; the scan-shift simulation takes 745 cycles in the
lane and 890 at the top.

The clock tree is release 2.0's, with 4.63 ns of mean insertion at the
top's registers at ss (run R33). On the sign-off workload at tt each lane
draws 27.92 mW (release 2.0: 27.83 mW), 5.39 mW of it in its clock network,
and the block 319.45 mW in all (release 2.1: 319.07 mW; run R33).

The SRAMs' address and mask pins are held to a slew of 0.35 ns, by the
top's run-time Liberty, in place of the kit's 0.04 ns, which no sky130hd
driver meets at ss. They reach 0.219 ns at worst at ss by the sign-off
command's extraction (run R32). The SRAM margins are release 2.1's layout's:
+1.243 ns setup at ss and +0.195 ns hold at ff (``make mark-sram-margins``).

Release 2.3
-----------

Release 2.3 changes the lane alone (specification, Release 2.3): a line mark
now comes for every 512-line block that a stripe's count of centre lines
enters, with the window beat 0 of the block's first line, and a stripe past
block 0 names its block again after any stripe end, so that the ends of
short stripes released behind it leave its records placed (interface, Order
and loss of a head's records). Nothing else at the ports changes. The lane
is an ECO of release 2.2's routed lane, and the top is release 2.1's layout
as it stands, with the new lane in its GDS. The views to take are release
2.3's, in ``build/blocks/views`` (``make blocks-views``), under the names of
Views below.

Abstract and masks
~~~~~~~~~~~~~~~~~~

The lane's LEF keeps its size, its 185 pins and its obstructions; against
release 2.0's, whose views the top was laid out with, only the antenna
figures of ``rec_data[20]`` and ``win_end`` change. Its Liberty keeps every
arc, and the largest change of a table entry is 0.289 ns, at
``win_south[18]`` at ss (``make blocks-abstract``, run R35). The top's LEF
is release 2.1's. The ECO adds 141 cells to the lane, removes 36, resizes 47
and moves 7 (295 instances, 1.71% of release 2.2's lane), so the lane's base
layers and metal change; the top's own cells and wiring are release 2.1's,
whose files release 2.3's build links.

Timing and scan
~~~~~~~~~~~~~~~

Flat timing with the new lane in all four placements gives +0.124 ns setup
at ss and +0.104 ns hold at ff, and every lane budget of Port budgets holds
(run R35). The lane's chains hold 610, 618, 619 and 611 flops; the
scan-shift simulation takes 747 cycles in the lane and 890 at the top. The
clock tree is release 2.0's, and the SRAM margins are release 2.1's layout's
(+1.243 ns setup at ss, +0.195 ns hold at ff).

Release 2.4
-----------

Release 2.4 changes the lane alone (specification, Release 2.4): a line mark
never moves a stripe controller by 128 blocks or more, however long the east
link is held, so that the records kept after such a hold are placed; a stripe
whose marks waited while it ran 256 blocks on loses its later records, counted
(interface, Order and loss of a head's records). The interface's rule for
the stripe numbers of merged stripe-end records is stated as the design has
always kept it. Nothing else at the ports changes. The lane is laid out again
from synthesis in release 2.0's floorplan, and the top is release 2.1's
layout as it stands, with the new lane in its GDS. The views to take are
release 2.4's, in ``build/step/views`` (``make step-views``), under the names
of Views below.

Abstract and masks
~~~~~~~~~~~~~~~~~~

The lane's LEF keeps its size, its 185 pins and its 7 obstruction shapes
against release 2.0's, whose views the top was laid out with. The antenna
figures of most pins change, since every wire of the lane is new. Its Liberty
keeps every arc (``make step-abstract``, run R38). At the loads that both
tables share an arc moves by up to about 0.3 ns. The table of
``scan_out[2]`` now reaches 5 pF, since a buf_8 drives that pin, so its last
points lie up to 7 ns above release 2.0's, which end at 0.5 pF. Every mask
of the lane changes. The top's LEF, cells and wiring are release 2.1's,
whose files release 2.4's build links.

Timing and scan
~~~~~~~~~~~~~~~

A buffer at the lane's clock pin keeps the lanes' mean clock arrival in the
top at 4.72 to 4.83 ns at ss and 1.73 to 1.76 ns at ff, as release 2.3's,
to which release 2.0's top tree is balanced. Flat timing with the new lane
in all four placements gives +0.140 ns setup at ss and +0.096 ns hold at ff,
and every lane budget of Port budgets holds, by 0.031 ns at least (run R38).
The lane's chains hold 617, 618, 618 and 618 flops; the scan-shift
simulation takes 746 cycles in the lane and 890 at the top. The SRAM margins
are release 2.1's layout's (+1.243 ns setup at ss, +0.195 ns hold at ff).
The block draws 317.71 mW on the sign-off workload at tt, under release
2.0's aim of 319.2 mW, each lane 27.49 mW (run R39).

SRAM margins
------------

The SRAMs have a Liberty view at tt only. From release 1.3 the top is signed
off with the corner factors of the specification (SRAMs at the slow and fast
corners): the macros' delays times 2.05 and their setup time times 2.72 at
ss, their delays times 0.61 and a hold time of -0.016 ns (from -0.056) at ff.
The table gives the worst slack of each macro and pin group with those
factors, on the fixed top's layout with the flow's extraction (``make
fix-sram-margins``, run R19). A slack is the delay that the macro's clock to
read data (read data) or its setup or hold time (inputs) may gain beyond the
factored view before a path reaches zero. The figure in parentheses is the
longest clock to read data, from the falling edge at the macro's clock pin,
that every path from the macro still captures at ss. Shift mode deselects
every SRAM and is not listed.

.. list-table:: SRAM margins in function mode (ns), setup at ss and hold at ff, run R19
   :header-rows: 1
   :widths: 22 16 12 12 12 12 12

   * - Macro
     - Read data, setup
     - Address and enables, setup
     - Write data and mask, setup
     - Read data, hold
     - Address and enables, hold
     - Write data and mask, hold
   * - head 0, even lines
     - 2.240 (3.085)
     - 0.062
     - 0.090
     - 4.788
     - 0.318
     - 0.367
   * - head 0, odd lines
     - 2.436 (3.304)
     - 1.590
     - 2.397
     - 4.772
     - 0.249
     - 0.237
   * - head 1, even lines
     - 2.348 (3.181)
     - 0.693
     - 0.764
     - 4.801
     - 0.361
     - 0.563
   * - head 1, odd lines
     - 2.034 (3.019)
     - 0.641
     - 1.660
     - 4.830
     - 0.340
     - 0.443
   * - head 2, even lines
     - 2.183 (2.992)
     - 0.444
     - 0.740
     - 4.842
     - 0.341
     - 0.457
   * - head 2, odd lines
     - 1.835 (2.718)
     - 0.449
     - 0.608
     - 4.908
     - 0.194
     - 0.276
   * - head 3, even lines
     - 2.012 (2.914)
     - 0.419
     - 0.395
     - 4.857
     - 0.313
     - 0.627
   * - head 3, odd lines
     - 1.542 (2.355)
     - 0.616
     - 0.212
     - 4.840
     - 0.211
     - 0.240
   * - tile store, heads 0 and 1
     - 1.701 (2.518)
     - 2.987
     - 5.382
     - 4.787
     - 0.215
     - 0.399
   * - tile store, heads 2 and 3
     - 1.999 (2.864)
     - 2.699
     - 5.759
     - 4.800
     - 0.324
     - 0.403
   * - defect FIFO
     - 1.434 (2.167)
     - 3.587
     - 4.169
     - 4.858
     - 0.247
     - 0.305

The least margin is 0.062 ns at ss, on the address and enables of head 0's
even-line buffer; with the view's 10% it was 0.240 ns (run R19, same
layout). Sign-off's own extraction, which also removes the clock's
reconvergence pessimism, puts the worst SRAM path at +0.201 ns (head 3's
odd-line buffer). At ff the least margin is 0.194 ns, on the address and
enables of head 2's odd-line buffer. Read data may leave the macro as early
as it likes: their hold slack exceeds the whole clock to read data.

The macro's simulation model gives read data 3 ns after the falling edge at
tt. Scaled by 2.05 that is 6.15 ns at ss, which no macro meets here: the
layout captures read data at ss only up to 2.17 ns (defect FIFO) to 3.30 ns
(head 0, odd lines) after the falling edge. At tt the layout captures up to
3.17 ns, so the model's 3 ns itself is captured there, with 0.17 ns to spare
(run R19). A macro as slow as the model at ss would need its read data
captured a cycle later. Every line-buffer and tile SRAM is read every cycle,
so that would take a second set of macros read on alternate cycles, which the
frozen outline cannot hold, or views characterised at ss that show the macro
within 2.17 ns. This is an open item.

Views
-----

``make dump-views`` writes release 2.1's hand-off views into
``build/dump/views``, ``make v2-views`` release 2.0's into
``build/v2/views``, and ``make views`` those of the earlier releases into
``build/views``. Each Liberty
view is written in a session of its own corner, from the function-mode
constraints without the input drivers and with ``scan_en`` free, so that one
view serves both modes. Its arcs count from the ``clk`` pin and include the
insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - File
     - Contents
     - Corner
   * - ``pic_top.gds``, ``pic_lane.gds``
     - layout, the top's with the lanes, the SRAMs and the cells merged in
     -
   * - ``pic_top.lef``, ``pic_lane.lef``
     - abstract: outline, pins and blockages
     -
   * - ``pic_top_ss_100C_1v60.lib``, ``pic_lane_ss_100C_1v60.lib``
     - timing model
     - ss, 1.60 V, 100 C
   * - ``pic_top_tt_025C_1v80.lib``, ``pic_lane_tt_025C_1v80.lib``
     - timing model
     - tt, 1.80 V, 25 C
   * - ``pic_top_ff_n40C_1v95.lib``, ``pic_lane_ff_n40C_1v95.lib``
     - timing model
     - ff, 1.95 V, -40 C
   * - ``pic_top.v``, ``pic_lane.v``
     - routed netlist, the top's with the lanes and the SRAMs as cells
     -
   * - ``pic_top_CORNER.spef``, ``pic_lane_CORNER.spef``
     - extracted parasitics, with the kit's largest, nominal and least RC
       for ss, tt and ff
     - each corner
   * - ``pic_top.func.sdc``, ``pic_top.shift.sdc``, and the lane's
     - constraints of each mode
     - resolved at ss
   * - ``pic_flat_timing.txt``
     - flat timing across both levels: a summary of each session, the lane
       ports against their budgets in all four placements, and the worst
       paths
     - function and shift, ss and ff

The constraints are written as they read at ss, so from release 1.3 the
top's carry the SRAMs' ss factors. Timing at ff takes the ff factors
instead: early delays times 0.61 on the macros, and on their clock pins
0.090 ns of hold uncertainty with the clock's 0.27 ns of setup uncertainty,
since an uncertainty on a pin takes the place of the clock's in the
sign-off's timer (SRAM margins, above). The top's Liberty
views were each written with their own corner's factors.

The top's parasitics cover its own nets. The lanes' come from
``pic_lane_CORNER.spef``, read once for each instance (``u_lane0`` to
``u_lane3``), as flat timing reads them.

The SRAMs have a typical model only (1.8 V, 25 C). Up to release 1.2 every
corner used it with a derate of 10% on their delays; from release 1.3 the
shipping top's views and constraints take the corner factors above. Every
figure that rests on the model is an estimate: the top's timing on paths to
and from the SRAMs at ss and ff, in its sign-off and in flat timing alike.
The SRAMs' power is not computed but taken as 8 mW each, so the top's power
and IR drop are estimates too.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Item
     - Figure
     - Run
   * - Mean insertion at the top's registers in release 2.0, against 4.0 ns
       at ss
     - 4.63 ns at ss (5.33 in release 1.3); the lanes' own trees and the
       trunk to their pins bound it
     - R24, R27
   * - The top's clock power in release 2.0, against 16 mW
     - 25.4 mW on the workload at tt (22.1 in release 1.3); the block in all
       319.1 mW against 319.2
     - R24, R27
   * - Data nets across the lane band in release 2.0
     - 112 against the plan's 96, with the SRAM corner factors in the
       layout; routed with no overflow and no DRC
     - R25
   * - Top utilization, against 54% at RTL freeze
     - 20.5% of the core beside the macros in the final layout (17.8% after
       placement, 16.5% at the floorplan); 21.4% after the deframer fix. The
       SRAM rows set the outline, which the top's cells cannot fill, and
       three arrangements were tried.
     - R05, R08, R17
   * - Surviving mutants at the top that no test kills and no whole proof
       covers
     - 2 of the fixed top's draw: the lane's line-mark and first-beat terms
       (every link of their split proofs passes but one each, which is
       undecided). A third, a term of the line writer's hold condition,
       is killed by ``held_write``
     - R13, R17, R21
   * - Releases 1.0 and 1.1 (``pic_top``, ``pic_top_eco``) keep the
       deframer, tile reader and line writer faults
     - ``hidden_start`` and ``suppression_end`` fail in their sign-off
       (SIGNOFF OPEN); ``flush_cases``, ``flush_reset``, ``flush_random``
       and ``write_buffer`` fail on them too
     - R14, R15
   * - SRAM timing and power
     - estimates from the typical model, scaled by the corner factors from
       release 1.3, and 8 mW a macro, as above
     - R19
   * - A counter dump that meets the head's previous dump in flight, in
       releases 1.0 to 2.0
     - not taken; release 2.1 holds it and sends it after the dump before,
       and five bench runs check that
     - R20, R30
   * - Spare cells after release 2.1's change
     - the farthest register lies 306 um from a whole group, against the
       150 um that the groups were placed for; group 35, which would have
       kept 203 um, needed more buffers beside the counters than the groups
       there hold
     - R29
   * - Held counter dumps in the bench
     - a held copy's counts are predicted exactly where the east link is
       never held; where it is held, index 4 is checked in a window, and no
       random run meets a held dump
     - R30
   * - SRAM read data as slow as the macro's simulation model
     - 3 ns after the falling edge at tt, 6.15 ns scaled to ss, against 2.17
       ns that the layout captures at ss: not met, see SRAM margins
     - R19
