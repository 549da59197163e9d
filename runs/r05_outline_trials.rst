R05: three SRAM arrangements for the outline
============================================

The top's utilization (its cells over the core less the SRAMs and the lanes)
was 15.0% against the 54% of the requirements' formula. The plan lists the
shortfall as a miss once three arrangements have been tried. Each was run as
a real trial floorplan of the top with the routed lane of R03 (commit
9631480, setting ``sram_arrangement``), through detailed routing.

The fixed areas are 3,036,097 um2 of SRAMs and 954,617 um2 of lanes; the
top's cells take 188,960 um2.

============  ===================  ========  ======  ===========  =========  ==================  =====================
Arrangement   Die (um)             Area      Aspect  Top util.    Crossing   Global-route        Detailed route
                                   (mm2)                          nets       overflow at end
============  ===================  ========  ======  ===========  =========  ==================  =====================
planned       4,419.68 x 1,262.76  5.581     3.5000  15.0%        324        none                0 DRC
south_tiles   4,848.86 x 1,385.16  6.716     3.5006  8.0%         513        3 edges short       0 DRC, 4 antenna nets
compact       4,319.86 x 1,234.20  5.332     3.5001  18.6%        412        145 edges short     3 spacing, 18 antenna
============  ===================  ========  ======  ===========  =========  ==================  =====================

* planned: REF01 and REF23 in row N with the even-line SRAMs, as the plan
  draws it.
* south_tiles: both tile SRAMs in row S, each between its pair's odd-line
  SRAMs. Row S becomes the widest row, so the die grows, and all 68 tile
  signals cross the lane band to the lanes' north edges; ``ref_`` slack fell
  from 4.5 to 6.5 ns to 3.8 to 4.9 ns.
* compact: REF23 in row S, band ends of 30 um and channels of at least
  50 um. Pair 1's tile signals cross the band, REF23's read-to-capture slack
  fell from 2.54 to 1.08 ns, and both channels overflowed horizontally. It did
  not route clean (930 s of detailed routing against 19 s).

Why 54% is out of reach
-----------------------

54% needs a core of 4.34 mm2, about a 4.02 x 1.15 mm die at an aspect of 3.5.
The lane band alone is 4,219 um wide, and the two SRAM rows and the band are
1,064 um tall before any channel. Upper bounds on the top's utilization:
14.8% with the routed lane as it is and 80 um band ends, 18.3% with 30 um
ends, 21.2% with no ends, 23.1% with lanes redrawn narrower and taller, and
47.5% with channels of zero width, which cannot be built.

The planned arrangement stays. The miss is listed with its figure (15.0%).
