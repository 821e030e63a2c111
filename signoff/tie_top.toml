include = "signoff/tie_top.limits.toml"
design = "design.json"

[files]
synth = "build/tie_top/synth.v"
def = "build/tie_top/final.def"
gds = "build/tie_top/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "tie_lane"
lef = "build/tie_lane/tie_lane.lef"
gds = "build/tie_lane/final.gds"
lib = { slow = "build/tie_lane/tie_lane_slow.lib", typical = "build/tie_lane/tie_lane_typical.lib", fast = "build/tie_lane/tie_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tie_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tie_top_shift.sdc"]

# port budgets beyond the specification's
[[timing.port]]
name = "mark_tready"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, lockup latches and the chains are added after placement, and functional use keeps scan_en and test_mode low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n"]
to = ["u_core_reset_sync.*", "u_mem_reset_sync.*"]
reason = "asynchronous reset inputs, each released through the two-stage reset synchronizer of its domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc_rst_n*"]
to = ["u_lane*.core_rst_n", "u_lane*.adc_rst_n"]
reason = "each lane releases these resets through reset synchronizers of its own, which the lane's sign-off checks"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "the register port's request, a four-phase handshake from outside"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "held by the requester from request to acknowledge, and taken only once the synchronized request has risen"

[[crossing]]
scheme = "synchroniser"
from = ["u_mark_merger.hand_pointer", "u_mark_stream.return_pointer", "u_mark_stream.discard"]
reason = "mark list hand-over and return pointers, Gray coded, and the stream's discard flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_hold.hold_count", "u_core_reset_sync.stage2_q", "u_mem_reset_hold.hold_count", "u_mem_reset_sync.stage2_q"]
reason = "each domain's reset-active term into the other side of the mark list hand-over, which resets as one unit"

[[crossing]]
scheme = "qualified"
from = ["u_mark_merger.list_a_count", "u_mark_merger.list_b_count", "u_mark_stream.list_a_dropped", "u_mark_stream.list_b_dropped"]
reason = "list fill counts held from hand-over until return, and drop flags held until the list comes back, each read after its pointer's synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["u_lane7.scan_out"]
reason = "the lane's timing view is written in functional mode, where its chain outputs have no clock, while in shift they leave the lane's last scan flip-flops on scan_clk"
