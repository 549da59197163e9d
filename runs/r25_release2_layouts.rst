R25: release 2.0's layouts
==========================

Both levels laid out again from synthesis of the shipping sources in
``build/v2`` (``make v2-flow``, four threads), with the tree of the
specification (Release 2.0) and the spare cells. Each failure on the way and
its fix, in the order met:

* **The lane's pins moved.** The first whole sign-off of ``pic_lane_v2``
  failed ``frozen``: 178 pins and 170 places in the pin order differed from
  release 1.3, because placing the pins from a new netlist orders them anew.
  The floorplans of release 2.0 now copy every signal pin's layer, shape and
  place from release 1.3's DEF (``flow/frozen_pins.tcl``), and the next runs
  passed ``frozen`` at both levels.
* **A lane scan input short of setup.** With the spare cells in, a port hold
  buffer on ``scan_in[0]`` took its first flop, early in the tree, 0.11 ns
  short at ss. A scan input whose hold is not negative and whose setup has
  less than the margin and a buffer to spare now keeps the hold it has.
* **SRAM read clocks.** Balancing the roots to within 0.30 ns also took the
  SRAM read clocks to within 0.30 ns of their capture flops, and one came out
  0.254 ns away against 0.20. They have their own step of 0.10 ns again.
* **Antenna faults at SRAM clock pins.** Two read clock nets reached their pins
  from met5, and one via4 holds 10.67 times the pin's gate area against the
  rule's 6. A diode does not help a via's ratio. The top's clock nets now stay
  on met3 and met4 and the SRAM clock nets take the default rule, and no
  antenna fault is left.
* **Clock slew.** A gated net of the pass-through came out at 0.31 to 0.33 ns
  at ss with the relaxed aims of a trial, and again when trunk runs were
  1,200 um; the aims are release 1.3's and the runs 600 um.
* **A write clock out of balance.** A region at a write port held only an SRAM
  clock pin, so its root had no registers to be balanced by, and the pin came
  1.2 ns early. A root without registers is balanced by its SRAM pins.
* **Nets across the lane band.** Spares placed at detailed placement pushed
  cells at the band's edges across it: 186 data nets crossed against the
  plan's 96. Placed at global placement, after each cell is on its side, 112 to 125
  cross in the layouts that followed. Trial placements without spares gave 121, and without the SRAM
  corner factors in the layout 75, so the factors, which the layout must take,
  draw logic to the band's edges. The layout routes with no overflow and no
  router DRC. The floorplan check lists it as open
  (``floorplan/pic_top_v2/band/crossings``).
* **Spares out of reach.** Placed right after global placement, seven of the
  top's registers later moved out of reach of any group, up to 201 um. The
  groups are now placed once the cells are on their sides, and the cover aims
  at 80% of the reach.

The release 1.x layouts rebuilt byte for byte from the changed stage scripts:
a clone of commit 222ca6b built with ``make flow eco-lane fix-top`` gave the
same DEF, GDS and Liberty files as this build.

Results on the final layouts (commit 81e7b93, ``make v2-flow v2-own-checks``):

=======================================  ==================  ==================
Figure                                   pic_lane_v2         pic_top_v2
=======================================  ==================  ==================
setup WNS, ss (flow extraction)          +0.117 ns           +0.644 ns
hold WNS, ff                             +0.034 ns           +0.114 ns
mean insertion, ss / tt / ff             2.54 / 1.39 /       4.69 / 2.58 /
(midway between early and late)          0.92 ns             1.71 ns
spare groups, cells, area, share         18, 504, 3,671      62, 1,736, 12,645
                                         um2, 2.3%           um2, 4.4%
farthest register from a group           135 um              126 um
router DRC, antenna faults               0, 0                0, 0
data nets across the lane band           n/a                 112 (open)
=======================================  ==================  ==================

Own checks, all passed but the two open rows: flat timing in all four
placements (setup +0.322 ns at ss, hold +0.105 ns at ff, every lane budget
held), the clock check at every corner and mode, the SRAM margins (+1.239 ns
setup at ss, +0.193 ns hold at ff; read data captured up to 2.31 ns after the
falling edge at ss and 3.23 ns at tt), the frozen floorplan against release
1.3 (15 macros in place, 28,153 lines of supply wiring alike at the top, 8,737
in the lane), the spare tables, the equivalence proof of both final netlists
against the RTL, scan shift through all 24 chains (886 cycles) and the reset
simulation (12 runs, signature a92765598a700856).

Before the last two changes of the tree (the roots 0.15 ns ahead of the lanes
rather than 0.30 ns, and a register slew aim of 0.22 ns rather than 0.25 ns)
flat timing failed: with the roots 0.30 ns ahead, three inputs of lane 0
(``ref_valid``, ``win_centre_start``, ``win_first``) came in up to 0.043 ns
earlier than their budget of 0.0 ns at ff.

The equivalence proof of the top pairs registers one to one and takes the
copies of a clock gate as its gate (``cloned_gates: allow``), with the control
rule off, so glitches on clocks and resets are not looked for there. Without
those settings it stopped undecided on the gate copies. The sign-off
command's ``equiv`` and ``rtl`` checks pass on the same netlist without any
setting (run R27).
