include = "signoff/tie_lane.limits.toml"
design = "designs/tie_lane.json"

[files]
synth = "build/tie_lane/synth.v"
def = "build/tie_lane/final.def"
gds = "build/tie_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tie_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tie_lane_shift.sdc"]

# In shift the adc_clk pin carries scan_clk under a name of its own, so that the shift
# constraints can time the window between the two pins. It takes the scan clock's limits.
[[timing.clock]]
name = "scan_adc_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port budgets, shared out from the top's
[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [0.05, 1.45]
against = "pin"

[[timing.port]]
name = ["pt_rdata*", "ring_rdata*"]
modes = ["func"]
input_ns = [0.18, 0.355]

[[timing.port]]
name = ["pt_ren", "pt_raddr*", "pt_wen", "pt_waddr*", "pt_wdata*", "ring_ren", "ring_raddr*", "ring_wen", "ring_waddr*", "ring_wdata*"]
modes = ["func"]
output_ns = [-0.06, 0.175]

[[timing.port]]
name = ["cfg_*", "mark_*", "timebase_*", "pt_clk_en", "ring_clk_en"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["pt_ren", "pt_raddr*", "pt_wen", "pt_waddr*", "pt_wdata*", "ring_ren", "ring_raddr*", "ring_wen", "ring_waddr*", "ring_wdata*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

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

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "lane registers are word aligned and none is wider than 28 bits"

[[allow]]
what = "unread_input"
names = ["timebase_epoch[39]", "timebase_epoch[40]", "timebase_epoch[41]", "timebase_epoch[42]", "timebase_epoch[43]", "timebase_epoch[44]", "timebase_epoch[45]", "timebase_epoch[46]", "timebase_epoch[47]"]
reason = "the lane keeps timestamps modulo 2^(FRAC_BITS + 42), which takes the epoch's low 39 bits whatever FRAC_BITS is"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, each between chain segments of the ADC and core clock trees, transparent while the sending clock is low"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, lockup latches and the chains are added after placement, and functional use keeps scan_en and test_mode low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n"]
reason = "asynchronous reset inputs, each released through the two-stage reset synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_input_fifo.write_gray_q", "u_front.u_input_fifo.read_gray_q"]
reason = "input FIFO write and read pointers, Gray coded, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_capture_control.run_request_q", "u_front.u_capture.run_hold_q"]
reason = "the run request into the ADC domain and its answer back, levels held until seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_capture_control.core_reset_flag_q", "u_front.u_capture.adc_reset_flag_q"]
reason = "each domain's reset-active term, registered, into the other domain, so that both sides of the FIFO restart together"

[[crossing]]
scheme = "qualified"
from = ["u_front.u_input_fifo.entry_q"]
reason = "FIFO words, each written on the same ADC edge as the write pointer that covers it, and read only after that pointer has passed both synchronizer stages into the core domain"

[[extra_bench]]
top = "tie_lane_tb"
files = ["models/fakeregfile_128x64.sv", "models/fakeregfile_64x64.sv", "tb/tie_lane_tb.sv"]
plusargs = ["+test=reset", "+test=quiet", "+test=traffic", "+test=crossings", "+test=idle_adc_reset"]

[[extra_bench]]
top = "tie_burst_tb"
files = ["rtl/top/tie_top.sv", "rtl/top/tie_top_branch_enable.sv", "rtl/top/tie_top_mark_merger.sv",
  "rtl/top/tie_top_mark_stream.sv", "rtl/top/tie_top_register_port.sv", "rtl/top/tie_top_reset_hold.sv",
  "rtl/top/tie_top_timebase.sv", "models/fakeregfile_128x64.sv", "models/fakeregfile_64x64.sv",
  "tb/tie_tb_model_pkg.sv", "tb/tie_tb_adc.sv", "tb/tie_tb_reg_port.sv", "tb/tie_tb_stream_sink.sv",
  "tests/burst/tie_burst_tb.sv"]
inc = ["tb"]
plusargs = ["+period_ns=1.111"]
