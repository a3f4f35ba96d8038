# Compaction slice, hardened once and placed four times
include = "signoff/wcu_slice.limits.toml"
design = "designs/wcu_slice.json"

[files]
synth = "build/wcu_slice/synth.v"
odb = "build/wcu_slice/final.odb"
gds = "build/wcu_slice/final.gds"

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
