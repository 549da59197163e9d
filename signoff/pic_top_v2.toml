# Top level of release 2.0, laid out again from synthesis from the shipping sources, with spare cells
include = "signoff/pic_top.limits.toml"
design = "designs/pic_top_v2.json"

[files]
synth = "build/v2/pic_top/synth.v"
def = "build/v2/pic_top/final.def"
gds = "build/v2/pic_top/final.gds"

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
# The LEF is the flow's run-time copy, which gives every input pin a gate area so that antenna repair sees the nets
# into the macro. Timing takes the kit's typical Liberty as shipped, slew limit included.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/v2/pic_top/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/v2/pic_top/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Lane partition, read through the views of its release 2.0 layout
[[macro]]
name = "pic_lane"
lef = "build/v2/pic_lane/views/pic_lane.lef"
gds = "build/v2/pic_lane/final.gds"
lib = { ss_100C_1v60 = "build/v2/pic_lane/views/pic_lane_ss_100C_1v60.lib", tt_025C_1v80 = "build/v2/pic_lane/views/pic_lane_tt_025C_1v80.lib", ff_n40C_1v95 = "build/v2/pic_lane/views/pic_lane_ff_n40C_1v95.lib" }

# Runs of the fix's testbench beyond the twelve of the bench list, which the command allows at most: the flush cases,
# resets around the flush, the line writer's buffer against the flush's reads, a held write that the flush's first line
# reads, a reset that cuts a packet before a stripe start, and one seed of the random run of cut lines against the
# flush. They count for coverage and mutants; make fix-bench runs them with seven more seeds.
[[extra_bench]]
top = "pic_tb"
files = ["build/fix/src/model/pic_model_pkg.sv", "build/fix/src/tb/pic_check_pkg.sv", "build/fix/src/tb/pic_stim_pkg.sv",
    "build/fix/src/tb/pic_tb.sv"]
plusargs = ["+test=flush_cases", "+test=flush_reset", "+test=write_buffer", "+test=held_write",
    "+test=reset_packet", "+test=flush_random +seed=1"]
timescale = "1ns/1ps"

# A lane that drops the records of the last centre beat that it made of a cut line's own centre line, which the model
# took as optional before (design review F4). The framing run has lone pixels there. make fix-src rebuilds the fixed
# copy of the sources from the patched lane.
[[fault]]
patch = "tests/faults/cut_centre_dropped.patch"
build = "make fix-src"
fails = "bench:run/test=framing"

# Scan flops and chains are put in by the layout, at the top and in each lane
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# The SRAM Liberty limits address and mask pins to a 0.04 ns slew, which no kit cell meets at ss even from a large
# inverter right at the pin. The SDC's max transition holds these pins instead.
[[timing.macro_pin]]
name = ["*.memory/addr0", "*.memory/addr1", "*.memory/wmask0"]
reason = "the 0.04 ns limit of the SRAM address and mask pins lies below what any sky130hd driver gives at ss; each pin has its own inv_8 placed beside it, which gives 0.200 ns at worst at ss in this layout (run R32); the SDC's 1.5 ns transition limit is the only bound that this configuration applies to them, and release 2.2 holds them to 0.35 ns"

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

# Release 2.0 keeps release 1.3's outline, pins and pin order
[frozen]
start = "build/fix/pic_top/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the respin keeps release 1.3's outline, pins and pin order"
