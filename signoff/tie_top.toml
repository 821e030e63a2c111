include = "signoff/tie_top.limits.toml"
design = "design.json"
# the top takes in eight routed lanes
patience = 2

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
report = "build/sig_full_lane/report.json"

# the standby bench of the register port's standby bit, by the ports alone, on the testbench's
# own modules
[[extra_bench]]
top = "tie_standby_tb"
files = ["tb/tie_tb_model_pkg.sv", "tb/tie_tb_adc.sv", "tb/tie_tb_reg_port.sv", "tb/tie_tb_stream_sink.sv",
  "tests/standby/tie_standby_tb.sv"]
inc = ["tb"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "tie_burst_tb"
files = ["tb/tie_tb_model_pkg.sv", "tb/tie_tb_adc.sv", "tb/tie_tb_reg_port.sv", "tb/tie_tb_stream_sink.sv",
  "tests/burst/tie_burst_tb.sv"]
inc = ["tb"]
plusargs = ["+period_ns=1.111"]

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
# The chip's bump array: each rail's bumps 50 um apart, VSS offset by half a pitch in
# both directions, each a 16 um pad over one M9 strap of its rail, fed at its middle and
# 6 um either side.
sources.VDD = [
  ["M9", 8.28, 19.0], ["M9", 8.28, 25.0], ["M9", 8.28, 31.0], ["M9", 8.28, 69.0], ["M9", 8.28, 75.0], ["M9", 8.28, 81.0],
  ["M9", 8.28, 119.0], ["M9", 8.28, 125.0], ["M9", 8.28, 131.0], ["M9", 8.28, 169.0], ["M9", 8.28, 175.0], ["M9", 8.28, 181.0],
  ["M9", 58.28, 19.0], ["M9", 58.28, 25.0], ["M9", 58.28, 31.0], ["M9", 58.28, 69.0], ["M9", 58.28, 75.0], ["M9", 58.28, 81.0],
  ["M9", 58.28, 119.0], ["M9", 58.28, 125.0], ["M9", 58.28, 131.0], ["M9", 58.28, 169.0], ["M9", 58.28, 175.0], ["M9", 58.28, 181.0],
  ["M9", 108.28, 19.0], ["M9", 108.28, 25.0], ["M9", 108.28, 31.0], ["M9", 108.28, 69.0], ["M9", 108.28, 75.0], ["M9", 108.28, 81.0],
  ["M9", 108.28, 119.0], ["M9", 108.28, 125.0], ["M9", 108.28, 131.0], ["M9", 108.28, 169.0], ["M9", 108.28, 175.0], ["M9", 108.28, 181.0],
  ["M9", 158.28, 19.0], ["M9", 158.28, 25.0], ["M9", 158.28, 31.0], ["M9", 158.28, 69.0], ["M9", 158.28, 75.0], ["M9", 158.28, 81.0],
  ["M9", 158.28, 119.0], ["M9", 158.28, 125.0], ["M9", 158.28, 131.0], ["M9", 158.28, 169.0], ["M9", 158.28, 175.0], ["M9", 158.28, 181.0],
  ["M9", 208.28, 19.0], ["M9", 208.28, 25.0], ["M9", 208.28, 31.0], ["M9", 208.28, 69.0], ["M9", 208.28, 75.0], ["M9", 208.28, 81.0],
  ["M9", 208.28, 119.0], ["M9", 208.28, 125.0], ["M9", 208.28, 131.0], ["M9", 208.28, 169.0], ["M9", 208.28, 175.0], ["M9", 208.28, 181.0],
  ["M9", 258.28, 19.0], ["M9", 258.28, 25.0], ["M9", 258.28, 31.0], ["M9", 258.28, 69.0], ["M9", 258.28, 75.0], ["M9", 258.28, 81.0],
  ["M9", 258.28, 119.0], ["M9", 258.28, 125.0], ["M9", 258.28, 131.0], ["M9", 258.28, 169.0], ["M9", 258.28, 175.0], ["M9", 258.28, 181.0],
  ["M9", 308.28, 19.0], ["M9", 308.28, 25.0], ["M9", 308.28, 31.0], ["M9", 308.28, 69.0], ["M9", 308.28, 75.0], ["M9", 308.28, 81.0],
  ["M9", 308.28, 119.0], ["M9", 308.28, 125.0], ["M9", 308.28, 131.0], ["M9", 308.28, 169.0], ["M9", 308.28, 175.0], ["M9", 308.28, 181.0],
  ["M9", 358.28, 19.0], ["M9", 358.28, 25.0], ["M9", 358.28, 31.0], ["M9", 358.28, 69.0], ["M9", 358.28, 75.0], ["M9", 358.28, 81.0],
  ["M9", 358.28, 119.0], ["M9", 358.28, 125.0], ["M9", 358.28, 131.0], ["M9", 358.28, 169.0], ["M9", 358.28, 175.0], ["M9", 358.28, 181.0],
  ["M9", 408.28, 19.0], ["M9", 408.28, 25.0], ["M9", 408.28, 31.0], ["M9", 408.28, 69.0], ["M9", 408.28, 75.0], ["M9", 408.28, 81.0],
  ["M9", 408.28, 119.0], ["M9", 408.28, 125.0], ["M9", 408.28, 131.0], ["M9", 408.28, 169.0], ["M9", 408.28, 175.0], ["M9", 408.28, 181.0],
  ["M9", 458.28, 19.0], ["M9", 458.28, 25.0], ["M9", 458.28, 31.0], ["M9", 458.28, 69.0], ["M9", 458.28, 75.0], ["M9", 458.28, 81.0],
  ["M9", 458.28, 119.0], ["M9", 458.28, 125.0], ["M9", 458.28, 131.0], ["M9", 458.28, 169.0], ["M9", 458.28, 175.0], ["M9", 458.28, 181.0],
  ["M9", 508.28, 19.0], ["M9", 508.28, 25.0], ["M9", 508.28, 31.0], ["M9", 508.28, 69.0], ["M9", 508.28, 75.0], ["M9", 508.28, 81.0],
  ["M9", 508.28, 119.0], ["M9", 508.28, 125.0], ["M9", 508.28, 131.0], ["M9", 508.28, 169.0], ["M9", 508.28, 175.0], ["M9", 508.28, 181.0],
  ["M9", 558.28, 19.0], ["M9", 558.28, 25.0], ["M9", 558.28, 31.0], ["M9", 558.28, 69.0], ["M9", 558.28, 75.0], ["M9", 558.28, 81.0],
  ["M9", 558.28, 119.0], ["M9", 558.28, 125.0], ["M9", 558.28, 131.0], ["M9", 558.28, 169.0], ["M9", 558.28, 175.0], ["M9", 558.28, 181.0],
  ["M9", 608.28, 19.0], ["M9", 608.28, 25.0], ["M9", 608.28, 31.0], ["M9", 608.28, 69.0], ["M9", 608.28, 75.0], ["M9", 608.28, 81.0],
  ["M9", 608.28, 119.0], ["M9", 608.28, 125.0], ["M9", 608.28, 131.0], ["M9", 608.28, 169.0], ["M9", 608.28, 175.0], ["M9", 608.28, 181.0],
]
sources.VSS = [
  ["M9", 30.08, 44.0], ["M9", 30.08, 50.0], ["M9", 30.08, 56.0], ["M9", 30.08, 94.0], ["M9", 30.08, 100.0], ["M9", 30.08, 106.0],
  ["M9", 30.08, 144.0], ["M9", 30.08, 150.0], ["M9", 30.08, 156.0], ["M9", 80.08, 44.0], ["M9", 80.08, 50.0], ["M9", 80.08, 56.0],
  ["M9", 80.08, 94.0], ["M9", 80.08, 100.0], ["M9", 80.08, 106.0], ["M9", 80.08, 144.0], ["M9", 80.08, 150.0], ["M9", 80.08, 156.0],
  ["M9", 130.08, 44.0], ["M9", 130.08, 50.0], ["M9", 130.08, 56.0], ["M9", 130.08, 94.0], ["M9", 130.08, 100.0], ["M9", 130.08, 106.0],
  ["M9", 130.08, 144.0], ["M9", 130.08, 150.0], ["M9", 130.08, 156.0], ["M9", 180.08, 44.0], ["M9", 180.08, 50.0], ["M9", 180.08, 56.0],
  ["M9", 180.08, 94.0], ["M9", 180.08, 100.0], ["M9", 180.08, 106.0], ["M9", 180.08, 144.0], ["M9", 180.08, 150.0], ["M9", 180.08, 156.0],
  ["M9", 230.08, 44.0], ["M9", 230.08, 50.0], ["M9", 230.08, 56.0], ["M9", 230.08, 94.0], ["M9", 230.08, 100.0], ["M9", 230.08, 106.0],
  ["M9", 230.08, 144.0], ["M9", 230.08, 150.0], ["M9", 230.08, 156.0], ["M9", 280.08, 44.0], ["M9", 280.08, 50.0], ["M9", 280.08, 56.0],
  ["M9", 280.08, 94.0], ["M9", 280.08, 100.0], ["M9", 280.08, 106.0], ["M9", 280.08, 144.0], ["M9", 280.08, 150.0], ["M9", 280.08, 156.0],
  ["M9", 330.08, 44.0], ["M9", 330.08, 50.0], ["M9", 330.08, 56.0], ["M9", 330.08, 94.0], ["M9", 330.08, 100.0], ["M9", 330.08, 106.0],
  ["M9", 330.08, 144.0], ["M9", 330.08, 150.0], ["M9", 330.08, 156.0], ["M9", 380.08, 44.0], ["M9", 380.08, 50.0], ["M9", 380.08, 56.0],
  ["M9", 380.08, 94.0], ["M9", 380.08, 100.0], ["M9", 380.08, 106.0], ["M9", 380.08, 144.0], ["M9", 380.08, 150.0], ["M9", 380.08, 156.0],
  ["M9", 430.08, 44.0], ["M9", 430.08, 50.0], ["M9", 430.08, 56.0], ["M9", 430.08, 94.0], ["M9", 430.08, 100.0], ["M9", 430.08, 106.0],
  ["M9", 430.08, 144.0], ["M9", 430.08, 150.0], ["M9", 430.08, 156.0], ["M9", 480.08, 44.0], ["M9", 480.08, 50.0], ["M9", 480.08, 56.0],
  ["M9", 480.08, 94.0], ["M9", 480.08, 100.0], ["M9", 480.08, 106.0], ["M9", 480.08, 144.0], ["M9", 480.08, 150.0], ["M9", 480.08, 156.0],
  ["M9", 530.08, 44.0], ["M9", 530.08, 50.0], ["M9", 530.08, 56.0], ["M9", 530.08, 94.0], ["M9", 530.08, 100.0], ["M9", 530.08, 106.0],
  ["M9", 530.08, 144.0], ["M9", 530.08, 150.0], ["M9", 530.08, 156.0], ["M9", 580.08, 44.0], ["M9", 580.08, 50.0], ["M9", 580.08, 56.0],
  ["M9", 580.08, 94.0], ["M9", 580.08, 100.0], ["M9", 580.08, 106.0], ["M9", 580.08, 144.0], ["M9", 580.08, 150.0], ["M9", 580.08, 156.0],
]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, each in front of a rising-edge flip-flop that takes the chain from another clock tree"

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
from = ["u_core_reset_hold.reset_flag_q", "u_mem_reset_hold.reset_flag_q"]
reason = "each domain's reset-active term, registered, into the other side of the mark list hand-over, which resets as one unit"

[[crossing]]
scheme = "qualified"
from = ["u_mark_merger.list_a_count", "u_mark_merger.list_b_count", "u_mark_stream.list_a_dropped", "u_mark_stream.list_b_dropped"]
reason = "list fill counts held from hand-over until return, and drop flags held until the list comes back, each read after its pointer's synchronizer"

[[coverage.exclude]]
module = "tie_top_register_port"
text = ["default: begin"]
reason = "the access state only ever takes its five named codes, so no input reaches the default arm"
