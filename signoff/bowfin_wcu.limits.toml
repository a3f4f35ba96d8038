# Bowfin-WCU top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 34000

[timing]
max_slew_ns = 0.090

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# weight ingress
[[timing.port]]
name = "wt_*"
modes = ["func"]
input_ns = [0.0, 0.330]

# mask port
[[timing.port]]
name = "mask_*"
modes = ["func"]
input_ns = [0.0, 0.380]

# fetch return
[[timing.port]]
name = "fetch_*"
modes = ["func"]
output_ns = [0.0, 0.425]

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[limits]
ir_drop_pct = 1.8
clock_slew_ps = 60

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained ingress rate with no fetch or merge holding the banks
[[goal]]
figure = "bench_beats_per_kcycle"
min = 1000

# uncontended fetch, request to data
[[goal]]
figure = "bench_fetch_latency_cycles"
max = 8

# die outline of the frozen floorplan: two slices, the staging SRAM column, the spine and the port bands
[[goal]]
figure = "die_area_um2"
max = 71300
