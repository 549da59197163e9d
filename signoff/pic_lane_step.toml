# Lane partition of release 2.4: line marks that never step 128 blocks or more past the mark before them, whatever the
# hold of the east link, laid out again from synthesis in release 2.0's floorplan
include = "signoff/pic_lane.limits.toml"
design = "designs/pic_lane_step.json"

[files]
synth = "build/step/pic_lane/synth.v"
def = "build/step/pic_lane/final.def"
gds = "build/step/pic_lane/final.gds"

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
# mark_release, the marks of a stripe whose first lines meet hundreds of released short-stripe ends, in place of
# suppression_end, and mark_hold, a hold of the east link while a stripe enters 128 blocks, in place of hidden_start, so
# that the faults below are judged on them and the gate-level runs meet those marks. Here are suppression_end and
# hidden_start; the fix's flush cases, resets around the flush, the line writer's buffer against the flush's reads,
# a held write that the flush's first line reads, a reset that cuts a packet before a stripe start and one seed of the
# random run of cut lines against the flush; and the line marks' runs: stripes longer than 65,536 lines, blocks whose
# first line is cut, flushes stopped at a block boundary, 65,536 lines with no centre beat, released ends against the
# next stripe's first records, during the next stripe's own flush, with the link held, and in the cycle of a closing
# centre beat; and holds of the link while a stripe enters 255 blocks and more than 255, holds released while the
# stripes still enter blocks, and a beat of all eight classes dropped behind a waiting mark. They count for coverage
# and mutants; make step-bench runs them on the changed sources, with seven more seeds. The lane is tested in place,
# so the top's RTL comes first.
[[extra_bench]]
top = "pic_tb"
files = ["build/step/src/rtl/pic_counters.sv", "build/step/src/rtl/pic_defect_fifo.sv",
    "build/step/src/rtl/pic_deframer.sv", "build/step/src/rtl/pic_east_link.sv",
    "build/step/src/rtl/pic_line_buffer.sv", "build/step/src/rtl/pic_line_writer.sv",
    "build/step/src/rtl/pic_parser.sv", "build/step/src/rtl/pic_pass_through.sv",
    "build/step/src/rtl/pic_record_merger.sv", "build/step/src/rtl/pic_reset_pipe.sv",
    "build/step/src/rtl/pic_sram_256x32.sv", "build/step/src/rtl/pic_sram_512x32.sv",
    "build/step/src/rtl/pic_tile_reader.sv", "build/step/src/rtl/pic_tile_store.sv", "build/step/src/rtl/pic_top.sv",
    "build/step/src/model/pic_model_pkg.sv", "build/step/src/tb/pic_check_pkg.sv", "build/step/src/tb/pic_stim_pkg.sv",
    "build/step/src/tb/pic_tb.sv"]
plusargs = ["+test=suppression_end", "+test=hidden_start", "+test=flush_cases", "+test=flush_reset", "+test=write_buffer", "+test=held_write",
    "+test=reset_packet", "+test=flush_random +seed=1", "+test=mark_wrap", "+test=mark_stop", "+test=mark_cut",
    "+test=mark_gap", "+test=mark_order", "+test=mark_flush", "+test=mark_held", "+test=mark_close", "+test=mark_lapse",
    "+test=mark_drain", "+test=mark_classes"]
timescale = "1ns/1ps"

# A lane whose stripe keeps its line mark across a released short-stripe end, so that its next records follow that end
# with no mark. make step-src rebuilds the changed copy of the sources from the patched lane.
[[fault]]
patch = "tests/faults/mark_end_kept.patch"
build = "make step-src"
fails = "bench:run/test=mark_release"

# A lane whose waiting mark names the stripe's block after a hold of any length, as release 2.3's did, so that a mark
# 128 blocks on reads as no step
[[fault]]
patch = "tests/faults/mark_lead_dropped.patch"
build = "make step-src"
fails = "bench:run/test=mark_hold"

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

# Release 2.4 keeps release 2.0's outline, pins and pin order, which releases 2.1 to 2.3 kept, so the lane stays a
# drop-in for release 2.1's top
[frozen]
start = "build/v2/pic_lane/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the lane is laid out again for the line marks' change, and the top's layout relies on its outline and pins"
