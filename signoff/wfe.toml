include = ["signoff/wfe.limits.toml", "signoff/wfe_power_sources.toml"]
design = "designs/wfe.json"
patience = 4

# cfg_clk is core_clk divided by two outside the block, with rising edges
# aligned at the ports, and the constraints time the two as synchronous.
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/wfe/synth.v"
def = "build/wfe/final.def"
gds = "build/wfe/final.gds"

# Rows one partial sum short at an abort and at a core reset, at the top's
# ports; the main bench's runs stop jobs only after their first rows are
# complete.
[[extra_bench]]
top = "wfe_row_short_tb"
files = ["tb/wfe_tb_channel.sv", "tests/row_short/wfe_row_short_tb.sv"]
plusargs = ["+stop=both"]
timescale = "1ns/1ps"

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

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage_first", "u_core_reset_sync.stage_second"]
reason = "asynchronous assertion, release through the top's core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage_first", "u_cfg_reset_sync.stage_second"]
reason = "asynchronous assertion, release through the top's cfg reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_chan*.core_rst_n"]
reason = "raw core reset into each partition, which releases it through its own core reset synchronizer, checked by the partition's sign-off"

[[crossing]]
scheme = "other"
from = ["ch_rst_n*"]
to = ["u_chan*.ch_rst_n"]
reason = "raw channel reset into its partition, which releases it through its own channel reset synchronizer, checked by the partition's sign-off"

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
