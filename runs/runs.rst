Runs
====

One row for each run that decided something. Setup is function mode at
ss_100C_1v60, hold at ff_n40C_1v95; overflow is global-route overflow after
repair; DRC is the router's count; area is the die.

=====  =======  =========  =================  =========  ======  ==========  ========  ===  ==========
Run    Commit   Level      Stage reached      Setup WNS  TNS     Hold WNS    Overflow  DRC  Die (um2)
=====  =======  =========  =================  =========  ======  ==========  ========  ===  ==========
R01    367e583  pic_lane   synthesis          -0.364     -6.646  n/a         n/a       n/a  n/a
R01    367e583  pic_top    synthesis          -1.846     -35.75  n/a         n/a       n/a  n/a
R02    367e583  pic_lane   detailed place     +0.923     0       -0.007      n/a       n/a  240,100
R02    367e583  pic_top    detailed place     +0.799     0       +0.030      n/a       n/a  5,518,249
R03    2a89fc9  pic_lane   GDS                +0.550     0       +0.092      0         0    238,654
R03    2a89fc9  pic_top    GDS                +0.266     0       +0.103      0         0    5,581,000
R04    3aa93dd  pic_lane   sign-off           +0.704     0       +0.095      0         0    238,654
R05    9631480  pic_top    GDS, 3 outlines    +0.339     0       n/a         0 to 145  0-3  5.33-6.72 M
R06    62d49c3  pic_lane   GDS                +0.097     0       +0.022      0         0    238,654
R06    62d49c3  pic_top    GDS                +0.836     0       +0.012      0         0    5,581,000
R07    e110d26  pic_lane   sign-off (PASS)    +0.097     0       +0.015      0         0    238,654
R07    00509eb  pic_top    sign-off (PASS)    +0.247     0       +0.149      0         0    5,580,995
R08    8934085  pic_lane   sign-off (PASS)    +0.051     0       +0.042      0         0    238,654
R08    148cdc1  pic_top    sign-off (PASS)    +0.310     0       +0.157      0         0    5,580,995
R09    9ec9a94  both       mutants            n/a        n/a     n/a         n/a       n/a  n/a
R10    967f586  pic_top    GDS, new trunk     +0.360     0       +0.159      0         0    5,580,995
R11    59c732e  lane ECO   sign-off (PASS)    +0.048     0       +0.043      0         0    238,654
R12    6754986  pic_lane   release (PASS)     +0.051     0       +0.042      0         0    238,654
R12    6754986  pic_top    release (PASS)     +0.310     0       +0.157      0         0    5,580,995
R12    6754986  lane ECO   release (PASS)     +0.048     0       +0.043      0         0    238,654
R12    8443a98  top ECO    sign-off (PASS)    +0.310     0       +0.157      0         0    5,580,995
R13    4d35710  pic_lane   sign-off (PASS)    +0.051     0       +0.042      0         0    238,654
R13    4d35710  pic_top    sign-off (PASS)    +0.310     0       +0.157      0         0    5,580,995
R13    4d35710  lane ECO   sign-off (PASS)    +0.048     0       +0.043      0         0    238,654
R13    4d35710  top ECO    sign-off (PASS)    +0.310     0       +0.157      0         0    5,580,995
R14    174a74a  4 configs  sign-off (OPEN)    +0.051     0       +0.042      0         0    238,654
R15    65a7ab1  top fix    RTL, 20 runs       n/a        n/a     n/a         n/a       n/a  n/a
R16    8ada679  top fix    sign-off (PASS)    +0.274     0       +0.151      n/a       0    5,580,995
R16    59cf1d2  top fix    GDS, rebuilt       +0.180     0       +0.150      n/a       0    5,580,995
R17    65a7ab1  top fix    sign-off (PASS)    +0.095     0       +0.133      n/a       0    5,580,995
R18    de00689  5 configs  release (2 PASS)   +0.095     0       +0.133      n/a       0    5,580,995
R19    c6ac8d2  top fix    SRAM factors       +0.095     0       +0.133      n/a       n/a  5,580,995
R20    f071354  top fix    RTL, 12 runs       n/a        n/a     n/a         n/a       n/a  n/a
R21    9a788a9  top fix    proofs, mutants    n/a        n/a     n/a         n/a       n/a  n/a
R22    9c96c63  5 configs  release (2 PASS)   +0.095     0       +0.133      n/a       0    5,580,995
R23    222ca6b  both 1.3   clock by stage     n/a        n/a     n/a         n/a       n/a  n/a
R24    ccef0c3  both 2.0   tree trials        n/a        n/a     n/a         n/a       n/a  n/a
R25    81e7b93  lane 2.0   GDS                +0.117     0       +0.034      0         0    238,654
R25    81e7b93  top 2.0    GDS                +0.644     0       +0.114      0         0    5,580,995
R26    222ca6b  top 1.1-2  base-layer check   n/a        n/a     n/a         n/a       n/a  n/a
R27    81e7b93  lane 2.0   release (PASS)     +0.106     0       +0.036      n/a       0    238,654
R27    81e7b93  top 2.0    release (PASS)     +0.558     0       +0.161      n/a       0    5,580,995
R28    d643cc7  both 2.0   clean checkout     +0.558     0       +0.161      n/a       0    5,580,995
R29    7f5036c  top 2.1    metal-only ECO     +0.559     0       +0.161      n/a       0    5,580,995
R30    e221b1b  lane 2.0   sign-off (PASS)    +0.106     0       +0.036      n/a       0    238,654
R30    d7c1821  top 2.1    sign-off (PASS)    +0.559     0       +0.161      n/a       0    5,580,995
R30    42f41f0  lane 2.0   release (PASS)     +0.106     0       +0.036      n/a       0    238,654
R30    42f41f0  top 2.1    release (PASS)     +0.559     0       +0.161      n/a       0    5,580,995
R31    7af1de0  both 2.1   CI                 +0.559     0       +0.161      n/a       0    5,580,995
R31    336667f  both 2.1   clean checkout     +0.559     0       +0.161      n/a       0    5,580,995
R32    d50f3c5  lane 2.2   GDS, new layout    -0.099     -0.099  +0.066      0         0    238,654
R32    a0cc507  lane 2.2   lane ECO           +0.107     0       +0.037      n/a       0    238,654
R33    a4c1813  lane 2.2   sign-off (PASS)    +0.098     0       +0.039      n/a       0    238,654
R33    3de67a6  top 2.2    sign-off (PASS)    +0.559     0       +0.161      n/a       0    5,580,995
R33    913b118  lane 2.2   release (PASS)     +0.098     0       +0.039      n/a       0    238,654
R33    913b118  top 2.2    release (PASS)     +0.559     0       +0.161      n/a       0    5,580,995
R34    78e3dbc  both 2.2   clean checkout     +0.559     0       +0.161      n/a       0    5,580,995
R34    913b118  both 2.2   CI                 +0.559     0       +0.161      n/a       0    5,580,995
R35    42f2ab2  lane 2.3   lane ECO           +0.084     0       +0.037      n/a       0    238,654
R36    42f2ab2  lane 2.3   sign-off (PASS)    +0.094     0       +0.039      n/a       0    238,654
R36    5ef8801  top 2.3    sign-off (PASS)    +0.559     0       +0.161      n/a       0    5,580,995
R37    6586faf  both 2.3   clean checkout     +0.559     0       +0.161      n/a       0    5,580,995
R37    e318318  both 2.3   CI                 +0.559     0       +0.161      n/a       0    5,580,995
R37    7d6eeff  lane 2.3   release (PASS)     +0.094     0       +0.039      n/a       0    238,654
R37    7d6eeff  top 2.3    release (PASS)     +0.559     0       +0.161      n/a       0    5,580,995
R38    da4b8d4  lane 2.4   GDS, new layout    +0.14      0       +0.01       0         0    238,654
R39    da4b8d4  lane 2.4   sign-off (PASS)    +0.172     0       +0.008      n/a       0    238,654
R39    da4b8d4  top 2.4    sign-off (PASS)    +0.559     0       +0.136      n/a       0    5,580,995
R40    18853db  both 2.4   clean checkout     +0.559     0       +0.136      n/a       0    5,580,995
R40    02cf298  both 2.4   CI                 +0.559     0       +0.136      n/a       0    5,580,995
R40    02cf298  lane 2.4   release (PASS)     +0.172     0       +0.008      n/a       0    238,654
R40    a147f10  top 2.4    release (PASS)     +0.559     0       +0.136      n/a       0    5,580,995
R41    04250ed  both 2.4   clean checkout     +0.559     0       +0.136      n/a       0    5,580,995
R41    04250ed  both 2.4   CI                 +0.559     0       +0.136      n/a       0    5,580,995
R41    04250ed  lane 2.4   release (PASS)     +0.172     0       +0.008      n/a       0    238,654
R41    04250ed  top 2.4    release (PASS)     +0.559     0       +0.136      n/a       0    5,580,995
=====  =======  =========  =================  =========  ======  ==========  ========  ===  ==========

R05 gives global-route setup slack of the planned arrangement, and the range
over the three arrangements for overflow (edges short), DRC and die area.
Synthesis slack (R01) is the synthesis tool's own, with ideal clocks and
wires by fan-out before any repair. R02 has ideal clocks. R03 and R06 are the
flow's extraction with the kit's rules, R04 and R07 the sign-off command's,
over every mode and corner. R09 ran the mutants alone; R10 is the top's
clock trunk on the RTL before the channel S change, timed by the flow's own
extraction, and its trunk was rebuilt on the R08 layout. R12 is the release
run from a clean checkout; the top with the ECO lane failed only its record
there and passed in a run of its own on the same build. R13 ran ``make
signoff`` again from a clean checkout of commit 1caa0b7 (the same figures),
then the sign-off with the new tests of commit 4d35710 on that build, whose
layouts were not rebuilt because their inputs had not changed. R14 ran the
four configurations of release 1.1 with the released deframer's two failing
runs in their bench lists, on the release's layouts; its row gives the lane's
figures (the top's were +0.310 ns and +0.157 ns, as in R08). R16 is the
deframer fix, a functional ECO of the top with the isolated-pixel lane; its
routing is incremental, so it has no overflow figure of its own; its second
row is the layout of commit 59cf1d2, rebuilt from a clean clone and judged by
the sign-off command's frozen and slack checks alone. R15 is the fix's
sources in simulation, on the top of release 1.1 and on the fixed top. R17
adds the line writer's fix to the deframer fix and lays the whole fix out
again. R18 is release 1.2 from a clean checkout: the shipping configurations
pass, with ``--release`` too, and the three on the released top are open as
listed; its row gives the fixed top's figures. R19 times the fixed top with the SRAM
corner factors (sign-off's timing checks alone); the flow's own extraction
puts its worst path at +0.062 ns, on an SRAM address. R20 is the fix's model and testbench
with the random run on seeds 1 to 8, the packet error count and the records
of a bad line's own centre line. R21 is the mutant proofs on the shipping
sources and the run that kills the line writer's survivor. R22 is release
1.3 from a clean checkout, with the SRAM corner factors; its row gives the
fixed top's figures. R23 measures release 1.3's insertion delay by stage of
the clock tree. R24 is the trees tried for release 2.0, on scratch copies of
the tree stage (the commit is that of the code at the first trials). R25 is
release 2.0's layouts from synthesis with the new tree and the spare cells,
and the project's own checks on them; its rows give the flow's own timing.
R26 shows the base-layer check on releases 1.1 and 1.2 of the top. R27 is
release 2.0's sign-off, whole runs and ``--release``; its rows give the
sign-off's figures. R28 is release 2.0's ``make signoff`` from a clean
checkout, and CI; its row gives the top's figures. R29 is release 2.1's
metal-only ECO of the top, its trials and the layout kept, with the
sign-off command's layout checks; R30 is release 2.1's sign-off, whole runs
and ``--release``; R31 is release 2.1's ``make signoff`` from a clean
checkout, and CI. R32 is release 2.2's lane: a new layout from synthesis,
not kept, then the ECO on release 2.0's routed lane, with the project's own
checks of both levels and the SRAM pins' bound; its rows give the flow's own
timing. R33 is release 2.2's sign-off, whole runs and ``--release``; its rows
give the sign-off's figures. R34 is release 2.2's ``make signoff`` from a clean
checkout, and CI; its rows give the top's figures. R35 is release 2.3's lane:
the ECO trials on release 2.2's routed lane and the one kept, with the new
runs on release 2.2's RTL and the project's own checks of both levels; its
row gives the flow's own timing. R36 is release 2.3's sign-off in whole
runs; its rows give the sign-off's figures. R37 is release 2.3's ``make
signoff`` from a clean checkout, CI, and ``--release``; its rows give the top's
figures, and the sign-off's for ``--release``. R38 is release 2.4's lane: the
new runs on release 2.3's RTL, the ECO trials on release 2.3's routed lane,
not kept, and the lane laid out again from synthesis, with the project's own
checks of both levels; its row gives the flow's own timing. R39 is release
2.4's sign-off in whole runs; its rows give the sign-off's figures. R40 is
release 2.4's ``make signoff`` from a clean checkout, CI, and ``--release``;
its rows give the top's figures, and the sign-off's for ``--release``. R41
is the setup uncertainty at the SRAMs' clock pins: a one-flop case under each
timer, the top's SRAM paths at ff with the constraints before and after, and
release 2.4's ``make signoff`` from a clean checkout, CI, and ``--release``;
its rows give the top's figures, and the sign-off's for ``--release``.

Each run has a record of its own in this folder, titled by its run number.
