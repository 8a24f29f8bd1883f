include = "signoff/wfe_chan.limits.toml"
design = "designs/wfe_chan.json"
patience = 3

[files]
synth = "build/wfe_chan/synth.v"
def = "build/wfe_chan/final.def"
gds = "build/wfe_chan/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wfe_chan/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfe_chan/shift.sdc"]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/lib/model/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/lib/model/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# The partition is tested where it stands, so the bench also needs the top's
# merge banks.
[[macro]]
name = "fakeram7_256x34"
model = ["rtl/lib/model/fakeram7_256x34.sv"]
