include = "signoff/rpe_slice.limits.toml"
design = "designs/rpe_slice.json"
patience = 3

[files]
synth = "build/rpe_slice/1_synth.v"
odb = "build/rpe_slice/final.odb"
gds = "build/rpe_slice/final.gds"

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 80.0]
output_pct = [0.0, 80.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The top holds the functional ports still while the chains shift, and the shift constraints
# give every port the same 80% of the scan period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 80.0]
output_pct = [0.0, 80.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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

[[coverage.exclude]]
module = "rpe_slice_tracker"
text = ["default: begin"]
reason = "the sweep state is written only with its three named codes, so no input reaches the fourth and the default arm"
