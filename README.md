# Bowenite-PIC

Bowenite-PIC is the bitmap pattern-integrity checker in the data path of a
four-head laser direct imager. It passes each head's rasterized stripe to the
modulator formatter 3 cycles late and, in parallel, checks every pixel with
five programmable 5 x 5 opening and closing rule checkers and against a
128 x 64-pixel reference tile. Defects leave as 32-bit records on one
valid/ready link. It is built in sky130hd at 110 MHz as four copies of one
hardened lane partition (`pic_lane`) and a top level (`pic_top`) with 11
SRAMs.

![pic_top, routed](runs/pictures/pic_top_small.png)

The specification, the interface and the design review are in `doc/`
(Bowenite-PIC specification; Bowenite-PIC interface; Design review). The run
records are in `runs/`.

## Status

Both levels give SIGNOFF PASS: the lane at commit e110d26 and the top at
commit 00509eb, and later commits change no layout (run R07 in the run records). The
project's own checks pass, except the top's utilization, which misses the
requirements' 54% and is listed in `signoff/pending`. The RTL is frozen at
commit 5e1424a. The ECO of the isolated-pixel class has not been taken yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, function mode | 9.0909 ns at ss 1.60 V 100 C, 5% OCV, 0.27 ns setup uncertainty | setup slack +0.097 ns (lane), +0.247 ns (top) | R07 |
| Hold, ss and ff | 0.05 ns uncertainty | +0.015 ns (lane), +0.149 ns (top) | R07 |
| Scan shift | 40 ns | setup +18.1 ns (lane), +17.1 ns (top); every chain shifts | R06, R07 |
| Flat timing across both levels | no negative slack, lane budgets held in all four placements | setup +0.256 ns, hold +0.100 ns at ff, every budget held | R07 |
| Throughput | 32 pixels a cycle | 32.00 (workload run) | R07 |
| Pass-through latency | at most 4 cycles | 3 cycles | R07 |
| I/O budgets | 3.6 ns in, 4.1 ns out, 4.5 ns on the defect link | met against the mean clock arrival; port skew 0.32 ns | R07 |
| Outline | aspect 3.5:1, under 7 mm2 | 4,419.68 x 1,262.76 um, aspect 3.5000, 5.58 mm2 | R07 |
| Lane utilization | 60% at freeze | 59.8% at the floorplan, 70.2% with taps after repair | R06, R07 |
| Top utilization | 54% at freeze | 15.0% at the floorplan, 16.2% placed: **missed**, three arrangements tried | R05 |
| Channels between lanes | at most 30 um | 29.9 um | R06 |
| Layers | met1-met4 lane, met1-met5 top | held (routing check) | R07 |
| Static IR drop | 3% a rail: 1% lane, 2% top | 0.05% (lane), 1.70% (top) | R07 |
| Cells | 40,000 a lane, 44,000 top | 13,589 a lane, 13,036 top; 67,363 in all | R07 |
| Scan | 4 chains a lane, 8 at the top, at most 2,000 flops | longest 607 (lane), 652 (top) | R06 |
| DRC, LVS, antennas | none | none at either level | R07 |
| Coverage | 90% lines and branches | 98.4% / 96.5% (lane), 99.5% / 99.1% (top) | R07 |
| Mutants | 26 of 30, 14 of 20 in control | 28 and 17 (lane), 28 and 19 (top) | R07 |

The lanes keep met4 corridors open for the top's nets across the lane band,
since about 375 nets cross it where the plan expected 96 (design review D7).
Hold at ff has 15 ps of margin in the lane, on its scan inputs.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's source checks (lock, design, bench, mutants) at both levels, the
flow at full size through GDS at both levels, the sign-off command's early
checks on the placed layouts, the project's floorplan and layout checks, and
the equivalence proof of each level's last netlist against the RTL.

| Target | What it does |
|---|---|
| `make flow` | both levels from synthesis to GDS; a stage reruns only when a hash of its inputs changes |
| `make timing clocks` | timing of the final layouts by mode and corner; clock skew, insertion delay and tree slew |
| `make flat-timing` | flat timing across both levels with each lane copy's parasitics, and the lane's port budgets |
| `make scan-shift reset-x` | scan shift through every chain; four-state and random-start reset simulation |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make signoff` | every level rebuilt to GDS, the sign-off command on each, and the project's own checks |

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
