# Lane partition of release 2.2: the line marks of every 512-line block, as an ECO on release 2.0's routed lane, with
# its outline and pins
include = "signoff/pic_lane.limits.toml"
design = "designs/pic_lane_mark.json"

[files]
synth = "build/mark/pic_lane/synth.v"
def = "build/mark/pic_lane/final.def"
gds = "build/mark/pic_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pic_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pic_lane.shift.sdc"]

# The lane is tested in place by the top's testbench, which also simulates the SRAMs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Port budgets
# Every input is launched and every output caught by a top register. The worst of the four placements needs 3.9 ns
# on the way in (the reset register that reaches all lanes), so 5.0 ns with the clock window's 0.5 ns covers every
# copy, and 5.0 ns out leaves the top room for its record relays.
# The scan ports run straight to the top's west pins, so they carry the top's own budget and the wire across it
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Runs of the testbench beyond the twelve of the bench list, which the command allows at most. The bench list takes
# mark_cut, the line marks of blocks whose first line is cut, in place of suppression_end, so that the fault below is
# judged on it and the gate-level runs meet those marks. Here are suppression_end; the fix's flush cases, resets around
# the flush, the line writer's buffer against the flush's reads, a held write that the flush's first line reads, a
# reset that cuts a packet before a stripe start and one seed of the random run of cut lines against the flush; and the
# stripe longer than 65,536 lines. They count for coverage and mutants; make mark-bench runs them on the changed
# sources, with seven more seeds. The lane is tested in place, so the top's RTL comes first.
[[extra_bench]]
top = "pic_tb"
files = ["build/mark/src/rtl/pic_counters.sv", "build/mark/src/rtl/pic_defect_fifo.sv",
    "build/mark/src/rtl/pic_deframer.sv", "build/mark/src/rtl/pic_east_link.sv",
    "build/mark/src/rtl/pic_line_buffer.sv", "build/mark/src/rtl/pic_line_writer.sv",
    "build/mark/src/rtl/pic_parser.sv", "build/mark/src/rtl/pic_pass_through.sv",
    "build/mark/src/rtl/pic_record_merger.sv", "build/mark/src/rtl/pic_reset_pipe.sv",
    "build/mark/src/rtl/pic_sram_256x32.sv", "build/mark/src/rtl/pic_sram_512x32.sv",
    "build/mark/src/rtl/pic_tile_reader.sv", "build/mark/src/rtl/pic_tile_store.sv", "build/mark/src/rtl/pic_top.sv",
    "build/mark/src/model/pic_model_pkg.sv", "build/mark/src/tb/pic_check_pkg.sv", "build/mark/src/tb/pic_stim_pkg.sv",
    "build/mark/src/tb/pic_tb.sv"]
plusargs = ["+test=suppression_end", "+test=flush_cases", "+test=flush_reset", "+test=write_buffer", "+test=held_write",
    "+test=reset_packet", "+test=flush_random +seed=1", "+test=mark_wrap", "+test=mark_stop"]
timescale = "1ns/1ps"

# A lane that makes its line marks as release 2.1 did, with centre beat 0 of a line whose number is a multiple of 512
# other than a multiple of 65,536. make mark-src rebuilds the changed copy of the sources from the patched lane.
[[fault]]
patch = "tests/faults/mark_beat_zero.patch"
build = "make mark-src"
fails = "bench:run/test=mark_cut"

# Scan flops and chains are put in by the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# Supply feeds
# The lane's met4 straps are its supply pins, and the top's met5 straps cross them every 100 um, VPWR at 68.56 and
# 168.56 um and VGND at 18.56, 118.56 and 218.56 um above the lane's south edge. The vias at those crossings are the
# only way in, so they are the sources rather than the whole length of each strap.
[power.sources]
VPWR = [
    ["met4", 27.76, 68.56], ["met4", 77.76, 68.56], ["met4", 127.76, 68.56], ["met4", 177.76, 68.56],
    ["met4", 227.76, 68.56], ["met4", 277.76, 68.56], ["met4", 327.76, 68.56], ["met4", 377.76, 68.56],
    ["met4", 427.76, 68.56], ["met4", 477.76, 68.56], ["met4", 527.76, 68.56], ["met4", 577.76, 68.56],
    ["met4", 627.76, 68.56], ["met4", 677.76, 68.56], ["met4", 727.76, 68.56], ["met4", 777.76, 68.56],
    ["met4", 827.76, 68.56], ["met4", 877.76, 68.56], ["met4", 927.76, 68.56], ["met4", 977.76, 68.56],
    ["met4", 1027.76, 68.56],
    ["met4", 27.76, 168.56], ["met4", 77.76, 168.56], ["met4", 127.76, 168.56], ["met4", 177.76, 168.56],
    ["met4", 227.76, 168.56], ["met4", 277.76, 168.56], ["met4", 327.76, 168.56], ["met4", 377.76, 168.56],
    ["met4", 427.76, 168.56], ["met4", 477.76, 168.56], ["met4", 527.76, 168.56], ["met4", 577.76, 168.56],
    ["met4", 627.76, 168.56], ["met4", 677.76, 168.56], ["met4", 727.76, 168.56], ["met4", 777.76, 168.56],
    ["met4", 827.76, 168.56], ["met4", 877.76, 168.56], ["met4", 927.76, 168.56], ["met4", 977.76, 168.56],
    ["met4", 1027.76, 168.56],
]
VGND = [
    ["met4", 52.76, 18.56], ["met4", 102.76, 18.56], ["met4", 152.76, 18.56], ["met4", 202.76, 18.56],
    ["met4", 252.76, 18.56], ["met4", 302.76, 18.56], ["met4", 352.76, 18.56], ["met4", 402.76, 18.56],
    ["met4", 452.76, 18.56], ["met4", 502.76, 18.56], ["met4", 552.76, 18.56], ["met4", 602.76, 18.56],
    ["met4", 652.76, 18.56], ["met4", 702.76, 18.56], ["met4", 752.76, 18.56], ["met4", 802.76, 18.56],
    ["met4", 852.76, 18.56], ["met4", 902.76, 18.56], ["met4", 952.76, 18.56], ["met4", 1002.76, 18.56],
    ["met4", 52.76, 118.56], ["met4", 102.76, 118.56], ["met4", 152.76, 118.56], ["met4", 202.76, 118.56],
    ["met4", 252.76, 118.56], ["met4", 302.76, 118.56], ["met4", 352.76, 118.56], ["met4", 402.76, 118.56],
    ["met4", 452.76, 118.56], ["met4", 502.76, 118.56], ["met4", 552.76, 118.56], ["met4", 602.76, 118.56],
    ["met4", 652.76, 118.56], ["met4", 702.76, 118.56], ["met4", 752.76, 118.56], ["met4", 802.76, 118.56],
    ["met4", 852.76, 118.56], ["met4", 902.76, 118.56], ["met4", 952.76, 118.56], ["met4", 1002.76, 118.56],
    ["met4", 52.76, 218.56], ["met4", 102.76, 218.56], ["met4", 152.76, 218.56], ["met4", 202.76, 218.56],
    ["met4", 252.76, 218.56], ["met4", 302.76, 218.56], ["met4", 352.76, 218.56], ["met4", 402.76, 218.56],
    ["met4", 452.76, 218.56], ["met4", 502.76, 218.56], ["met4", 552.76, 218.56], ["met4", 602.76, 218.56],
    ["met4", 652.76, 218.56], ["met4", 702.76, 218.56], ["met4", 752.76, 218.56], ["met4", 802.76, 218.56],
    ["met4", 852.76, 218.56], ["met4", 902.76, 218.56], ["met4", 952.76, 218.56], ["met4", 1002.76, 218.56],
]

# Release 2.2 keeps release 2.0's outline, pins and pin order, so the lane stays a drop-in for release 2.1's top
[frozen]
start = "build/v2/pic_lane/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the lane takes the line marks' change as an ECO, and the top's layout relies on its outline and pins"
