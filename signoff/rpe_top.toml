include = "signoff/rpe_top.limits.toml"
design = "designs/rpe_top.json"
patience = 4

[files]
synth = "build/rpe_top/1_synth.v"
odb = "build/rpe_top/final.odb"
gds = "build/rpe_top/final.gds"

[timing]
max_delay_ns = 0.909

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous reset pin reaches only the first stage of the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "rst_n is held inactive while the chains shift, and the synchronizer flops are chain cells then"

[[allow]]
what = "constant_output"
names = ["wr0_awlen", "wr0_awsize", "wr0_awburst", "wr0_wlast", "wr1_awlen", "wr1_awsize", "wr1_awburst", "wr1_wlast"]
reason = "every write is one 64-byte INCR beat, so these AXI fields are fixed by the interface"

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

[[coverage.exclude]]
module = "rpe_slice_tracker"
text = ["default: begin"]
reason = "the completion sequence state is written only with its five named codes, so no input reaches the other three and the default arm"
