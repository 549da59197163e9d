# Bowenite-PIC

Bowenite-PIC is the bitmap pattern-integrity checker in the data path of a
four-head laser direct imager. It passes each head's rasterized stripe to the
modulator formatter 3 cycles late and, in parallel, checks every pixel with
five programmable 5 x 5 opening and closing rule checkers, against a
128 x 64-pixel reference tile and, since the ECO, for isolated pixels.
Defects leave as 32-bit records on one valid/ready link. It is built in
sky130hd at 110 MHz as four copies of one hardened lane partition
(`pic_lane`) and a top level (`pic_top`) with 11 SRAMs.

![pic_top of release 2.2 (release 2.1's top layout), routed](runs/pictures/pic_top_dump_small.png)

The specification, the interface, the design review and the integration notes
are in `doc/` (Bowenite-PIC specification; Bowenite-PIC interface; Design
review; Bowenite-PIC integration notes). The run records are in `runs/`.

## Status

Release 2.2 ships the configurations `pic_lane_mark` and `pic_top_mark`.
The lane makes a line mark with the first centre beat of every 512-line
block of a stripe, also where the block's first line gives no centre beat
and at centre line 65,536 and its multiples, where release 2.1 made none and
a stripe controller placed the block's records 512 lines early (interface,
Order and loss of a head's records; specification, Release 2.2). The lane's
change is an ECO on release 2.0's routed lane: 109 of its 17,233 placed
cells changed (0.63%), no cell moved, and its outline, pins and abstract
shapes kept (run R32). The top is release 2.1's layout, whose files release
2.2's build links, with the new lane's views. The SRAMs'
address and mask pins are now held to a slew of 0.35 ns, which the sign-off
command checks, where release 2.1 held them to the design's 1.5 ns (run R32).

Both give SIGNOFF PASS in whole runs (`pic_lane_mark` 30 passed,
`pic_top_mark` 31 passed) and with `--release` (31 and 32 passed; run R33). From a clean checkout of commit 78e3dbc
with empty build and home folders, `make signoff` rebuilt every layout byte
for byte, gave SIGNOFF PASS for both (`pic_lane_mark` 31 passed,
`pic_top_mark` 32 passed, record included) and passed the project's own
checks of release 2.2 in 4,582 s (run R34).

Release 2.2's figures stand beside release 2.1's. Release 2.1's figures are
those of runs R29 and R30 (commits 7f5036c, e221b1b and d7c1821); release
2.2's are of the run named in each row, whose commit the list below the
table gives.

| Target | Limit | Release 2.1 | Run | Release 2.2 (shipping) | Run |
|---|---|---|---|---|---|
| Line marks | one for every 512-line block of a stripe, so that every kept record is placed | none where a block's first line gives no centre beat, none at 65,536 | R32 | the first centre beat of every block; 3 bench runs and a fault | R32, R33 |
| SRAM address and mask pin slew | the 0.35 ns that their drivers were placed for | held to 1.5 ns; 0.200 ns at ss (flow) | R32 | held to 0.35 ns by sign-off; 0.219 ns at ss (sign-off), 0.200 ns (flow) | R32 |
| Lane change | outline, pins and abstract kept | | | ECO on release 2.0's lane: 55 cells added, 9 removed, 14 resized, 0 moved; 109 instances (0.63%); LEF shapes equal | R32 |
| Clock, function mode | 9.0909 ns at ss 1.60 V 100 C, 5% OCV, 0.27 ns setup uncertainty | setup +0.106 ns (lane), +0.559 ns (top) | R30 | +0.098 ns (lane), +0.559 ns (top) | R33 |
| Hold, ss and ff | 0.05 ns uncertainty | +0.036 ns (lane), +0.161 ns (top) | R30 | +0.039 ns (lane), +0.161 ns (top) | R33 |
| Scan shift | 40 ns | 24 chains shift (890 cycles) | R29 | 24 chains shift (890 cycles); lane 745 cycles | R32 |
| Flat timing across both levels | no negative slack, lane budgets held in all four placements | setup +0.322 ns, hold +0.105 ns | R29 | setup +0.327 ns, hold +0.102 ns, every budget held | R32 |
| Clock insertion, top registers (mean) | 4.0 ns at ss (release 2.0) | 4.63 ns at ss: **missed** | R30 | unchanged, 4.63 ns at ss: **missed** | R33 |
| Clock power at tt, workload | 16 mW top (release 2.0) | 25.4 mW: **missed** | R30 | 25.4 mW: **missed** | R33 |
| Power, whole block | below 319.2 mW (release 2.0) | 319.07 mW | R30 | 319.45 mW: **over** by 0.25 mW (the lane's ECO, 0.096 mW a lane) | R33 |
| Spare cells | every register within 150 um of a whole group | top 60 whole groups, farthest register 306 um | R29 | top unchanged (306 um); lane 18 groups, farthest register 135 um | R32 |
| Throughput | 32 pixels a cycle | 32.00 | R30 | 32.00 | R33 |
| Pass-through latency | at most 4 cycles | 3 cycles | R30 | 3 cycles | R33 |
| I/O budgets, outline, pins | 3.6 ns in, 4.1 ns out, 4.5 ns on the defect link; frozen | met; release 2.0's pins, outline and LEF | R30 | met; release 2.0's pins, outline and LEF shapes | R33 |
| Utilization | 60% lane, 54% top at freeze | top 22.8%: **missed** | R29 | top 22.8%: **missed**; lane 69.8% in its final layout (67.6% once placed in release 2.0): **over** | R32 |
| Nets across the lane band | about 96 (plan) | 109: **over** | R29 | 109, the same layout: **over** | R32 |
| Static IR drop | 2% top | 1.74% | R30 | 1.74% | R33 |
| DRC, LVS, antennas | none | none | R30 | none | R33 |
| Coverage | 90% lines and branches | 100% / 100% | R30 | 100% / 100% | R33 |
| Mutants | 85% of 30, 70% of 20 in control | 28 and 19 | R30 | lane 28 and 19, top 29 and 19 | R33 |
| SRAM margins | positive slack with the SRAM corner factors | +1.243 ns setup at ss, +0.198 ns hold at ff | R29 | +1.243 ns setup at ss, +0.195 ns hold at ff (release 2.1's layout gives the same today) | R32 |
| Equivalence | final netlist equal to the RTL | sign-off equiv and rtl pass; own proof EQUIVALENT | R30 | sign-off equiv and rtl pass; own proofs EQUIVALENT at both levels | R32, R33 |

Runs and the commits that they ran on: R29 7f5036c, R30 e221b1b and d7c1821,
R32 d50f3c5 (the new layout, not kept) and a0cc507, R33 a4c1813 (lane),
3de67a6 (top) and 913b118 (`--release`), R34 78e3dbc (`make signoff`) and 913b118 (CI) (`runs/runs.rst` lists every run, the
earlier releases' with theirs).

The configurations of releases 1.0 to 2.1 are kept as history and rebuild
from this checkout: `pic_lane` and `pic_top` (release 1.0), `pic_top_eco`
(release 1.1), `pic_lane_eco` with `pic_top_fix` (releases 1.2 and 1.3),
`pic_lane_v2` with `pic_top_v2` (release 2.0), and `pic_top_dump` (release
2.1, with `pic_lane_v2`). Their verdicts are as recorded at their release:
SIGNOFF PASS for `pic_lane_eco`, `pic_top_fix` (run R22), `pic_lane_v2`,
`pic_top_v2` (run R27) and `pic_top_dump` (run R30), SIGNOFF OPEN for the
three on the released top, whose runs `hidden_start` and `suppression_end`
fail on the released deframer, with gatesim, coverage and mutants, all
listed in `signoff/pending` (run R14). `make signoff-history` rebuilds and
judges them; it was not run for release 2.2. Release 2.2 rests on every
earlier layout, since its lane starts from release 2.0's and its top is
release 2.1's, so no script of an earlier change was taken out of the
build.

Open:

* The mean insertion at the top's registers, 4.63 ns at ss against the
  aim of 4.0 ns, and the top's clock power, 25.4 mW against 16 mW, both
  release 2.0's and unchanged since (specification, Release 2.0; run R24).
  The whole block draws 319.45 mW, 0.25 mW over release 2.0's aim of less
  than 319.2 mW, since the lane's ECO adds 0.096 mW a lane (run R33).
* After release 2.1's change the farthest register of the top lies 306 um
  from a whole spare group, against the 150 um that the groups were placed
  for (run R29).
* Top utilization 22.8% against 54%, and 109 data nets across the lane
  band against the plan's 96. The lane's final layout holds 69.8% of its
  core in cells, against 60% (57% to 68% once placed); the ECO has no placed
  stage, and release 2.0's placed lane read 67.6% (all in `signoff/pending`).
* Line marks can still be missed after hundreds of framing errors in a row
  (design review, M1 and M2): after 65,536 or more lines that give no centre
  beat, whose block the 7-bit field cannot tell, and where over 500 short
  stripes queue behind one flush and their released ends clear the next
  stripe's waiting mark. The interface states both.
* The testbench skips a line mark on a head whose link is held without
  checking that a later mark replaced it, and `mark_wrap` depends on its
  stripes' timing to keep the other heads on two-beat lines while head 2's
  link is held. The stopped-flush records at centre line 512 are checked by
  `mark_stop` alone.
* The equivalence proof of the top pairs registers one to one and allows
  the copies of the clock gates, with its control rule off, so it looks for
  no glitch on clocks and resets.
* The bench predicts a held copy's counts exactly where the east link is
  never held; where it is held, index 4 is checked in a window. The random
  runs still space their dumps, so no random run meets a held dump.
* Surviving mutants: in the lane's draw 9, 14 and 108 of the control draw,
  which run R09 proved equivalent and whose proofs pass on release 2.2's
  sources; in the top's draw 9, the encoder's line-mark term of `blocked`,
  with neither a test nor a whole proof (runs R09, R13, R21), and 98 of the
  control draw, proved equivalent in run R09. A release counts the bench
  list alone, and there the top's 17 (the line writer's hold condition)
  survives too, which the extra run `held_write` kills. The bench's runs take 75 s
  (lane) and 106 s (top), over the 40 s in the design files.
* The SRAMs have a typical timing model only, scaled at ss and ff by factors
  taken from the cell library, so the figures on paths to and from them are
  estimates, as are the top's power and IR drop (8 mW a macro). The model's
  tables end at an input slew of 0.04 ns, so the timing at the address and
  mask pins rests on extrapolation. The macro's simulation model gives read
  data 3 ns after the falling edge at tt, 6.15 ns scaled to ss, which no
  read would meet (integration notes, SRAM margins).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's source checks (lock, design, bench, coverage and mutants) on the
shipping configurations, `pic_lane_mark` and `pic_top_mark`. It then runs the
flow at full size through GDS at every level that release 2.2 rests on:
release 1.0's levels, the ECO lane and the deframer fix, whose pins release
2.0 takes, release 2.0's layouts, release 2.1's metal-only ECO on release
2.0's top, and release 2.2's ECO on release 2.0's lane. On those it runs the
sign-off command's early checks of release 2.0's placed levels and of release
2.2's lane, the project's floorplan and layout checks of releases 2.0 and
2.2, the frozen floorplans, the spare tables, the clock check and flat
timing of release 2.2, the 22 testbench runs beyond the sign-off's bench
lists, and the equivalence proof of each last netlist against its RTL. The
floorplan and layout checks also run on the release 1.0 levels. CI does not
run the whole sign-off, the views, scan shift, the reset simulation, the
SRAM margins or the abstract comparison; `make signoff` does. CI passed on
commit 913b118 in 1,710 s (28.5 minutes, run R34), with the source checks on
eight cores and the layouts beside them on seven; the commits after it change
documents and records only.

`make signoff` rebuilds every layout from a clean checkout, the history's
included because each release starts from the one before, runs the sign-off
command on `pic_lane_mark` and then `pic_top_mark`, and then the project's
own checks of release 2.2, the testbench runs beyond the bench lists and
the top's spare table. `make signoff-history` rebuilds and judges the eight
configurations of releases 1.0 to 2.1.

| Target | What it does |
|---|---|
| `make flow` | release 1.0's levels from synthesis to GDS; a stage reruns only when a hash of its inputs changes |
| `make v2-flow` | release 2.0's levels from synthesis to GDS in `build/v2`, after the release 1.3 layouts whose pins they take |
| `make dump-top` | release 2.1's top in `build/dump`: the metal-only ECO on release 2.0's routed top, its routing with every other net held, and its GDS |
| `make mark-lane mark-top` | release 2.2 in `build/mark`: the ECO on release 2.0's routed lane, its views, and release 2.1's top with the new lane in its GDS |
| `make mark-src mark-bench` | the changed sources in `build/mark/src`; every testbench run beyond the sign-off's bench lists on them |
| `make mark-checks` | release 2.2's timing, clock, floorplan and layout checks, flat timing, scan shift, the reset simulation and the equivalence proofs |
| `make mark-changed mark-abstract mark-frozen mark-spares mark-sram-margins` | the lane's changed instances and abstract against release 2.0's; its supply grid; its spare cells; the SRAM margins |
| `make mark-own-checks mark-views mark-pictures` | all of the project's own checks of release 2.2; its hand-off views in `build/mark/views/`; the lane's picture |
| `make dump-src dump-bench fix-bench` | the changed sources in `build/dump/src`; the held dumps' runs; those with the fix's runs beyond the sign-off's bench list |
| `make dump-checks` | release 2.1's timing, clock, floorplan and layout checks, flat timing with release 2.0's lane, scan shift, the reset simulation and the equivalence proof |
| `make dump-spares dump-changed dump-masks dump-abstract` | spares used and left; instances changed against release 2.0; base layers and the metal masks touched; the top's abstract against release 2.0's |
| `make dump-own-checks dump-views dump-pictures` | all of the project's own checks of release 2.1; its hand-off views in `build/dump/views/`; pictures |
| `make v2-timing v2-clocks v2-clock-stages` | timing of release 2.0's final layouts by mode and corner; clock windows, insertion delay and tree slew; insertion delay by stage of the tree |
| `make v2-flat-timing` | flat timing across both levels of release 2.0 with each lane copy's parasitics, the lane's port budgets and the coupling between the levels |
| `make v2-floorplan v2-layout v2-frozen v2-spares` | floorplan and layout checks; macro places and supply grid against release 1.3; the spare-cell tables and their checks |
| `make v2-equivalence v2-sims v2-sram-margins` | proofs of both final netlists against the RTL; scan shift and the reset simulation; the SRAM margins |
| `make v2-own-checks v2-views v2-pictures` | all of the project's own checks of release 2.0; its hand-off views in `build/v2/views/`; pictures |
| `make eco-lane fix-top fix-checks history-bench` | release 1.1's lane ECO and the deframer fix of releases 1.2 and 1.3, their checks, and the fix's runs beyond the sign-off's on release 1.3's sources |
| `make sram-factors` | the SRAM corner factors derived from the cell library against those of the constraints |
| `make mutant-proofs eco-mutant-proofs` | proofs that the surviving mutants which no test reaches change no output, and their looser forms that must fail (`make mutant-proofs-open` runs the undecided ones) |
| `make views` | hand-off views of releases 1.0 to 1.3 in `build/views/` and its folders `eco/` and `fix/` |
| `make signoff`, `make signoff-history` | the whole sign-off of release 2.2, and of the history |

`scripts/gds_base_layers.py A.gds B.gds [--metal]` compares two layouts on
the base layers that a metal-only change must keep (specification, Base
layers), and with `--metal` lists the metal and cut masks that differ.

`build/` is a working folder and is never committed. Runs are pinned to four
threads (`CPUS=0-3` by default), and the layouts repeat exactly at that
thread count.

## Tools

The installed `signoff` command is the project's sign-off; only its verdict
SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence use the team's tools, which are described, with their versions
and the step each one runs, in `tools/`. The constraints and the layout
scripts use only SDC and OpenROAD commands. Pictures are drawn by OpenROAD,
and the GDS is merged by KLayout. The SRAMs are the sky130 SRAM macros and
the cells sky130_fd_sc_hd, both read from the installed PDK.
