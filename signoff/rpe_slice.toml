include = "signoff/rpe_slice.limits.toml"
design = "designs/rpe_slice.json"

[files]
synth = "build/rpe_slice/1_synth.v"
odb = "build/rpe_slice/final.odb"
gds = "build/rpe_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpe_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_slice_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"
