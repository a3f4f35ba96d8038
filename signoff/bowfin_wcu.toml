# Bowfin-WCU top level
include = "signoff/bowfin_wcu.limits.toml"

[files]
synth = "build/bowfin_wcu/synth.v"
odb = "build/bowfin_wcu/final.odb"
gds = "build/bowfin_wcu/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/bowfin_wcu.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bowfin_wcu.sdc"]

# Remaining port budgets of the specification (driver, load, fetch request, ready outputs, scan, shift)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "fetch_req_*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "*_ready"
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.425]

[[macro]]
name = "wcu_slice"
lef = "build/wcu_slice/wcu_slice.lef"
gds = "build/wcu_slice/final.gds"
lib = { slow = "build/wcu_slice/wcu_slice_slow.lib", fast = "build/wcu_slice/wcu_slice_fast.lib", typical = "build/wcu_slice/wcu_slice_typical.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/sram/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
