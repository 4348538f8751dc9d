include = "signoff/rpe_region_table.limits.toml"
design = "designs/rpe_region_table.json"

[files]
synth = "build/rpe_region_table/1_synth.v"
odb = "build/rpe_region_table/final.odb"
gds = "build/rpe_region_table/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpe_region_table_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_region_table_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"
