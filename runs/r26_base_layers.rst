R26: the base-layer check of a metal-only change
================================================

``scripts/gds_base_layers.py`` compares two GDS files on the base layers of
the specification (Base layers): it flattens both top cells in tiles of
200 um and takes A not B and B not A on each layer. We ran it on release
1.2's top (``build/fix/pic_top/final.gds``) against itself, and against
release 1.1's top (``build/eco/pic_top/final.gds``), from which the deframer
fix added, removed, resized and moved cells. Both runs took three threads.

::

   $ scripts/gds_base_layers.py build/fix/pic_top/final.gds build/fix/pic_top/final.gds
   BASE LAYERS IDENTICAL on all 22 layers present        exit 0, 256 s, 0.82 GB

   $ scripts/gds_base_layers.py build/fix/pic_top/final.gds build/eco/pic_top/final.gds
   layer            gds   A not B um2  count  B not A um2  count
   nwell.pin      64/16        21.787   1418       21.732   1234
   pwell.pin     122/16        22.698   1481       20.046   1205
   diff.drawing   65/20      2555.551   2152       89.346    160
   psdm.drawing   94/20        10.947     21      116.739    168
   poly.drawing   66/20      1448.488   2915       78.730    333
   poly.short     66/15         0.346     16        0.000      0
   npc.drawing    95/20       865.429    713       30.956     78
   licon1.drawing 66/44       470.065  16426       29.108   1168
   li1.drawing    67/20      2405.229   7603      118.981    770
   li1.pin        67/16       136.598   4759       11.056    414
   areaid.diode   81/23         1.739      4        0.000      0
   BASE LAYERS DIFFER on 11 of 22 layers                  exit 1, 250 s, 0.82 GB

The other 11 layers present, nwell and the standard-cell area among them, are
alike, since the fix kept the rows. Tiles of 150, 400 and 1,000 um took 256 to
286 s and gave the same figures.

On small files cut from the lane's GDS, a copy with an extra met1 strip and
an mcon square passed (exit 0), a copy with one extra li1 square of 0.17 um
failed (0.024 um2, one shape, exit 1), and a file that is no GDS, a missing
file, a top cell that does not exist and a GDS with met1 alone each ended
with exit 2. These small files are not kept.

Not checked: text labels, which lie on no mask, and the boundary and
blockage layers that the GDS merge writes. The choice of li1 as a base layer
holds while the router's lowest layer is met1.
