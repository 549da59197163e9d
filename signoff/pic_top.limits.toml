# Bowenite-PIC top level: the specification's limits.
kind = "block"
kit = "sky130hd"
cells = 44000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.0909
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

[[timing.port]]
name = ["defect_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["rast*"]
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["fmt*"]
modes = ["func"]
output_ns = [0.0, 4.1]
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 4.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[goal]]
figure = "bench_pixels_per_cycle"
min = 32.0

[[goal]]
figure = "bench_passthrough_cycles"
max = 4

# Outline at RTL freeze: 4,419.68 x 1,262.76 um, the smallest rectangle at 3.5:1 that holds SRAM row N and the
# lane band (specification, Sizes). It lies under the 7 mm2 limit. The 54% top utilization that the formula asks
# for would give 4.34 mm2, which cannot hold row N, so that shortfall stays a listed miss of its own.
[[goal]]
figure = "die_area_um2"
max = 5581000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 3.465
max = 3.535
