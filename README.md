# Bowenite-PIC

Bowenite-PIC is the bitmap pattern-integrity checker in the data path of a
four-head laser direct imager. It passes each head's rasterized stripe to the
modulator formatter 3 cycles late and, in parallel, checks every pixel with
five programmable 5 x 5 opening and closing rule checkers, against a
128 x 64-pixel reference tile and, since the ECO, for isolated pixels.
Defects leave as 32-bit records on one valid/ready link. It is built in
sky130hd at 110 MHz as four copies of one hardened lane partition
(`pic_lane`) and a top level (`pic_top`) with 11 SRAMs.

![pic_top of release 2.0, routed](runs/pictures/pic_top_v2_small.png)

The specification, the interface, the design review and the integration notes
are in `doc/` (Bowenite-PIC specification; Bowenite-PIC interface; Design
review; Bowenite-PIC integration notes). The run records are in `runs/`.

## Status

Release 2.0 ships the configurations `pic_lane_v2` and `pic_top_v2`: both
levels laid out again from synthesis of release 1.3's shipping RTL (the lane
with the isolated-pixel class, the top with the deframer fix), unchanged, in
release 1.3's outlines, pins, pin order, macro places, channels and supply
grid. It has a shorter clock tree and carries spare cells, so that the next
change of the logic can be made in the metal layers alone (specification,
Release 2.0; integration notes, Release 2.0). Both give SIGNOFF PASS in whole
runs and with `--release` (R27, commit 81e7b93). From a clean checkout of
commit d643cc7 with an empty build folder, `make signoff` rebuilt every
layout byte for byte, gave SIGNOFF PASS for both and passed the project's
own checks in 3,095 s (run R28).

Two targets of the release are missed after three attempts each (run R24)
and stay open in `signoff/pending`: the mean insertion at the top's
registers is 4.63 ns at ss against 4.0 ns (release 1.3: 5.33 ns), and the
top's clock network draws 25.4 mW on the sign-off workload at tt against
16 mW (release 1.3: 22.1 mW). The lane's clock network draws 5.33 mW,
below release 1.3's 5.41 mW, and the block 319.1 mW in all, against
release 1.3's 319.2 mW.

| Target | Limit | Release 1.3 | Run | Release 2.0 (shipping) | Run |
|---|---|---|---|---|---|
| Clock, function mode | 9.0909 ns at ss 1.60 V 100 C, 5% OCV, 0.27 ns setup uncertainty | setup +0.048 ns (lane), +0.095 ns (top); worst SRAM path +0.201 ns | R11, R22 | setup +0.106 ns (lane), +0.558 ns (top) | R27 |
| Hold, ss and ff | 0.05 ns uncertainty | +0.043 ns (lane), +0.133 ns (top) | R11, R22 | +0.036 ns (lane), +0.161 ns (top) | R27 |
| Scan shift | 40 ns | 24 chains shift | R22 | 24 chains shift (886 cycles), spare flops on no chain | R25 |
| Flat timing across both levels | no negative slack, lane budgets held in all four placements | setup +0.062 ns, hold +0.113 ns | R22 | setup +0.322 ns, hold +0.105 ns, every budget held | R25 |
| Clock insertion, top registers (mean) | 4.0 ns at ss (release 2.0) | 5.33 / 2.97 / 1.98 ns at ss / tt / ff | R22, R23 | 4.63 / 2.58 / 1.72 ns: **missed** | R27 |
| Clock windows | registers, SRAM and lanes within 0.50 ns of the mean; 0.30 ns in the lane; SRAM read clock within 0.20 ns of its flops | held | R22 | held at every corner | R25 |
| Register clock slew at tt | 150 ps | 126.7 ps (lane), 149.3 ps (top) | R22 | 133.3 ps (lane), 111.4 ps (top) | R27 |
| Clock power at tt, workload | 16 mW top, 5.41 mW lane (release 2.0) | 22.1 mW (top), 5.41 mW (lane) | R22 | 25.4 mW (top): **missed**; 5.33 mW (lane) | R27 |
| Power, whole block | below 319.2 mW (release 2.0) | 319.2 mW | R22 | 319.1 mW | R27 |
| Spare cells | every register within 150 um of a whole group | none | | 18 groups, 2.3% of the lane's cell area; 62 groups, 4.4% of the top's; farthest register 135 um | R25 |
| Throughput | 32 pixels a cycle | 32.00 | R22 | 32.00 | R27 |
| Pass-through latency | at most 4 cycles | 3 cycles | R22 | 3 cycles | R27 |
| I/O budgets | 3.6 ns in, 4.1 ns out, 4.5 ns on the defect link | met; pins and pin order frozen | R22 | met; pins and pin order of release 1.3 | R27 |
| Outline | aspect 3.5:1, under 7 mm2, frozen | 4,419.68 x 1,262.76 um, 5.58 mm2; lane 1,032.24 x 231.20 um | R22 | unchanged; macro places and supply grid of release 1.3 | R25 |
| Lane utilization | 60% at freeze | 59.8% at the floorplan | R06 | same core, 67.6% placed | R25 |
| Top utilization | 54% at freeze | 21.4%: **missed** | R22 | 19.1%: **missed** | R25 |
| Nets across the lane band | about 96 (plan) | 71 | R22 | 112: **over**, routes clean | R25 |
| Channels between lanes | at most 30 um | 29.9 um | R22 | unchanged | R25 |
| Layers | met1-met4 lane, met1-met5 top | held | R22 | held | R27 |
| Static IR drop | 3% a rail: 1% lane, 2% top | 0.05% (lane), 1.72% (top) | R22 | 0.03% (lane), 1.74% (top) | R27 |
| Cells | 40,000 a lane, 44,000 top | 13,683 a lane, 15,059 top | R22 | 13,683 a lane, 15,033 top (synthesis) | R27 |
| DRC, LVS, antennas | none | none | R22 | none | R27 |
| Coverage | 90% lines and branches | 100% / 100% | R22 | 100% / 100% | R27 |
| Mutants | 85% of 30, 70% of 20 in control | lane 28 and 19, top 28 and 19 | R22 | lane 28 and 19, top 28 and 19 | R27 |
| SRAM margins | positive slack with the SRAM corner factors | +0.062 ns setup at ss, +0.194 ns hold at ff | R19 | +1.239 ns setup at ss, +0.193 ns hold at ff | R25 |

Runs and the commits that they ran on: R19 c6ac8d2, R22 9c96c63, R23
222ca6b, R25 81e7b93, R27 81e7b93, R28 d643cc7 (`runs/runs.rst` lists
every run, the earlier releases' with theirs).

The configurations of releases 1.0 to 1.3 are kept as history and rebuild
byte for byte from this checkout (run R25): `pic_lane` and `pic_top`
(release 1.0), `pic_top_eco` (release 1.1), and `pic_lane_eco` with
`pic_top_fix` (releases 1.2 and 1.3). Their verdicts are as release 1.3
recorded them (run R22): SIGNOFF PASS for `pic_lane_eco` and `pic_top_fix`,
SIGNOFF OPEN for the three on the released top, whose runs `hidden_start`
and `suppression_end` fail on the released deframer, with gatesim, coverage
and mutants, all listed in `signoff/pending` (run R14). `make
signoff-history` rebuilds and judges them.

Open:

* The mean insertion at the top's registers, 4.63 ns at ss against the
  aim of 4.0 ns. The lanes' own trees (2.5 ns at ss) and the trunk to their
  pins (2.3 ns) bound it, since the top's registers must stay within 0.50 ns
  of the lanes (specification, Release 2.0; run R24).
* The top's clock power, 25.4 mW against 16 mW. Most of it is the
  clock pins and leaf wiring of 5,800 registers along two channels of 4.4 mm
  and the drive for 150 ps at tt; no tree tried came out more than about 5%
  lower (run R24).
* Top utilization 19.1% against 54% (listed in `signoff/pending`).
* 112 data nets cross the lane band against the plan's 96, with the
  SRAM corner factors in the layout; the layout routes with no overflow and
  no DRC (listed).
* The equivalence proof of the top pairs registers one to one and allows
  the copies of the clock gates, with its control rule off, so it looks for
  no glitch on clocks and resets; the sign-off command's checks pass on the
  same netlist (run R25).
* Two of the top's surviving mutants have neither a test nor a whole proof:
  the lane's line-mark and first-beat terms (runs R13, R17, R21). A third,
  of the line writer's hold condition, is killed by `held_write`, one of
  the extra benches, but a release counts only the design's own bench.
* The counters take no dump while the head's previous dump is still being
  sent. The interface states it, but the model does not follow it, and no
  run meets the case (run R20).
* No run of the bench reaches the line mark of a bad line's own centre line
  (centre line 512 of a stripe of 517 lines or more).
* The SRAMs have a typical timing model only, scaled at ss and ff by factors
  taken from the cell library, so the figures on paths to and from them are
  estimates, as are the top's power and IR drop (8 mW a macro). The macro's
  simulation model gives read data 3 ns after the falling edge at tt, 6.15 ns
  scaled to ss, which no read would meet (integration notes, SRAM margins).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's source checks: lock, design and bench for the configurations on
the released top (history), and with coverage and mutants for the shipping
release 2.0 configurations, whose sources are those of `pic_lane_eco` and
`pic_top_fix` too. It then runs the flow at full size through GDS at both
levels, the ECO lane and the deframer fix's layout ECO, which release 2.0
takes its pins from, and release 2.0's layouts. On those it runs the sign-off
command's early checks, the project's floorplan and layout checks, the
frozen floorplan against release 1.3, the spare tables, the clock check,
flat timing, the fix's testbench runs and the equivalence proof of each last
netlist against its RTL. The floorplan and layout checks also run on the
release 1.0 levels. CI does not run the whole sign-off, the views, scan
shift, the reset simulation or the SRAM margins; `make signoff` does. CI
passed on commit c1189f2 in 2,592 s (43 minutes, run R28); the commits after
it change documents and records only.

`make signoff` rebuilds every layout from a clean checkout, the history's
included because release 2.0 takes its pins from release 1.3, runs the
sign-off command on `pic_lane_v2` and then `pic_top_v2`, and then the
project's own checks of release 2.0 and the fix's testbench runs. It covers
the shipping configurations only; `make signoff-history` rebuilds and judges
the five configurations of releases 1.0 to 1.3 as release 1.3 did.

| Target | What it does |
|---|---|
| `make flow` | release 1.0's levels from synthesis to GDS; a stage reruns only when a hash of its inputs changes |
| `make v2-flow` | release 2.0's levels from synthesis to GDS in `build/v2`, after the release 1.3 layouts whose pins they take |
| `make v2-timing v2-clocks v2-clock-stages` | timing of release 2.0's final layouts by mode and corner; clock windows, insertion delay and tree slew; insertion delay by stage of the tree |
| `make v2-flat-timing` | flat timing across both levels of release 2.0 with each lane copy's parasitics, the lane's port budgets and the coupling between the levels |
| `make v2-floorplan v2-layout v2-frozen v2-spares` | floorplan and layout checks; macro places and supply grid against release 1.3; the spare-cell tables and their checks |
| `make v2-equivalence v2-sims v2-sram-margins` | proofs of both final netlists against the RTL; scan shift and the reset simulation; the SRAM margins |
| `make v2-own-checks` | all of the project's own checks of release 2.0 above |
| `make v2-views v2-pictures` | hand-off views of release 2.0 in `build/v2/views/` (GDS, LEF, Liberty, netlist, SPEF, SDC, flat timing); pictures |
| `make eco-lane fix-top fix-checks fix-bench` | release 1.1's lane ECO and the deframer fix of releases 1.2 and 1.3, their checks, and the fix's testbench runs beyond the sign-off's |
| `make sram-factors` | the SRAM corner factors derived from the cell library against those of the constraints |
| `make mutant-proofs eco-mutant-proofs` | proofs that the surviving mutants which no test reaches change no output, and their looser forms that must fail (`make mutant-proofs-open` runs the undecided ones) |
| `make views` | hand-off views of releases 1.0 to 1.3 in `build/views/` and its folders `eco/` and `fix/` |
| `make signoff`, `make signoff-history` | the whole sign-off of release 2.0, and of the history |

`scripts/gds_base_layers.py A.gds B.gds` compares two layouts on the base
layers that a metal-only change must keep (specification, Base layers).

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
