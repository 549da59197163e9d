# Bowenite-PIC

Bowenite-PIC is the bitmap pattern-integrity checker in the data path of a
four-head laser direct imager. It passes each head's rasterized stripe to the
modulator formatter 3 cycles late and, in parallel, checks every pixel with
five programmable 5 x 5 opening and closing rule checkers, against a
128 x 64-pixel reference tile and, since the ECO, for isolated pixels.
Defects leave as 32-bit records on one valid/ready link. It is built in
sky130hd at 110 MHz as four copies of one hardened lane partition
(`pic_lane`) and a top level (`pic_top`) with 11 SRAMs.

![pic_top, routed](runs/pictures/pic_top_small.png)

The specification, the interface, the design review and the integration notes
are in `doc/` (Bowenite-PIC specification; Bowenite-PIC interface; Design
review; Bowenite-PIC integration notes). The run records are in `runs/`.

## Status

Release 1.1: the design and layouts of release 1.0, with a testbench, model
and documents that answer all but two of its surviving mutants. Every level is signed off
before and after the ECO. From a clean checkout of commit 1caa0b7 with an
empty build folder, `make signoff` rebuilt both levels, the lane ECO and the
top with the ECO lane, and the sign-off command gave SIGNOFF PASS for
`pic_lane`, `pic_top`, `pic_lane_eco` and `pic_top_eco`; the project's own
checks passed (flat timing with either lane, scan shift, the reset
simulation, the clock check, the floorplan and layout checks, eqcheck of the
three final netlists), except the top's utilization, which misses the
requirements' 54% and is listed in `signoff/pending`. With the new tests
(commit 4d35710), `make signoff` on that build gave SIGNOFF PASS for all four
again, and `signoff run --release` gave SIGNOFF PASS for each of the four
configurations on commit 70b98c6 (run R13). The RTL was frozen at commit
5e1424a; two later changes at the top are named in the specification (RTL
freeze). Release 1.0 is recorded in run R12.

| Target | Limit | Before the ECO | Run | After the ECO | Run |
|---|---|---|---|---|---|
| Clock, function mode | 9.0909 ns at ss 1.60 V 100 C, 5% OCV, 0.27 ns setup uncertainty | setup +0.051 ns (lane), +0.310 ns (top) | R08 | +0.048 ns (lane), +0.310 ns (top) | R11, R12 |
| Hold, ss and ff | 0.05 ns uncertainty | +0.042 ns (lane), +0.157 ns (top) | R08 | +0.043 ns (lane), +0.157 ns (top) | R11, R12 |
| Scan shift | 40 ns | 24 chains shift; setup +18.1 ns (lane), +16.8 ns (top) | R08 | 24 chains shift | R12 |
| Flat timing across both levels | no negative slack, lane budgets held in all four placements | setup +0.214 ns, hold +0.113 ns at ff, every budget held; coupling between the levels measured, +0.192 ns with it doubled | R08 | setup +0.117 ns, hold +0.113 ns | R12 |
| Throughput | 32 pixels a cycle | 32.00 (workload run) | R08 | 32.00 | R11 |
| Pass-through latency | at most 4 cycles | 3 cycles | R08 | 3 cycles | R11 |
| I/O budgets | 3.6 ns in, 4.1 ns out, 4.5 ns on the defect link | met against the mean clock arrival; port skew 0.21 ns at ss | R08 | unchanged top | R12 |
| Outline | aspect 3.5:1, under 7 mm2, frozen | 4,419.68 x 1,262.76 um, aspect 3.5000, 5.58 mm2; lane 1,032.24 x 231.20 um | R08 | unchanged | R11 |
| Lane utilization | 60% at freeze | 59.8% at the floorplan | R06 | same core, 255 cells changed | R11 |
| Top utilization | 54% at freeze | 16.5% at the floorplan, 20.5% final: **missed**, three arrangements tried | R05, R08 | unchanged | |
| Channels between lanes | at most 30 um | 29.9 um | R06 | unchanged | |
| Layers | met1-met4 lane, met1-met5 top | held | R08 | held | R11 |
| Static IR drop | 3% a rail: 1% lane, 2% top | 0.05% (lane), 1.69% (top) | R08 | 0.05% (lane) | R11 |
| Cells | 40,000 a lane, 44,000 top | 13,589 a lane, 14,619 top | R08 | 13,683 a lane | R11 |
| Scan | 4 chains a lane, 8 at the top, at most 2,000 flops | longest 607 (lane), 753 (top) | R06, R08 | new flops on the lane's chains | R11 |
| DRC, LVS, antennas | none | none at either level | R08 | none | R11 |
| Coverage | 90% lines and branches | 100% / 100% at both levels | R12 | 100% / 100% (lane) | R12 |
| Mutants | 85% of 30, 70% of 20 in control | lane 28 and 19, top 28 and 19; every survivor proved equivalent but top 8 and 22 | R13 | lane 28 and 19, top 28 and 19 | R13 |
| ECO changed instances | under 3% of the lane's | | | 255 of 16,775 (1.52%) | R11 |
| Deframer fix changed instances | under 3% of the top's | | | 594 of 22,250 (2.67%) | R16 |
| ECO abstract | outline, pins and abstract kept | | | size, pins and obstructions kept; antenna areas differ on 5 pins; arcs move by up to +0.332 ns at ss | R11 |

Open:

* Top utilization 20.5% against 54% (listed in `signoff/pending`).
* A stripe whose first four lines are cut short can start its centre lines
  while the earlier stripe's flush runs; its later records then carry a
  centre line one too high. The testbench run `hidden_start` shows it (41
  failures) and is kept out of the released top's sign-off runs (listed in
  `signoff/pending`; specification, Stripes and the flush). The deframer fix,
  an ECO of the top (`pic_top_fix`, run R16), passes it.
* When a stripe's last lines are cut and the next stripe follows at once,
  the suppression after the cut runs out one line early, and the flush's
  last centre line is checked with stale beats in its window. The testbench
  run `suppression_end` shows it (8 failures) and is kept out of the
  released top's sign-off runs (listed in `signoff/pending`; specification,
  Stripes and the flush). The deframer fix passes it too (run R16).
* Two of the top's surviving mutants (top 8 and 22, in the lanes'
  line-mark and first-beat logic) have neither a test nor a whole proof.
  Their proofs are split into links: for top 8 every link passes but the
  line-mark rule on the deframer alone, for top 22 the compared term is
  undecided (run R13).
* The SRAMs have a typical timing model only, so the figures on paths to and
  from them are estimates, as are the top's power and IR drop (8 mW a macro).
* The ECO changes the antenna areas of 5 lane pins in the abstract; the top
  was signed off with that abstract.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's source checks (lock, design, bench, coverage, mutants) at both
levels and on the ECO's patched copy, the flow at full size through GDS at
both levels and the ECO lane, the sign-off command's early checks on the
placed layouts, the project's floorplan and layout checks, the clock check,
flat timing, and the equivalence proof of each last netlist, the ECO lane's
included, against its RTL.

| Target | What it does |
|---|---|
| `make flow` | both levels from synthesis to GDS; a stage reruns only when a hash of its inputs changes |
| `make timing clocks` | timing of the final layouts by mode and corner; clock skew, insertion delay and tree slew |
| `make flat-timing` | flat timing across both levels with each lane copy's parasitics, the lane's port budgets and the coupling between the levels |
| `make scan-shift reset-x` | scan shift through every chain; four-state and random-start reset simulation |
| `make eco-lane eco-top eco-sims` | the ECO on the frozen lane, the top with it, and scan shift and reset on the ECO netlist |
| `make fix-top fix-checks fix-equivalence fix-sims` | the deframer fix as an ECO of the top with the ECO lane, its timing, clock, floorplan, layout and flat timing checks, its proof against the fixed RTL, and scan shift and reset on its netlist |
| `make mutant-proofs eco-mutant-proofs` | proofs that the surviving mutants which no test reaches change no output, and their looser forms that must fail, on the RTL and on the ECO's copy; `make mutant-proofs-open` runs the undecided ones |
| `make views` | hand-off views in `build/views/`, after the ECO in `build/views/eco/` and after the deframer fix in `build/views/fix/`: GDS, LEF, Liberty, netlist, SPEF, SDC, flat timing |
| `make signoff` | every level rebuilt to GDS, the ECO and the deframer fix included, the sign-off command on each configuration, and the project's own checks |

`build/` is a working folder and is never committed. Runs are pinned to four
threads (`CPUS=0-3` by default).

## Tools

The installed `signoff` command is the project's sign-off; only its verdict
SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence use the team's tools, which are described, with their versions
and the step each one runs, in `tools/`. The constraints and the layout
scripts use only SDC and OpenROAD commands. Pictures are drawn by OpenROAD,
and the GDS is merged by KLayout. The SRAMs are the sky130 SRAM macros and
the cells sky130_fd_sc_hd, both read from the installed PDK.
