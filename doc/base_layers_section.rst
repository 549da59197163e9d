Base layers
-----------

The production respin carries spare cells, so that a later logic change can be
made in metal alone and the base masks can be reused. The base layers are
those that such a change must leave alone. In sky130hd they are every layer up
to li1: the wells, diffusion, implants, poly, licon1 and li1, with the mask
adjustments and area markers drawn on them. mcon, met1 to met5 and the vias
between them, with their pin and label datatypes, belong to the metal change.
Names and numbers are those of the kit's KLayout layer properties (SkyWater
130nm technology).

.. list-table::
   :header-rows: 1
   :widths: 16 20 30 34

   * - Mask
     - Drawing
     - Pin and marker
     - Mask adjustment (add, drop)
   * - dnwell
     - 64/18
     -
     - cdnm 110/21, 110/22
   * - nwell
     - 64/20
     - nwell.pin 64/16
     - cnwm 109/43, 109/42
   * - pwell
     - 64/44
     - pwell.pin 122/16, pwelliso.pin 44/16
     -
   * - diff, tap
     - 65/20, 65/44
     - diff.pin 65/16, tap.pin 65/48
     - cfom 22/21, 22/22
   * - nsdm
     - 93/44
     -
     - cnsdm 29/21, 29/22
   * - psdm
     - 94/20
     -
     - cpsdm 31/21, 31/22
   * - lvtn
     - 125/44
     -
     - clvtnm 25/43, 25/42
   * - hvtp
     - 78/44
     -
     - chvtpm 97/43, 97/42
   * - hvtr
     - 18/20
     -
     - chvtrm 98/43, 98/42
   * - hvntm
     - 125/20
     -
     - chvntm 38/21, 38/22
   * - ldntm, hvi, vhvi
     - 11/44, 75/20, 74/21
     -
     -
   * - tunm
     - 80/20
     -
     - ctunm 96/21, 96/22
   * - poly
     - 66/20
     - poly.pin 66/16, poly.short 66/15, poly.model 66/83
     - cp1m 33/43, 33/42
   * - npc
     - 95/20
     -
     - cnpc 44/43, 44/42
   * - rpm, urpm
     - 86/20, 79/20
     -
     - crpm 53/43, 53/42
   * - licon1
     - 66/44
     - licon1.pin 66/58
     - clicm1 106/43, 106/42
   * - li1
     - 67/20
     - li1.pin 67/16
     - cli1m 115/43, 115/42
   * - area markers
     -
     - areaid.core 81/2, areaid.standardc 81/4, areaid.diode 81/23
     -

The area markers are on no mask, but they select the rules and the mask
preparation for what lies under them (the SRAM core, the standard cells,
diodes), so they are held with the base.

li1 is base and mcon is not, because of how the cells' pins are reached. In
sky130_fd_sc_hd a signal pin is an li1.pin shape (67/16) over li1 (67/20),
with its name as a text on li1.label (67/5). The router uses met1 to met5 and
reaches a pin with an L1M1_PR via, whose li1 square is the 0.17 um square of
its mcon cut. In the release 1.1 top every one of the 356,080 li1 squares of
these vias lies inside the cells' own li1, so routing adds nothing to the li1
mask, while every connection to a pin is a new mcon. A metal-only change
therefore needs mcon but never li1. Six cells of the kit have a signal pin on
met1 (mux2_8, fah_1, fahcin_1, fahcon_1, a211oi_4 and macro_sparecell), and
none of them is placed in this design.

Note that the cells draw met1 too. Every cell has its VPWR and VGND rails on
met1, and 131 of the kit's 446 cells draw met1 inside as well. In the release
1.2 top that is 16,099 of the 278,164 cell instances, nearly all of them the
scan flops (``sky130_fd_sc_hd__sdfxtp_1``, 15,286) and the clock gates. This
met1 and the cells' own mcon stay as drawn as long as the cells stay, and the
router treats them as obstructions, so they do not make met1 or mcon a base
layer.

Text labels are not compared, because they are on no mask. Neither are the
place-and-route boundary (235/4, 235/0), the cells' boundary (236/0) and the
placement blockages of the DEF, which the GDS merge writes on 14/0.

The check
~~~~~~~~~

``scripts/gds_base_layers.py A.gds B.gds [--top NAME]`` flattens both top
cells in tiles, takes A not B and B not A on every base layer, and reports the
area and number of the differences per layer. It exits 0 when every base layer
is identical, 1 on any difference, and 2 when it cannot run (an unreadable
file, a missing top cell, or no base layer in either file).
