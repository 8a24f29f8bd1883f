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

[[crossing]]
scheme = "synchroniser"
from = ["u_response.head_even_gray", "u_response.head_odd_gray", "u_request_fifo.wptr_gray", "u_request_fifo.rptr_gray"]
reason = "Gray pointers that step at most one code per source cycle, each bit into its own two-flop chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_flush.flush_request", "u_flush.channel_flushed"]
reason = "flush handshake levels, each held until the other side has answered through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["release_count[3]"]
reason = "channel-up level, the AND of the synchronized channel reset and the top bit of its release count, which cannot glitch"

[[crossing]]
scheme = "reset"
from = ["u_channel_reset.stage_second"]
reason = "synchronized channel reset, which takes the channel-up level low at once when the channel is reset"

[[crossing]]
scheme = "reset"
from = ["ch_rst_n"]
to = ["u_channel_reset.stage_first", "u_channel_reset.stage_second"]
reason = "asynchronous assertion, release through the channel reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage_first", "u_core_reset.stage_second"]
reason = "asynchronous assertion, release through the core reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.entries"]
to = ["u_request_port.req_addr", "u_request_port.req_tag"]
reason = "request FIFO words, read on ch_clk only once the synchronized write pointer shows them"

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
