# Bowfin-WCU compaction slice: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000

[timing]
max_slew_ns = 0.090

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.7
clock_slew_ps = 60

[routing]
top_layer = "M6"

# die outline for 56% utilization on a 2:1 rectangle (273 rows, 147.42 x 73.71 um)
[[goal]]
figure = "die_area_um2"
max = 10870
