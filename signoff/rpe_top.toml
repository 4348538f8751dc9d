include = "signoff/rpe_top.limits.toml"
design = "designs/rpe_top.json"
patience = 4

[files]
synth = "build/rpe_top/1_synth.v"
odb = "build/rpe_top/final.odb"
gds = "build/rpe_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_top_shift.sdc"]

[[macro]]
name = "rpe_slice"
lef = "build/rpe_slice/views/rpe_slice.lef"
gds = "build/rpe_slice/final.gds"
lib = { slow = "build/rpe_slice/views/rpe_slice_slow.lib", fast = "build/rpe_slice/views/rpe_slice_fast.lib", typical = "build/rpe_slice/views/rpe_slice_typical.lib" }

[[macro]]
name = "rpe_region_table"
lef = "build/rpe_region_table/views/rpe_region_table.lef"
gds = "build/rpe_region_table/final.gds"
lib = { slow = "build/rpe_region_table/views/rpe_region_table_slow.lib", fast = "build/rpe_region_table/views/rpe_region_table_fast.lib", typical = "build/rpe_region_table/views/rpe_region_table_typical.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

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
