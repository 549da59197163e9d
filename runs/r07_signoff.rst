R07: whole sign-off of both levels
==================================

``signoff run`` on each level, lane first, every check, with ``--record``.
The lane ran on commit e110d26 (14.7 minutes, 4 cores); the top on commit
00509eb (12.6 minutes, 7 cores), with the lane's layout unchanged byte for
byte between the two.

::

   SIGNOFF PASS pic_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pic_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Failed runs on the way
----------------------

The top took three whole runs before this one.

* Its netlist reader refused the final netlist twice, since a layout step had
  given a new cell and its net the same name: first the split clock drivers,
  then the SRAM drivers' tie cells. Both now name their nets apart.
* ``slack``: ``hold/func/ff_n40C_1v95: -0.001613 ns``, ``rast1_pixels[1]`` into
  its pass-through register, after repair at a 0.10 ns hold margin. The top's
  margin is now 0.20 ns: hold +0.149 ns.
* ``electrical``: ``rebuffer3443/Y 1.551 ns (at most 1.498)`` and
  ``antload81/A 1.552 ns (at most 1.5)``, one capacitance over: hold buffers
  and antenna loads came after the design repair. The top's design repair
  keeps a 15% margin now.
* ``ir``: ``drop/VPWR: 2.1126 % (at most 2), 38 mV at u_lane1``. The lanes
  draw their current through the top's met5 straps, which run the die's
  length; 4.8 um straps in place of 3.2 um gave 1.70%.
* The wider straps moved the tree, and one gated branch's root net came out
  at 0.335 ns against the SDC's 0.30 ns clock-path limit in the project's own
  clock check; the top's tree nets are now upsized and split to lower aims.

Figures
-------

===================================  ===============  ===============
Figure                               pic_lane         pic_top
===================================  ===============  ===============
setup slack (worst mode and corner)  +0.097 ns        +0.247 ns
hold slack                           +0.015 ns        +0.149 ns
clock latency / skew (ss)            2.74 / 0.16 ns   5.05 / 0.62 ns
clock slew at registers (tt)         121 ps           103 ps
port skew                            0.085 ns         0.319 ns
power (workload, tt)                 28.5 mW          310.5 mW
static IR drop                       0.05% (1%)       1.70% (2%)
lines / branches covered             98.4% / 96.5%    99.5% / 99.1%
mutants caught, all / control        93% / 85%        93% / 95%
cells, synthesis / placed            13,589 / 16,751  13,036 / 19,581
utilization (cells, taps, macros)    70.2%            80.8%
die                                  1,032.24 x       4,419.68 x
                                     231.20 um        1,262.76 um
router / DRC markers                 0 / 0            0 / 0
===================================  ===============  ===============

The top's power includes 267.5 mW of macros: 8 mW for each SRAM, and each
lane copy at its own run's power. The goals of the top pass: 32.0 pixels a
cycle, a pass-through of 3 cycles, 5.58 mm2 and an aspect of 3.5000.

What the command does not judge is run by the project's own scripts: flat
timing across both levels passes in both modes on these layouts (function
mode at ss: setup +0.256 ns, hold +0.499 ns; hold at ff +0.100 ns),
the scan-shift and reset simulations pass, and the floorplan check passes
except the top's utilization (16.2% placed against 54%), which is listed.

Flat timing, function mode at ss (excerpt of its summary):

::

   Flat timing func ss_100C_1v60: setup WNS 0.256 ns TNS 0.000 ns, hold WNS 0.499 ns TNS 0.000 ns
   Mean clock arrival: top registers 4.965 ns, lanes 5.052 4.942 5.002 5.099 ns
   Placement   into setup   out setup   into hold    out hold
   u_lane0          2.358       2.158       0.765       1.047
   u_lane1          2.005       1.267       1.065       1.238
   u_lane2          1.284       1.060       1.048       1.206
   u_lane3          1.198       0.915       0.909       1.299
