R27: release 2.0 signed off
===========================

The sign-off command on both release 2.0 configurations, on the layouts of
run R25 (commit 81e7b93), lane first, each as a whole run with ``--record``
and then with ``--release``, pinned to 11 cores (``-j 11``, layout at four
threads).

::

   SIGNOFF PASS pic_lane_v2: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS pic_top_v2: 32 passed; not applicable: rebuilt, record
   SIGNOFF PASS pic_lane_v2: 30 passed; not applicable: macros, rebuilt, levels, faults      (--release)
   SIGNOFF PASS pic_top_v2: 33 passed; not applicable: rebuilt                              (--release)

``frozen`` holds the pins, their order and the outline against release 1.3
at both levels, ``levels`` finds the lane's whole run passed on the same GDS
and RTL, ``faults`` catches the planted lane that drops a cut line's last
centre beat (bench ``framing``), and ``equiv`` and ``rtl`` prove both final
netlists, the copied clock gates and the spare cells included, with no
setting. ``record`` wrote the figures of both configurations to
``runs/signoff.csv``.

==================================  ==================  ==================
Figure (sign-off)                   Release 1.3         Release 2.0
==================================  ==================  ==================
lane setup / hold slack             +0.048 / +0.043 ns  +0.106 / +0.036 ns
top setup / hold slack              +0.095 / +0.133 ns  +0.558 / +0.161 ns
mean insertion, ss                  5.33 ns             4.63 ns
mean insertion, tt / ff             2.97 / 1.98 ns      2.58 / 1.72 ns
lane insertion (own pin), ss        2.62 ns             2.56 ns
register clock slew, tt, lane/top   126.7 / 149.3 ps    133.3 / 111.4 ps
top clock network power, tt         22.1 mW             25.4 mW
lane clock network power, tt        5.41 mW             5.33 mW
lane power, tt                      28.76 mW            27.83 mW
block power, tt                     319.2 mW            319.1 mW
static IR drop, lane / top          0.05% / 1.72%       0.03% / 1.74%
mutants, lane and top (all, ctrl)   28 and 19           28 and 19
coverage, lines and branches        100%, 100%          100%, 100%
==================================  ==================  ==================

Release 1.3's figures are those of run R22 (the lane's clock and power from
its sign-off report of that run). The insertion and the top's clock power
miss the targets of release 2.0 (4.0 ns, 16 mW) and stand in
``signoff/pending`` as the project's own rows; no check of the command
judges them.

The first whole runs on the way to these layouts failed and led to the
fixes of run R25: ``pic_lane_v2`` on ``frozen`` (its pins placed anew), and
``pic_top_v2`` on ``antenna`` (two SRAM read clocks reached from met5) and
``electrical`` (a gated clock net at 0.309 ns against 0.30 ns). A whole run
of the lane before the register slew aim came down to 0.22 ns passed with
146.2 ps at tt against 150 ps, and that aim was then set, so that the edge
is designed rather than left at the limit.
