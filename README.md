# Bowenite-PIC

Bowenite-PIC is the bitmap pattern-integrity checker in the data path of a
four-head laser direct imager. It passes each head's rasterized stripe to the
modulator formatter 3 cycles late and, in parallel, checks every pixel with
five programmable 5 x 5 opening and closing rule checkers, against a
128 x 64-pixel reference tile and, since the ECO, for isolated pixels.
Defects leave as 32-bit records on one valid/ready link. It is built in
sky130hd at 110 MHz as four copies of one hardened lane partition
(`pic_lane`) and a top level (`pic_top`) with 11 SRAMs.

![pic_top with the deframer fix, routed](runs/pictures/pic_top_fix_small.png)

The specification, the interface, the design review and the integration notes
are in `doc/` (Bowenite-PIC specification; Bowenite-PIC interface; Design
review; Bowenite-PIC integration notes). The run records are in `runs/`.

## Status

Release 1.3 ships the same two configurations and layouts as release 1.2:
the isolated-pixel lane (`pic_lane_eco`) in the top with the deframer fix
(`pic_top_fix`). It times the top's SRAMs at ss and ff with factors derived
from the cell library, where release 1.2 took their typical view with 10%
(specification, SRAMs at the slow and fast corners; integration notes, SRAM
margins; run R19). With the factors every path still meets its limit, so no
timing ECO followed and no instance changed against release 1.2. The
release also closes verification items of release 1.2: the fix's random run
meets every case minimum on seeds 1 to 8, the model counts the packet errors
of a packet that a reset cuts as the RTL does, it expects exactly the
records of a bad line's own centre line (a fault of the shipping top's
configuration shows the bench catching a lane that drops them), a new run
kills the line writer's surviving mutant, and the mutant proofs run on the
shipping sources (runs R20 and R21).

From a clean checkout of commit 9c96c63 with an empty build folder, `make
signoff` rebuilt every level, the lane ECO and the fix, and gave SIGNOFF PASS
for `pic_lane_eco` and `pic_top_fix`; `signoff run --release` then gave
SIGNOFF PASS for both (run R22). The project's own checks passed: flat
timing with the ECO lane and the fixed top in all four placements and the
SRAM factors, the SRAM margins and the factors' derivation, the clock check,
scan shift through all 24 chains, the reset simulation, the floorplan and
layout checks (the top's utilization open, as listed), the equivalence proof
of every final netlist against its RTL, and the fix's 13 testbench runs
beyond the sign-off's. CI passed on commit 870f282 in 1,909 s; the commits
after it change documents and records only.

| Target | Limit | Release 1.0 | Run | Lane ECO | Run | Deframer fix (1.2) | Run | Release 1.3 (shipping) | Run |
|---|---|---|---|---|---|---|---|---|---|
| Clock, function mode | 9.0909 ns at ss 1.60 V 100 C, 5% OCV, 0.27 ns setup uncertainty | setup +0.051 ns (lane), +0.310 ns (top) | R08 | +0.048 ns (lane), +0.310 ns (top) | R11, R12 | +0.095 ns (top) | R17 | +0.095 ns (top), SRAM corner factors; worst SRAM path +0.201 ns | R22 |
| Hold, ss and ff | 0.05 ns uncertainty | +0.042 ns (lane), +0.157 ns (top) | R08 | +0.043 ns (lane), +0.157 ns (top) | R11, R12 | +0.133 ns (top) | R17 | +0.133 ns (top); worst SRAM pin +0.194 ns at ff by the flow's extraction | R19, R22 |
| Scan shift | 40 ns | 24 chains shift; setup +18.1 ns (lane), +16.8 ns (top) | R08 | 24 chains shift | R12 | 24 chains shift | R17 | 24 chains shift | R22 |
| Flat timing across both levels | no negative slack, lane budgets held in all four placements | setup +0.214 ns, hold +0.113 ns at ff, every budget held; coupling between the levels measured, +0.192 ns with it doubled | R08 | setup +0.117 ns, hold +0.113 ns | R12 | setup +0.067 ns, hold +0.113 ns, every budget held | R17 | setup +0.062 ns, hold +0.113 ns, every budget held, with the SRAM factors | R22 |
| Throughput | 32 pixels a cycle | 32.00 (workload run) | R08 | 32.00 | R11 | 32.00 | R17 | 32.00 | R22 |
| Pass-through latency | at most 4 cycles | 3 cycles | R08 | 3 cycles | R11 | 3 cycles | R17 | 3 cycles | R22 |
| I/O budgets | 3.6 ns in, 4.1 ns out, 4.5 ns on the defect link | met against the mean clock arrival; port skew 0.21 ns at ss | R08 | unchanged top | R12 | met; pins and pin order frozen | R17 | met; pins and pin order frozen | R22 |
| Outline | aspect 3.5:1, under 7 mm2, frozen | 4,419.68 x 1,262.76 um, aspect 3.5000, 5.58 mm2; lane 1,032.24 x 231.20 um | R08 | unchanged | R11 | unchanged (frozen check) | R17 | unchanged (frozen check) | R22 |
| Lane utilization | 60% at freeze | 59.8% at the floorplan | R06 | same core, 255 cells changed | R11 | lane unchanged | | lane unchanged | |
| Top utilization | 54% at freeze | 16.5% at the floorplan, 20.5% final: **missed**, three arrangements tried | R05, R08 | unchanged | | 21.4%: **missed** | R17 | 21.4%: **missed** | R22 |
| Channels between lanes | at most 30 um | 29.9 um | R06 | unchanged | | unchanged | R17 | unchanged | R22 |
| Layers | met1-met4 lane, met1-met5 top | held | R08 | held | R11 | held | R17 | held | R22 |
| Static IR drop | 3% a rail: 1% lane, 2% top | 0.05% (lane), 1.69% (top) | R08 | 0.05% (lane) | R11 | 1.72% (top) | R17 | 1.72% (top) | R22 |
| Cells | 40,000 a lane, 44,000 top | 13,589 a lane, 14,619 top | R08 | 13,683 a lane | R11 | 15,059 top | R17 | 15,059 top | R22 |
| Scan | 4 chains a lane, 8 at the top, at most 2,000 flops | longest 607 (lane), 753 (top) | R06, R08 | new flops on the lane's chains | R11 | 16 new flops on the top's chains, longest 753 | R17 | unchanged | R22 |
| DRC, LVS, antennas | none | none at either level | R08 | none | R11 | none | R17 | none | R22 |
| Coverage | 90% lines and branches | 100% / 100% at both levels | R12 | 100% / 100% (lane) | R12 | 100% / 100% (lane and top) | R17 | 100% / 100% (lane and top) | R22 |
| Mutants | 85% of 30, 70% of 20 in control | lane 28 and 19, top 28 and 19; every survivor proved equivalent but top 8 and 22 | R13 | lane 28 and 19, top 28 and 19 | R13 | lane 28 and 19, top 27 and 19 (one more proved equivalent by the command) | R17 | lane 28 and 19, top 28 and 19, of which 27 and 19 by the bench list alone | R21, R22 |
| Changed instances | under 3% of the lane's (lane ECO); 5% of the top's (deframer fix, specification) | | | 255 of 16,775 (1.52%) | R11 | 951 of 22,250 (4.27%) | R17 | 0 against release 1.2; 951 of 22,250 (4.27%) against release 1.1 | R19, R22 |
| ECO abstract | outline, pins and abstract kept | | | size, pins and obstructions kept; antenna areas differ on 5 pins; arcs move by up to +0.332 ns at ss | R11 | pins, pin order and outline kept | R17 | pins, pin order and outline kept | R22 |
| SRAM margins | positive slack with the SRAM corner factors (specification) | | | | | +0.240 ns setup at ss, +0.234 ns hold at ff, with the view's 10% | R19 | +0.062 ns setup at ss, +0.194 ns hold at ff; 2.17 ns the longest clock to read data captured at ss | R19 |

Runs and the commits that they ran on: R05 9631480, R06 62d49c3, R08
8934085 (lane) and 148cdc1 (top), R11 59c732e, R12 6754986, R13 4d35710,
R17 65a7ab1, R18 de00689, R19 c6ac8d2, R20 f071354, R21 9a788a9, R22
9c96c63 (`runs/runs.rst` lists every run).

The configurations `pic_lane` and `pic_top` (release 1.0) and `pic_top_eco`
(release 1.1, the top with the ECO lane) are kept as history, with the
released top's RTL and testbench and the constraints that they were
released with (the SRAMs' typical view with 10%). Their verdict is SIGNOFF OPEN: the runs
`hidden_start` and `suppression_end` fail in their bench lists on the
released deframer (238 and 8 failures, 239 with the ECO lane), and gatesim,
coverage and mutants are open with them, all listed in `signoff/pending`
(run R14). They also keep the tile reader's and the line writer's faults,
which runs of the fix's testbench show (run R15) but their bench lists do
not run.

Open:

* Top utilization 21.4% against 54% (listed in `signoff/pending`).
* The fix changed 951 of the top's placed cells (4.27%). The specification
  had set 3% before the first layout of the fix (657 cells, 2.95%, run R16)
  and raised the bound to 5% when the line writer's change joined the fix,
  after one trial layout had been measured (run R17).
* Two of the fixed top's surviving mutants have neither a test nor a whole
  proof: the lane's line-mark and first-beat terms (top 8 and 22 of the
  earlier draws, 9 and 23 now), whose split proofs pass in every link but
  one, which is undecided (runs R13, R17, R21). A third, a term of the line
  writer's hold condition (17), loses a write that a checked flush line
  reads; `held_write`, one of the fix's extra benches, now kills it, but a
  release counts only the design's own bench (run R21). On the fixed deframer
  a stopped flush holds the end queue for a cycle, so `end_queue`, a step
  towards the undecided link of top 8, proves a drain bound of 2,559 cycles
  there instead of 2,049. The sequence that shows the stricter line-mark rule
  false on the released deframer keeps it on the fixed one, and no sequence
  that breaks it there is known (run R21).
* The counters take no dump while the head's previous dump is still being
  sent. The interface now states it, but the model does not follow it.
  `flush_random` keeps a head's dumps 200 planned edges apart, so no run
  meets the case; without that spacing one seed lost a dump (run R20).
* No run of the bench reaches the line mark of a bad line's own centre line
  (centre line 512 of a stripe of 517 lines or more); the model's rule for it
  agreed with the RTL in one development run (run R20).
* The SRAMs have a typical timing model only, scaled at ss and ff by factors
  taken from the cell library, so the figures on paths to and from them are
  estimates, as are the top's power and IR drop (8 mW a macro). The layout
  captures read data at ss up to 2.17 ns after the falling edge; the macro's
  simulation model gives 3 ns at tt, 6.15 ns scaled to ss, which no read
  would meet (integration notes, SRAM margins; run R19).
* The ECO changes the antenna areas of 5 lane pins in the abstract; the top
  was signed off with that abstract.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's source checks: lock, design and bench for the configurations on
the released top, and with coverage and mutants for the shipping ones on the
fixed sources. It then runs the flow at full size through GDS at both levels,
the ECO lane and the deframer fix's layout ECO, the sign-off command's early
checks on the placed layouts, the project's floorplan and layout checks, the
clock check, flat timing, the fix's own checks and testbench runs, and the
equivalence proof of each last netlist against its RTL.

| Target | What it does |
|---|---|---|---|
| `make flow` | both levels from synthesis to GDS; a stage reruns only when a hash of its inputs changes |
| `make timing clocks` | timing of the final layouts by mode and corner; clock skew, insertion delay and tree slew |
| `make flat-timing` | flat timing across both levels with each lane copy's parasitics, the lane's port budgets and the coupling between the levels |
| `make scan-shift reset-x` | scan shift through every chain; four-state and random-start reset simulation |
| `make eco-lane eco-top eco-sims` | the ECO on the frozen lane, the top with it, and scan shift and reset on the ECO netlist |
| `make fix-top fix-checks fix-equivalence fix-sims fix-bench` | the deframer fix as an ECO of the top with the ECO lane, its timing, clock, SRAM margin, floorplan, layout and flat timing checks with the SRAM corner factors, its proof against the fixed RTL, scan shift and reset on its netlist, and the fix's testbench runs beyond the sign-off's |
| `make sram-factors fix-sram-margins` | the SRAM corner factors derived from the cell library against those of the constraints; the margin of each SRAM and pin group on the shipping top |
| `make mutant-proofs eco-mutant-proofs` | proofs that the surviving mutants which no test reaches change no output, and their looser forms that must fail, on the shipping sources with the deframer fix (`PROOF_SOURCES=.` for the released RTL) and on the ECO's copy; `make mutant-proofs-open` runs the undecided ones |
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
