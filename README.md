# Bowenite-PIC

Bowenite-PIC is the bitmap pattern-integrity checker in the data path of a
four-head laser direct imager. It passes each head's rasterized stripe to the
modulator formatter 3 cycles late and, in parallel, checks every pixel with
five programmable 5 x 5 opening and closing rule checkers, against a
128 x 64-pixel reference tile and, since the ECO, for isolated pixels.
Defects leave as 32-bit records on one valid/ready link. It is built in
sky130hd at 110 MHz as four copies of one hardened lane partition
(`pic_lane`) and a top level (`pic_top`) with 11 SRAMs.

![pic_top of release 2.1, routed](runs/pictures/pic_top_dump_small.png)

The specification, the interface, the design review and the integration notes
are in `doc/` (Bowenite-PIC specification; Bowenite-PIC interface; Design
review; Bowenite-PIC integration notes). The run records are in `runs/`.

## Status

Release 2.1 ships the configurations `pic_lane_v2` (release 2.0's lane,
unchanged) and `pic_top_dump`. The top takes a counter dump that arrives
while the head's copy of the dump before is still being sent: it is held,
one a head, and sent as soon as that copy has passed, where release 2.0 did
not take it (interface, Counter dump). The change is a metal-only ECO of
release 2.0's routed top on its spare cells: no cell added, removed, moved
or resized, every base layer and via3, met4, via4 and met5 as they were,
new masks for mcon, met1, via, met2, via2 and met3 only (specification,
Release 2.1; integration notes, Release 2.1; run R29). Both give SIGNOFF PASS in whole runs
(`pic_lane_v2` 30 passed, `pic_top_dump` 33 passed with its base layers,
pins, pin order, outline and clock tree frozen against release 2.0) and with
`--release` (run R30). From a clean checkout of commit 336667f
with empty build and home folders, `make signoff` rebuilt every layout byte
for byte, gave SIGNOFF PASS for both and passed the project's own checks of
releases 2.0 and 2.1 in 3,791 s (run R31).

Release 2.1's figures stand beside release 2.0's, from whose layouts it
starts. Release 2.0's figures are those of runs R25 and R27 (commit
81e7b93); release 2.1's are of the run named in each row, whose commit
the list below the table gives.

| Target | Limit | Release 2.0 | Run | Release 2.1 (shipping) | Run |
|---|---|---|---|---|---|
| Counter dump during a dump in flight | held and sent after it (release 2.1) | not taken | R20 | held, one a head; 5 bench runs and a fault | R30 |
| Metal-only change | no cell added, removed, moved or resized; base layers kept | | | 0 added, removed, resized or moved; base layers identical; frozen check passes | R29, R30 |
| Masks touched | as few as the change allows | | | 6 of 10 (mcon, met1, via, met2, via2, met3) | R29 |
| Spare cells used, instances changed | | | | 29 spares of groups 30 and 32; 45 instances changed (0.18% of 24,802), 113 nets rerouted | R29, R30 |
| Clock, function mode | 9.0909 ns at ss 1.60 V 100 C, 5% OCV, 0.27 ns setup uncertainty | setup +0.106 ns (lane), +0.558 ns (top) | R27 | setup +0.106 ns (lane), +0.559 ns (top) | R30 |
| Hold, ss and ff | 0.05 ns uncertainty | +0.036 ns (lane), +0.161 ns (top) | R27 | +0.036 ns (lane), +0.161 ns (top) | R30 |
| Scan shift | 40 ns | 24 chains shift (886 cycles) | R25 | 24 chains shift (890 cycles), the held flops on chain 20 | R29 |
| Flat timing across both levels | no negative slack, lane budgets held in all four placements | setup +0.322 ns, hold +0.105 ns | R25 | setup +0.322 ns, hold +0.105 ns, every budget held | R29 |
| Clock insertion, top registers (mean) | 4.0 ns at ss (release 2.0) | 4.63 / 2.58 / 1.72 ns: **missed** | R27 | unchanged, 4.63 ns at ss: **missed** | R30 |
| Register clock slew at tt | 150 ps | 133.3 ps (lane), 111.4 ps (top) | R27 | unchanged | R30 |
| Clock power at tt, workload | 16 mW top (release 2.0) | 25.4 mW: **missed** | R27 | 25.4 mW: **missed** | R30 |
| Power, whole block | below 319.2 mW (release 2.0) | 319.06 mW | R27 | 319.07 mW | R30 |
| Spare cells | every register within 150 um of a whole group | 62 groups in the top, farthest register 126 um | R25 | 60 whole groups, farthest register 306 um | R29 |
| Throughput | 32 pixels a cycle | 32.00 | R27 | 32.00 | R30 |
| Pass-through latency | at most 4 cycles | 3 cycles | R27 | 3 cycles | R30 |
| I/O budgets, outline, pins | 3.6 ns in, 4.1 ns out, 4.5 ns on the defect link; frozen | met; release 1.3's pins and outline | R27 | met; release 2.0's pins, outline and LEF | R30 |
| Top utilization | 54% at freeze | 19.1%: **missed** | R25 | unchanged (22.8% in the final layout): **missed** | R29 |
| Nets across the lane band | about 96 (plan) | 112 after placement: **over** | R25 | 109 in the final layout, as release 2.0's: **over** | R29 |
| Static IR drop | 2% top | 1.74% | R27 | 1.74% | R30 |
| DRC, LVS, antennas | none | none | R27 | none; antennas mended by layer bridges, no diode | R30 |
| Coverage | 90% lines and branches | 100% / 100% | R27 | 100% / 100% | R30 |
| Mutants | 85% of 30, 70% of 20 in control | 28 and 19 | R27 | 28 and 19 | R30 |
| SRAM margins | positive slack with the SRAM corner factors | +1.239 ns setup at ss, +0.193 ns hold at ff | R25 | +1.243 ns setup at ss, +0.198 ns hold at ff | R29 |
| Equivalence | final netlist equal to the RTL | proved | R25 | sign-off equiv and rtl pass; own proof EQUIVALENT | R29, R30 |

Runs and the commits that they ran on: R25 81e7b93, R27 81e7b93, R29 7f5036c, R30 e221b1b (lane) and d7c1821 (top), R31 336667f (`make signoff`) and 7af1de0 (CI) (`runs/runs.rst` lists
every run, the earlier releases' with theirs).

The configurations of releases 1.0 to 2.0 are kept as history and rebuild
from this checkout: `pic_lane` and `pic_top` (release 1.0), `pic_top_eco`
(release 1.1), `pic_lane_eco` with `pic_top_fix` (releases 1.2 and 1.3),
and `pic_top_v2` (release 2.0, with `pic_lane_v2`). Their verdicts are as
recorded at their release: SIGNOFF PASS for `pic_lane_eco`, `pic_top_fix`
(run R22) and `pic_top_v2` (run R27), SIGNOFF OPEN for the three on the
released top, whose runs `hidden_start` and `suppression_end` fail on the
released deframer, with gatesim, coverage and mutants, all listed in
`signoff/pending` (run R14). `make signoff-history` rebuilds and judges
them.

Open:

* The mean insertion at the top's registers, 4.63 ns at ss against the
  aim of 4.0 ns, and the top's clock power, 25.4 mW against 16 mW, both
  release 2.0's and unchanged by the metal-only change (specification,
  Release 2.0; run R24).
* After the change the farthest register lies 306 um from a whole spare
  group, against the 150 um that the groups were placed for. Group 35,
  which would have kept 203 um, lies 350 um from the counters, and its
  long wires needed more buffers than the groups beside the counters hold
  (run R29).
* Top utilization 19.1% against 54%, and 109 data nets across the lane
  band against the plan's 96 (both listed in `signoff/pending`).
* The equivalence proof of the top pairs registers one to one and allows
  the copies of the clock gates, with its control rule off, so it looks for
  no glitch on clocks and resets. The held flops reach it under their
  registers' names, since in the layout they keep their spare names.
* The bench predicts a held copy's counts exactly where the east link is
  never held; where it is held, index 4 is checked in a window. The random
  runs still space their dumps, so no random run meets a held dump.
* Two of the top's surviving mutants have neither a test nor a whole proof:
  the lane's line-mark and first-beat terms (runs R13, R17, R21). A third,
  of the line writer's hold condition, is killed by `held_write`, one of
  the extra benches, but a release counts only the design's own bench.
* No run of the bench reaches the line mark of a bad line's own centre line
  (centre line 512 of a stripe of 517 lines or more).
* The SRAMs have a typical timing model only, scaled at ss and ff by factors
  taken from the cell library, so the figures on paths to and from them are
  estimates, as are the top's power and IR drop (8 mW a macro). The macro's
  simulation model gives read data 3 ns after the falling edge at tt, 6.15 ns
  scaled to ss, which no read would meet (integration notes, SRAM margins).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's source checks (lock, design, bench, coverage and mutants) on the
shipping configurations, `pic_lane_v2` and `pic_top_dump`. It then runs the
flow at full size through GDS at every level that release 2.1 rests on:
release 1.0's levels, the ECO lane and the deframer fix, whose pins release
2.0 takes, release 2.0's layouts, and release 2.1's metal-only ECO on
release 2.0's top. On those it runs the sign-off command's early checks of
release 2.0's placed levels, the project's floorplan and layout checks of
release 2.0 and 2.1, the frozen floorplan, the spare tables before and after
the change, the clock check, flat timing of release 2.1's top with release
2.0's lane, the testbench runs beyond the sign-off's bench list (the fix's
and the held dumps'), and the equivalence proof of each last netlist
against its RTL. The floorplan and layout checks also run on the release 1.0
levels. CI does not run the whole sign-off, the views, scan shift, the
reset simulation, the SRAM margins or the mask comparison; `make signoff`
does. The history's source checks are part of `make signoff-history`. CI passed on commit 7af1de0 in 1,074 s (18 minutes, run R31), with the
source checks on eight cores and the layouts beside them on seven; the
commits after it change documents and records only.

`make signoff` rebuilds every layout from a clean checkout, the history's
included because each release starts from the one before, runs the sign-off
command on `pic_lane_v2` and then `pic_top_dump`, and then the project's own
checks of releases 2.0 and 2.1 and the testbench runs beyond the bench list.
It covers the shipping configurations only; `make signoff-history` rebuilds
and judges the six configurations of releases 1.0 to 2.0.

| Target | What it does |
|---|---|
| `make flow` | release 1.0's levels from synthesis to GDS; a stage reruns only when a hash of its inputs changes |
| `make v2-flow` | release 2.0's levels from synthesis to GDS in `build/v2`, after the release 1.3 layouts whose pins they take |
| `make dump-top` | release 2.1's top in `build/dump`: the metal-only ECO on release 2.0's routed top, its routing with every other net held, and its GDS |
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
| `make signoff`, `make signoff-history` | the whole sign-off of release 2.1, and of the history |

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
