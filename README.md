# Bowenite-PIC

Bowenite-PIC is the bitmap pattern-integrity checker in the data path of a
four-head laser direct imager. It passes each head's rasterized stripe to the
modulator formatter 3 cycles late and, in parallel, checks every pixel with
five programmable 5 x 5 opening and closing rule checkers, against a
128 x 64-pixel reference tile and, since the ECO, for isolated pixels.
Defects leave as 32-bit records on one valid/ready link. It is built in
sky130hd at 110 MHz as four copies of one hardened lane partition
(`pic_lane`) and a top level (`pic_top`) with 11 SRAMs.

![pic_top of release 2.3 (release 2.1's top layout), routed](runs/pictures/pic_top_dump_small.png)

The specification, the interface, the design review and the integration notes
are in `doc/` (Bowenite-PIC specification; Bowenite-PIC interface; Design
review; Bowenite-PIC integration notes). The run records are in `runs/`.

## Status

Release 2.3 ships the configurations `pic_lane_blocks` and `pic_top_blocks`.
The lane makes a line mark for every 512-line block that a stripe's count
of centre lines enters, with the window beat 0 of the block's first line,
whether or not that line gives a centre beat, and a stripe past block 0
names its block again after any stripe end. So a stripe controller places
every kept defect record in its stripe and line also after 65,536 lines that
give no centre beat and after hundreds of short stripes whose ends are
released behind the next stripe (interface, Order and loss of a head's
records; specification, Release 2.3). The lane's change is an ECO on
release 2.2's routed lane: 295 of its 17,279 placed cells changed (1.71%),
and its outline, pins and abstract shapes kept (run R35). The top is release
2.1's layout, whose files release 2.3's build links, with the new lane's
views.

Both give SIGNOFF PASS in whole runs (`pic_lane_blocks` 30 passed,
`pic_top_blocks` 31 passed; run R36). From a clean checkout of commit 6586faf
with empty build and home folders, `make signoff` rebuilt every layout byte
for byte, gave SIGNOFF PASS for both (`pic_lane_blocks` 31 passed,
`pic_top_blocks` 32 passed, records included) and passed the project's own
checks of release 2.3 in 5,181 s (run R37). With `--release` on commit
7d6eeff both give SIGNOFF PASS again (31 and 32 passed; run R37).

Release 2.3's figures stand beside release 2.2's. Release 2.2's figures are
those of runs R32 and R33; release 2.3's are of the run named in each row,
whose commit the list below the table gives.

| Target | Limit | Release 2.2 | Run | Release 2.3 (shipping) | Run |
|---|---|---|---|---|---|
| Line marks | one for every 512-line block of a stripe, so that every kept record is placed | none after 65,536 lines without a centre beat; cleared by short-stripe ends released behind the next stripe | R33, R35 | every block entered, and again after any end; 6 new bench runs and a fault | R35, R36 |
| Lane change | outline, pins and abstract kept | ECO on release 2.0's lane: 109 instances (0.63%) | R32 | ECO on release 2.2's lane: 141 cells added, 36 removed, 47 resized, 7 moved; 295 instances (1.71%); LEF shapes equal | R35 |
| Clock, function mode | 9.0909 ns at ss 1.60 V 100 C, 5% OCV, 0.27 ns setup uncertainty | +0.098 ns (lane), +0.559 ns (top) | R33 | +0.094 ns (lane), +0.559 ns (top) | R36 |
| Hold, ss and ff | 0.05 ns uncertainty | +0.039 ns (lane), +0.161 ns (top) | R33 | +0.039 ns (lane), +0.161 ns (top) | R36 |
| Scan shift | 40 ns | 24 chains shift (890 cycles); lane 745 cycles | R32 | 24 chains shift (890 cycles); lane 747 cycles | R35 |
| Flat timing across both levels | no negative slack, lane budgets held in all four placements | setup +0.327 ns, hold +0.102 ns | R32 | setup +0.124 ns, hold +0.104 ns, every budget held | R35 |
| Clock insertion, top registers (mean) | 4.0 ns at ss (release 2.0) | 4.63 ns at ss: **missed** | R33 | 4.63 ns at ss: **missed** | R36 |
| Clock power at tt, workload | 16 mW top (release 2.0) | 25.4 mW: **missed** | R33 | 25.4 mW: **missed** | R36 |
| Power, whole block | below 319.2 mW (release 2.0) | 319.45 mW: **over** | R33 | 319.73 mW: **over** by 0.53 mW (the lanes' ECOs, 0.16 mW a lane in all) | R36 |
| Spare cells | every register within 150 um of a whole group | top 306 um; lane 135 um | R32 | top unchanged (306 um); lane 135 um | R35 |
| Throughput | 32 pixels a cycle | 32.00 | R33 | 32 | R36 |
| Pass-through latency | at most 4 cycles | 3 cycles | R33 | 3 cycles | R36 |
| I/O budgets, outline, pins | 3.6 ns in, 4.1 ns out, 4.5 ns on the defect link; frozen | met; release 2.0's pins, outline and LEF shapes | R33 | met; release 2.0's pins, outline and LEF shapes | R36 |
| Utilization | 60% lane, 54% top at freeze | top 22.8%: **missed**; lane 69.8% (final layout): **over** | R32 | top 22.8%: **missed**; lane 70.1% in its final layout: **over** | R35 |
| Nets across the lane band | about 96 (plan) | 109: **over** | R32 | 109, the same layout: **over** | R35 |
| Static IR drop | 2% top | 1.74% | R33 | 1.74% | R36 |
| DRC, LVS, antennas | none | none | R33 | none | R36 |
| Coverage | 90% lines and branches | 100% / 100% | R33 | 100% / 100% | R36 |
| Mutants | 85% of 30, 70% of 20 in control | lane 28 and 19, top 29 and 19 | R33 | lane 28 and 19, top 28 and 19 | R37 |
| SRAM margins | positive slack with the SRAM corner factors | +1.243 ns setup at ss, +0.195 ns hold at ff | R32 | +1.243 ns setup at ss, +0.195 ns hold at ff | R35 |
| Equivalence | final netlist equal to the RTL | sign-off equiv and rtl pass; own proofs EQUIVALENT | R32, R33 | sign-off equiv and rtl pass; own proofs EQUIVALENT at both levels | R35, R36 |

Runs and the commits that they ran on: R32 a0cc507, R33 a4c1813, 3de67a6
and 913b118, R35 42f2ab2 (checks) and 4fe3571 (the runs added after the
review), R36 42f2ab2 (lane) and 5ef8801 (top), R37 6586faf (`make signoff`),
e318318 (CI) and 7d6eeff (`--release`) (`runs/runs.rst` lists every run, the earlier releases' with theirs).

The configurations of releases 1.0 to 2.2 are kept as history and rebuild
from this checkout: `pic_lane` and `pic_top` (release 1.0), `pic_top_eco`
(release 1.1), `pic_lane_eco` with `pic_top_fix` (releases 1.2 and 1.3),
`pic_lane_v2` with `pic_top_v2` (release 2.0), `pic_top_dump` (release
2.1, with `pic_lane_v2`), and `pic_lane_mark` with `pic_top_mark` (release
2.2). Their verdicts are as recorded at their release:
SIGNOFF PASS for `pic_lane_eco`, `pic_top_fix` (run R22), `pic_lane_v2`,
`pic_top_v2` (run R27), `pic_top_dump` (run R30), `pic_lane_mark` and
`pic_top_mark` (run R33), SIGNOFF OPEN for the three on the released top,
whose runs `hidden_start` and `suppression_end` fail on the released
deframer, with gatesim, coverage and mutants, all listed in
`signoff/pending` (run R14). `make signoff-history` rebuilds and judges
them; it was not run for releases 2.2 and 2.3. Release 2.3 rests on every
earlier layout, since its lane starts from release 2.2's, which starts from
release 2.0's, whose pins are release 1.3's, and its top is release 2.1's,
so no script of an earlier change was taken out of the build; the checks of
the earlier releases' layouts left CI for `make signoff-history`.

Open:

* The mean insertion at the top's registers, 4.63 ns at ss against
  the aim of 4.0 ns, and the top's clock power, 25.4 mW against
  16 mW, both release 2.0's and unchanged since (specification, Release
  2.0; run R24). The whole block draws 319.73 mW, 0.53 mW over
  release 2.0's aim of less than 319.2 mW, since the lanes' ECOs add 0.16 mW a
  lane in all (runs R33, R36).
* After release 2.1's change the farthest register of the top lies 306 um
  from a whole spare group, against the 150 um that the groups were placed
  for (run R29).
* Top utilization 22.8% against 54%, and 109 data nets across the lane
  band against the plan's 96. The lane's final layout holds 70.1% of its
  core in cells, against 60% (57% to 68% once placed); the ECOs have no
  placed stage, and release 2.0's placed lane read 67.6% (all in
  `signoff/pending`). The west half of the lane is placed to 80 to 99%, so
  the ECO's new cells lie up to 353 um from the encoder (run R35).
* A stripe controller cannot place records kept after a hold of the east
  link during which a stripe entered 128 blocks or more (65,536 centre
  lines): the waiting line mark is replaced each time and its 7-bit field
  names only the last block. The interface states it.
* The testbench skips a line mark on a head whose link is held without
  checking that a later mark replaced it, and `mark_wrap` depends on its
  stripes' timing to keep the other heads on two-beat lines while head 2's
  link is held.
* The equivalence proof of the top pairs registers one to one and allows
  the copies of the clock gates, with its control rule off, so it looks for
  no glitch on clocks and resets.
* The bench predicts a held copy's counts exactly where the east link is
  never held; where it is held, index 4 is checked in a window. The random
  runs still space their dumps, so no random run meets a held dump.
* Surviving mutants: in the lane's draw 9 and 14, which run R09 proved
  equivalent, and 93 of the control draw, the reset of the encoder's new
  flags, which the next centre start's block token sets before any centre
  beat reads them (no proof); in the top's draw 9, the encoder's line-mark
  term of `blocked`, and 23, `flag_first` of lane 0, whose only reader is
  the first-beat term of the stripe flags that every stripe end already
  restarts, neither with a test or a whole proof (runs R09, R13, R21, R36),
  and 98 of the control draw, proved equivalent in run R09. A release counts
  the bench list alone, and there the top's 17 (the line writer's hold
  condition) and the lane's 16 (a block kept named across a released end in
  the cycle of a closing centre beat) survive too, which the extra runs
  `held_write` and `mark_close` kill (runs R36, R37). The bench's runs take
  99 s (lane) and 103 s (top), over the 40 s in the design files.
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
shipping configurations, `pic_lane_blocks` and `pic_top_blocks`. It then
runs the flow at full size through GDS at every level that release 2.3 rests
on: release 1.0's levels, the ECO lane and the deframer fix, whose pins
release 2.0 takes, release 2.0's layouts, release 2.1's metal-only ECO on
release 2.0's top, release 2.2's ECO on release 2.0's lane and release 2.3's
ECO on release 2.2's lane. On those it runs the sign-off command's early
check of release 2.3's lane, the project's floorplan and layout checks of
release 2.3, the frozen floorplan, the top's spare table, the clock check
and flat timing of release 2.3, the 28 testbench runs beyond the sign-off's
bench lists, and the equivalence proof of each of release 2.3's netlists
against its RTL. The checks of the earlier releases' layouts run in `make
signoff-history`. CI does not run the whole sign-off, the views, scan shift,
the reset simulation, the SRAM margins or the abstract comparison; `make
signoff` does. CI passed on commit e318318 in 1,795 s (29.9 minutes, run R37), with the
source checks on eight cores and the layouts beside them on seven; the
commits after it change documents and records only.

`make signoff` rebuilds every layout from a clean checkout, the history's
included because each release starts from the one before, runs the sign-off
command on `pic_lane_blocks` and then `pic_top_blocks`, and then the
project's own checks of release 2.3, the testbench runs beyond the bench
lists and the top's spare table. `make signoff-history` rebuilds and judges
the ten configurations of releases 1.0 to 2.2.

| Target | What it does |
|---|---|
| `make flow` | release 1.0's levels from synthesis to GDS; a stage reruns only when a hash of its inputs changes |
| `make v2-flow` | release 2.0's levels from synthesis to GDS in `build/v2`, after the release 1.3 layouts whose pins they take |
| `make dump-top` | release 2.1's top in `build/dump`: the metal-only ECO on release 2.0's routed top, its routing with every other net held, and its GDS |
| `make blocks-lane blocks-top` | release 2.3 in `build/blocks`: the ECO on release 2.2's routed lane, its views, and release 2.1's top with the new lane in its GDS |
| `make blocks-src blocks-bench` | the changed sources in `build/blocks/src`; every testbench run beyond the sign-off's bench lists on them |
| `make blocks-checks` | release 2.3's timing, clock, floorplan and layout checks, flat timing, scan shift, the reset simulation and the equivalence proofs |
| `make blocks-changed blocks-abstract blocks-frozen blocks-spares blocks-sram-margins` | the lane's changed instances against release 2.2's and its abstract against release 2.0's; its supply grid; its spare cells; the SRAM margins |
| `make blocks-own-checks blocks-views blocks-pictures` | all of the project's own checks of release 2.3; its hand-off views in `build/blocks/views/`; the lane's picture |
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
| `make signoff`, `make signoff-history` | the whole sign-off of release 2.3, and of the history |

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
