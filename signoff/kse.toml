# Teramo-KSE sign-off configuration
include = "signoff/kse.limits.toml"
design = "design.json"

[files]
synth = "build/kse/synth.v"
odb = "build/kse/6_final.odb"
gds = "build/kse/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/kse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/kse_shift.sdc"]

# Macros with the project's overwrite models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.sv", "tb/models/kse_sram_fault_pkg.sv"]

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after global placement, so the RTL ties scan_out low"
