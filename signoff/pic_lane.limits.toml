# Bowenite-PIC lane partition: the specification's limits. Port budgets follow the floorplan and stand in the lane's own configuration.
kind = "block"
kit = "sky130hd"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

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

# Outline at RTL freeze: 1,032.24 x 231.20 um, 60% utilization (specification, Sizes). The ECO keeps it.
[[goal]]
figure = "die_area_um2"
max = 238660
