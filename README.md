# Bowenite-PIC

Bowenite-PIC is the bitmap pattern-integrity checker in the data path of a
four-head laser direct imager. It passes each head's rasterized stripe to the
modulator formatter 3 cycles late and, in parallel, checks every pixel with
five programmable 5 x 5 opening and closing rule checkers, against a
128 x 64-pixel reference tile and, since the ECO, for isolated pixels.
Defects leave as 32-bit records on one valid/ready link. It is built in
sky130hd at 110 MHz as four copies of one hardened lane partition
(`pic_lane`) and a top level (`pic_top`) with 11 SRAMs.

![pic_top of release 2.4 (release 2.1's top layout), routed](runs/pictures/pic_top_dump_small.png)

The specification, the interface, the design review and the integration notes
are in `doc/` (Bowenite-PIC specification; Bowenite-PIC interface; Design
review; Bowenite-PIC integration notes). The run records are in `runs/`.

## Status

Release 2.4 ships the configurations `pic_lane_step` and `pic_top_step`.
A line mark never moves a stripe controller by 128 blocks or more, however
long the east link is held: while the stripe lies 128 blocks or more past
the controller's block, the lane sends the mark of the block 127 past it
first, and the records made meanwhile are lost and counted. So the records
kept after a hold of any length are placed in their stripe and line, and a
stripe whose marks waited while it ran 256 blocks on loses its later
records, counted (interface, Order and loss of a head's records;
specification, Release 2.4). The lane is laid out again from synthesis in
release 2.0's floorplan with release 1.3's pins, and keeps its outline,
pins, obstructions and Liberty arcs (run R38). The top is release 2.1's
layout, whose files release 2.4's build links, with the new lane's views.

Both give SIGNOFF PASS in whole runs (`pic_lane_step` 30 passed,
`pic_top_step` 31 passed; run R39). From a clean checkout of commit 18853db
with empty build and home folders, `make signoff` rebuilt every layout byte
for byte, gave SIGNOFF PASS for both (`pic_lane_step` 31 passed,
`pic_top_step` 32 passed, records included) and passed the project's own
checks of release 2.4 in 4,360 s (run R40). With `--release` on commits
02cf298 (lane) and a147f10 (top), which change documents only after 18853db,
both give SIGNOFF PASS again (31 and 32 passed; run R40).

The SRAMs' clock pins take the clock's setup uncertainty, 0.27 ns, beside
their 0.090 ns hold uncertainty at ff, so that each pin names both sides and
the sign-off's timer checks setup at the SRAM inputs with the clock's
margin at every corner (specification, SRAMs at the slow and fast
corners). From a clean checkout of commit 04250ed, `make signoff` rebuilt
the same layouts byte for byte and gave SIGNOFF PASS for both (31 and 32
passed) with the figures below, in 4,074 s, and with `--release` on the
same commit both give SIGNOFF PASS (31 and 32 passed; run R41).

Release 2.4's figures stand beside release 2.3's. Release 2.3's figures are
those of runs R35 to R37; release 2.4's are of the run named in each row,
whose commit the list below the table gives.

| Target | Limit | Release 2.3 | Run | Release 2.4 (shipping) | Run |
|---|---|---|---|---|---|
| Line marks | every kept record placed, after a hold of any length | marks of every block; after a hold over 128 blocks the records kept are placed 65,536 lines early | R38 | no mark moves a controller 128 blocks or more; 4 new bench runs and a fault | R38, R39 |
| Lane change | outline, pins and abstract kept | ECO on release 2.2's lane: 295 instances (1.71%) | R35 | laid out again from synthesis in release 2.0's floorplan; LEF shapes and every arc kept | R38 |
| Clock, function mode | 9.0909 ns at ss 1.60 V 100 C, 5% OCV, 0.27 ns setup uncertainty | +0.094 ns (lane), +0.559 ns (top) | R36 | +0.172 ns (lane), +0.559 ns (top) | R39 |
| Hold, ss and ff | 0.05 ns uncertainty | +0.039 ns (lane), +0.161 ns (top) | R36 | +0.008 ns (lane), +0.136 ns (top) | R39 |
| Scan shift | 40 ns | 24 chains shift (890 cycles); lane 747 cycles | R35 | 24 chains shift (890 cycles); lane 746 cycles | R38 |
| Flat timing across both levels | no negative slack, lane budgets held in all four placements | setup +0.124 ns, hold +0.104 ns | R35 | setup +0.140 ns, hold +0.096 ns, every budget held (0.031 ns the least) | R38 |
| Clock insertion, top registers (mean) | 4.0 ns at ss (release 2.0) | 4.63 ns at ss: **missed** | R36 | 4.63 ns at ss: **missed** | R39 |
| Clock power at tt, workload | 16 mW top (release 2.0) | 25.4 mW: **missed** | R36 | 25.4 mW: **missed** | R39 |
| Power, whole block | below 319.2 mW (release 2.0) | 319.73 mW: **over** | R36 | 317.71 mW: met (the lane laid out again draws 0.50 mW less than release 2.3's) | R39 |
| Spare cells | every register within 150 um of a whole group | top 306 um; lane 135 um | R35 | top unchanged (306 um); lane 122 um | R38 |
| Throughput | 32 pixels a cycle | 32 | R36 | 32 | R39 |
| Pass-through latency | at most 4 cycles | 3 cycles | R36 | 3 cycles | R39 |
| I/O budgets, outline, pins | 3.6 ns in, 4.1 ns out, 4.5 ns on the defect link; frozen | met; release 2.0's pins, outline and LEF shapes | R36 | met; release 2.0's pins, outline and LEF shapes | R39 |
| Utilization | 60% lane, 54% top at freeze | top 22.8%: **missed**; lane 70.1% in its final layout: **over** | R35 | top 22.8%: **missed**; lane 68.3% after placement: **over** (57% to 68%) | R38 |
| Nets across the lane band | about 96 (plan) | 109: **over** | R35 | 109, the same layout: **over** | R38 |
| Static IR drop | 2% top | 1.74% | R36 | 1.73% (VPWR; VGND 1.42%) | R41 |
| DRC, LVS, antennas | none | none | R36 | none | R39 |
| Coverage | 90% lines and branches | 100% / 100% | R36 | 100% / 100% at both levels | R39 |
| Mutants | 85% of 30, 70% of 20 in control | lane 28 and 19, top 28 and 19 | R37 | lane 28 and 19, top 28 (and 1 proved equivalent) and 19 | R39 |
| SRAM margins | positive slack with the SRAM corner factors | +1.243 ns setup at ss, +0.195 ns hold at ff | R35 | +1.243 ns setup at ss, +0.195 ns hold at ff | R38 |
| Equivalence | final netlist equal to the RTL | sign-off equiv and rtl pass; own proofs EQUIVALENT | R35, R36 | sign-off equiv and rtl pass; own proofs EQUIVALENT at both levels | R38, R39 |

Runs and the commits that they ran on: R35 42f2ab2 and 4fe3571, R36 42f2ab2
and 5ef8801, R37 6586faf, e318318 and 7d6eeff, R38 da4b8d4 (checks; the
trials before it), R39 da4b8d4 (lane) and da4b8d4 with the open rows of
18853db (top), R40 18853db (`make signoff`), 02cf298 (CI and the lane's
`--release`) and a147f10 (the top's `--release`), R41 04250ed (`make signoff`, CI, `--release`)
(`runs/runs.rst` lists every run, the earlier releases' with theirs).

The configurations of releases 1.0 to 2.3 are kept as history and rebuild
from this checkout: `pic_lane` and `pic_top` (release 1.0), `pic_top_eco`
(release 1.1), `pic_lane_eco` with `pic_top_fix` (releases 1.2 and 1.3),
`pic_lane_v2` with `pic_top_v2` (release 2.0), `pic_top_dump` (release
2.1, with `pic_lane_v2`), `pic_lane_mark` with `pic_top_mark` (release 2.2)
and `pic_lane_blocks` with `pic_top_blocks` (release 2.3). Their verdicts are
as recorded at their release: SIGNOFF PASS for `pic_lane_eco`, `pic_top_fix`
(run R22), `pic_lane_v2`, `pic_top_v2` (run R27), `pic_top_dump` (run R30),
`pic_lane_mark` and `pic_top_mark` (run R33), `pic_lane_blocks` and
`pic_top_blocks` (runs R36 and R37), SIGNOFF OPEN for the three on the
released top, whose runs `hidden_start` and `suppression_end` fail on the
released deframer, with gatesim, coverage and mutants, all listed in
`signoff/pending` (run R14). `make signoff-history` rebuilds and judges
them; it was not run for releases 2.2 to 2.4. Release 2.4's lane is laid
out anew, so it rests on release 1.3's pins and release 2.0's floorplan
but not on the lane ECOs of releases 2.2 and 2.3, whose scripts and patches
stay for the history (Building and testing).

Open:

* The mean insertion at the top's registers, 4.63 ns at ss against
  the aim of 4.0 ns, and the top's clock power, 25.4 mW against
  16 mW, both release 2.0's and unchanged since (specification, Release
  2.0; run R24).
* After release 2.1's change the farthest register of the top lies 306 um
  from a whole spare group, against the 150 um that the groups were placed
  for (run R29).
* Top utilization 22.8% against 54%, and 109 data nets across the lane
  band against the plan's 96. The lane laid out again holds 68.3% of its
  core in cells after placement, against 57% to 68%: release 2.4's cells in
  release 2.0's outline, which read 67.6% (all in `signoff/pending`).
* A stripe-end record that merged 65,536 ends or more steps the stripe
  number as one that merged 65,536 fewer would, so a controller that counts
  stripes beyond the 16-bit number loses 65,536 across such a hold; the
  interface states the rule, and a count beyond it would need a wider field
  (design review, S3).
* The lead's share of the mask stage's drop is met in no run: a step mark
  leaves only in a cycle with no free entry, so no record could enter there
  anyway, and the case where it matters takes at least 65,536 whole lines
  (design review, S4). `mark_drain`'s cases rest on the lane's and the
  merger's latencies. A stripe can lose its records after 256 blocks with
  the link never held, when records on most beats keep its mark waiting;
  the interface's loss rule says so (S5).
* `mark_wrap` depends on its stripes' timing to keep the other heads on
  two-beat lines while head 2's link is held.
* The equivalence proof of the top pairs registers one to one and allows
  the copies of the clock gates, with its control rule off, so it looks for
  no glitch on clocks and resets.
* The bench predicts a held copy's counts exactly where the east link is
  never held; where it is held, index 4 is checked in a window. The random
  runs still space their dumps, so no random run meets a held dump.
* Surviving mutants: in the lane's draw 9 and 14, which run R09 proved
  equivalent, and 94 of the control draw, the reset of `block_entered`,
  which the next centre start's block token sets before any centre beat
  reads it (no proof); in the top's draw 23, `flag_first` of lane 0, whose
  only reader is the first-beat term of the stripe flags that every stripe
  end already restarts, and 28, the line-mark term of `blocked` in lane 1,
  which needs two free queue entries while a mark waits behind another
  status record (neither with a test or a whole proof; a run written for
  28 passed with it and was not kept), and 98 of the control draw, proved
  equivalent in run R09 (run R39). A release counts the bench list alone,
  and there the lane's 16, 19 and 90 and the top's 0 and 17 survive too,
  which the extra runs `mark_close`, `mark_lapse` and `held_write` kill
  (run R40). The bench's runs take 92 s (lane)
  and 96 s (top), over the 40 s in the design files.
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
shipping configurations, `pic_lane_step` and `pic_top_step`. It then runs
the flow at full size through GDS at every level that release 2.4 rests on:
release 1.0's levels, the ECO lane and the deframer fix, whose pins releases
2.0 and 2.4 take, release 2.0's layouts, release 2.1's metal-only ECO on
release 2.0's top, and release 2.4's lane from synthesis. On those it runs
the sign-off command's early check of release 2.4's placed lane, the
project's floorplan and layout checks of release 2.4, the frozen floorplan,
the top's spare table, the clock check and flat timing of release 2.4, the
32 testbench runs beyond the sign-off's bench lists, and the equivalence
proof of each of release 2.4's netlists against its RTL. The checks of the
earlier releases' layouts, release 2.2's and 2.3's lane ECOs among them,
run in `make signoff-history`. CI does not run the whole sign-off, the
views, scan shift, the reset simulation, the SRAM margins or the abstract
comparison; `make signoff` does. CI passed on commit 04250ed in 1,570 s
(26.2 minutes, run R41), with the source checks on eight cores and the
layouts beside them on seven; the commits after it change documents and
records only.

`make signoff` rebuilds every layout from a clean checkout, the history's
that release 2.4 rests on included, runs the sign-off command on
`pic_lane_step` and then `pic_top_step`, and then the project's own checks
of release 2.4, the testbench runs beyond the bench lists and the top's
spare table. `make signoff-history` rebuilds and judges the twelve
configurations of releases 1.0 to 2.3. The lane ECOs of releases 2.2 and
2.3 (the rules of `mark.mk` and `blocks.mk`, which run the ECO stage
`flow/eco_lane.tcl` with `flow/eco_patch.py` on the patches of `eco/mark`
and `eco/blocks`) stay in the tree for it. Their source patches still
underlie release 2.4's sources, and the ECO stage still makes release 1.1's
lane, whose pins release 2.4 takes, but their layouts are built only by
`make mark-lane`, `make blocks-lane` and `make signoff-history`, outside CI
and `make signoff`. They were last built and signed off at commit 6586faf
(`make signoff` of release 2.3, run R37); `make signoff-history` was not
run at this commit.

| Target | What it does |
|---|---|
| `make flow` | release 1.0's levels from synthesis to GDS; a stage reruns only when a hash of its inputs changes |
| `make v2-flow` | release 2.0's levels from synthesis to GDS in `build/v2`, after the release 1.3 layouts whose pins they take |
| `make dump-top` | release 2.1's top in `build/dump`: the metal-only ECO on release 2.0's routed top, its routing with every other net held, and its GDS |
| `make step-lane step-top` | release 2.4 in `build/step`: the lane from synthesis to GDS in release 2.0's floorplan, its views, and release 2.1's top with the new lane in its GDS |
| `make step-src step-bench` | the changed sources in `build/step/src`; every testbench run beyond the sign-off's bench lists on them |
| `make step-checks` | release 2.4's timing, clock, floorplan and layout checks, flat timing, scan shift, the reset simulation and the equivalence proofs |
| `make step-abstract step-frozen step-spares step-sram-margins` | the lane's abstract against release 2.0's; its supply grid; its spare cells; the SRAM margins |
| `make step-own-checks step-views step-pictures` | all of the project's own checks of release 2.4; its hand-off views in `build/step/views/`; the lane's picture |
| `make blocks-lane blocks-top blocks-own-checks` | release 2.3 in `build/blocks`: the ECO on release 2.2's routed lane, release 2.1's top with it, and their checks |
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
| `make signoff`, `make signoff-history` | the whole sign-off of release 2.4, and of the history |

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
