# Top level of release 2.4: release 2.1's layout with the lane of release 2.4, whose line marks never step 128 blocks
# or more past the mark before them
include = "signoff/pic_top.limits.toml"
design = "designs/pic_top_step.json"

[files]
synth = "build/step/pic_top/synth.v"
def = "build/step/pic_top/final.def"
gds = "build/step/pic_top/final.gds"

# The SRAMs' delays and checks take the corner factors of the specification (SRAM timing at ss and ff), as the layout did
[[mode]]
name = "func"
sdc = ["constraints/pic_top.func.sdc"]
vars = { SRAM_CORNER_FACTORS = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/pic_top.shift.sdc"]
vars = { SRAM_CORNER_FACTORS = "1" }

# SRAMs
# The views are release 2.4's run-time copies (make step-top), the same as release 2.2's. The LEF gives every input pin a gate area, so that
# antenna repair saw the nets into the macro. The typical Liberty is the kit's, but for the slew limit of the address
# and mask pins: 0.35 ns in place of 0.04 ns, which no sky130hd driver meets at ss. Each of those pins has an inv_8
# placed beside it, which gives it 0.200 ns at ss at worst in release 2.1's layout (run R32), so the electrical check
# holds the pins to the bound that their drivers were placed for.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/step/pic_top/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/step/pic_top/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/step/pic_top/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/step/pic_top/macros/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Lane partition, read through the views of its release 2.4 layout
[[macro]]
name = "pic_lane"
lef = "build/step/pic_lane/views/pic_lane.lef"
gds = "build/step/pic_lane/final.gds"
lib = { ss_100C_1v60 = "build/step/pic_lane/views/pic_lane_ss_100C_1v60.lib", tt_025C_1v80 = "build/step/pic_lane/views/pic_lane_tt_025C_1v80.lib", ff_n40C_1v95 = "build/step/pic_lane/views/pic_lane_ff_n40C_1v95.lib" }

# Runs of the testbench beyond the twelve of the bench list, which the command allows at most. The bench list is
# release 2.1's. Here are suppression_end; the fix's flush cases, resets around the flush, the line writer's buffer
# against the flush's reads, a held write that the flush's first line reads, a reset that cuts a packet before a stripe
# start and one seed of the random run of cut lines against the flush; the other runs of the held dumps: dumps back to
# back, dumps at the edge where the copy before passes, dumps from every head while the FIFO is full, and a reset while
# a dump is held; and the line marks' runs: stripes of more than 65,536 lines, blocks whose first line is cut,
# flushes stopped at a block boundary, 65,536 lines with no centre beat, a stripe whose first lines meet hundreds of
# released short-stripe ends, and released ends against the next stripe's first records, during the next stripe's
# own flush, with the link held, and in the cycle of a closing centre beat; and holds of the link while a stripe
# enters 128 blocks, 255 and more than 255, holds released while the stripes still enter blocks, and a beat of all
# eight classes dropped behind a waiting mark. They count for coverage and mutants; make step-bench runs them on the
# changed sources, with seven more seeds.
[[extra_bench]]
top = "pic_tb"
files = ["build/step/src/model/pic_model_pkg.sv", "build/step/src/tb/pic_check_pkg.sv", "build/step/src/tb/pic_stim_pkg.sv",
    "build/step/src/tb/pic_tb.sv"]
plusargs = ["+test=suppression_end", "+test=flush_cases", "+test=flush_reset", "+test=write_buffer", "+test=held_write",
    "+test=reset_packet", "+test=flush_random +seed=1", "+test=dump_burst", "+test=dump_edge", "+test=dump_full",
    "+test=dump_reset", "+test=mark_wrap", "+test=mark_cut", "+test=mark_stop", "+test=mark_gap", "+test=mark_release",
    "+test=mark_order", "+test=mark_flush", "+test=mark_held", "+test=mark_close", "+test=mark_hold",
    "+test=mark_lapse", "+test=mark_drain", "+test=mark_classes"]
timescale = "1ns/1ps"

# A lane that drops the records of the last centre beat that it made of a cut line's own centre line, which the model
# took as optional before (design review F4). The framing run has lone pixels there. make step-src rebuilds the changed
# copy of the sources from the patched lane.
[[fault]]
patch = "tests/faults/cut_centre_dropped.patch"
build = "make step-src"
fails = "bench:run/test=framing"

# The counters of release 2.0 again: a dump that meets the head's copy in flight is dropped, not held
[[fault]]
patch = "tests/faults/dump_dropped.patch"
build = "make step-src"
fails = "bench:run/test=dump_flight"

# Scan flops and chains are put in by the layout, at the top and in each lane
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# Supply feeds
# The block is fed at its core ring, met5 on the north and south sides and met4 on the east and west sides. The
# points lie 400 um apart along the long sides and at thirds of the short ones.
[power.sources]
VPWR = [
    ["met5", 200.0, 1236.66], ["met5", 600.0, 1236.66], ["met5", 1000.0, 1236.66], ["met5", 1400.0, 1236.66],
    ["met5", 1800.0, 1236.66], ["met5", 2200.0, 1236.66], ["met5", 2600.0, 1236.66], ["met5", 3000.0, 1236.66],
    ["met5", 3400.0, 1236.66], ["met5", 3800.0, 1236.66], ["met5", 4200.0, 1236.66],
    ["met5", 200.0, 28.14], ["met5", 600.0, 28.14], ["met5", 1000.0, 28.14], ["met5", 1400.0, 28.14],
    ["met5", 1800.0, 28.14], ["met5", 2200.0, 28.14], ["met5", 2600.0, 28.14], ["met5", 3000.0, 28.14],
    ["met5", 3400.0, 28.14], ["met5", 3800.0, 28.14], ["met5", 4200.0, 28.14],
    ["met4", 4403.94, 314.0], ["met4", 4403.94, 628.0], ["met4", 4403.94, 942.0],
    ["met4", 15.74, 314.0], ["met4", 15.74, 628.0], ["met4", 15.74, 942.0],
]
VGND = [
    ["met5", 200.0, 1243.36], ["met5", 600.0, 1243.36], ["met5", 1000.0, 1243.36], ["met5", 1400.0, 1243.36],
    ["met5", 1800.0, 1243.36], ["met5", 2200.0, 1243.36], ["met5", 2600.0, 1243.36], ["met5", 3000.0, 1243.36],
    ["met5", 3400.0, 1243.36], ["met5", 3800.0, 1243.36], ["met5", 4200.0, 1243.36],
    ["met5", 200.0, 21.44], ["met5", 600.0, 21.44], ["met5", 1000.0, 21.44], ["met5", 1400.0, 21.44],
    ["met5", 1800.0, 21.44], ["met5", 2200.0, 21.44], ["met5", 2600.0, 21.44], ["met5", 3000.0, 21.44],
    ["met5", 3400.0, 21.44], ["met5", 3800.0, 21.44], ["met5", 4200.0, 21.44],
    ["met4", 4410.64, 314.0], ["met4", 4410.64, 628.0], ["met4", 4410.64, 942.0],
    ["met4", 9.04, 314.0], ["met4", 9.04, 628.0], ["met4", 9.04, 942.0],
]
