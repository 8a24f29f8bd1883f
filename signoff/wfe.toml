include = ["signoff/wfe.limits.toml", "signoff/wfe_power_sources.toml"]
design = "designs/wfe.json"
patience = 4

[files]
synth = "build/wfe/synth.v"
def = "build/wfe/final.def"
gds = "build/wfe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wfe/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfe/shift.sdc"]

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
name = "fakeram7_256x34"
model = ["rtl/lib/model/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/lib/model/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/lib/model/fakeram7_64x256.sv"]

[[macro]]
name = "wfe_chan"
lef = "build/wfe_chan/abstract/wfe_chan.lef"
gds = "build/wfe_chan/final.gds"
lib = { slow = "build/wfe_chan/abstract/wfe_chan_SS.lib", typical = "build/wfe_chan/abstract/wfe_chan_TT.lib", fast = "build/wfe_chan/abstract/wfe_chan_FF.lib" }

[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every register port response is OKAY"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "the registers are 32-bit words at word addresses, and no writable field reaches above bit 27"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# A row released on its seventh partial sum must fail the testbench, since
# every partition's sum in every row is non-zero and differs between rows.
[[fault]]
patch = "tests/cases/faults/release_early.patch"
fails = "bench"
