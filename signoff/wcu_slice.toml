# Compaction slice, hardened once and placed four times
include = "signoff/wcu_slice.limits.toml"
design = "designs/wcu_slice.json"

[files]
synth = "build/wcu_slice/synth.v"
odb = "build/wcu_slice/final.odb"
gds = "build/wcu_slice/final.gds"

# IR drop at the specification's SRAM budgets
# The slice is fed over its own M6 supply pins, which is the default source, so no sources are listed.
# The specification counts each SRAM at its budget, 2.5 mW for a 256x64 and 1.5 mW for a 256x32, and
# macro_mw is that budget less the power that the SRAM's Liberty gives on the workload. The Liberty gives
# 3.029 mW for a 256x64 (mean of the four banks) and 2.995 mW for the 256x32, because both views carry the
# same internal power. Both already exceed their budgets (2.5 - 3.029 = -0.529 mW, 1.5 - 2.995 = -1.495 mW),
# and macro_mw must be above zero, so nothing is added. The drop is then judged at the Liberty power, which
# is the more pessimistic figure.
[power]
mode = "func"

[[mode]]
name = "func"
sdc = ["flow/constraints/wcu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/wcu_slice.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/sram/fakeram7_256x32.v"]

# Macros of the top, which the top's bench brings in around the slice
[[macro]]
name = "fakeram_256x128"
model = ["models/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/sram/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Slice ports: registered on both sides, the spine wire takes the rest of the period
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
