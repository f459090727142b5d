# Branch partition sync_branch of derivative T4 (four Farrow taps), built from its patched copy
include = "signoff/sync_branch_t4.limits.toml"
design = "designs/sync_branch_t4.json"

# The top's divider drives clk_half and clk_qtr from clk_core and aligns their rising edges with it,
# so the three clock pins keep a fixed phase and their crossings are timed as synchronous paths
related_clocks = [["clk_core", "clk_half", "clk_qtr"]]

[files]
synth = "build/t4/flow/sync_branch/synth/sync_branch.v"
def = "build/t4/flow/sync_branch/final/sync_branch.def"
gds = "build/t4/flow/sync_branch/final/sync_branch.gds"

[[mode]]
name = "func"
sdc = ["constraints/sync_branch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sync_branch.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition holds no clock mux or reset synchronizer; the port keeps its test interface the same as the top's"

# Port budgets of the partition, derived from the top's in the constraints
[[timing.port]]
name = "fe*"
input_ns = [0.0, 15.0]

[[timing.port]]
name = "ctl*"
input_ns = [0.0, 24.0]

[[timing.port]]
name = "slot_phase*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "conf*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "pil*"
input_ns = [0.0, 8.8]

[[timing.port]]
name = "fft*"
output_ns = [0.0, 7.9]

[[timing.port]]
name = "rpt*"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "rst*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# The kit's extra rules run on one core and take hours at this size; the main rules run in full
[decks]
extra_rules = false

# The partition bench replays the model's pilot vectors and runs its own pilot tests at the
# partition's own ports
[[extra_bench]]
top = "sync_branch_tb"
files = ["build/t4/src/tb/branch/sync_branch_tb.sv"]
plusargs = [
    "+vectors=tests/cases/pilot_45.txt",
    "+vectors=tests/cases/pilot_89.txt",
    "+vectors=tests/cases/pilot_177.txt",
    "+vectors=tests/cases/pilot_saturate.txt",
    "+vectors=tests/cases/pilot_double.txt",
    "+vectors=tests/cases/pilot_short.txt",
    "+test=missing_last",
    "+test=reset_drain",
]

# The top bench's test-mode run, built with scan_mode driven; the functional runs tie it low
[[extra_bench]]
top = "anabatic_sync_tb"
files = [
    "build/t4/src/rtl/top/anabatic_sync.sv",
    "build/t4/src/rtl/top/broadcast_launch.sv",
    "build/t4/src/rtl/top/clock_divider.sv",
    "build/t4/src/rtl/top/combiner_loops.sv",
    "build/t4/src/rtl/top/control_crossing.sv",
    "build/t4/src/rtl/top/estimate_output.sv",
    "build/t4/src/rtl/top/event_counter.sv",
    "build/t4/src/rtl/top/loop_filter.sv",
    "build/t4/src/rtl/top/mean_divider.sv",
    "build/t4/src/rtl/top/peak_search.sv",
    "build/t4/src/rtl/top/read_join.sv",
    "build/t4/src/rtl/top/register_file.sv",
    "build/t4/src/rtl/top/register_port_core.sv",
    "build/t4/src/rtl/top/register_port_host.sv",
    "build/t4/src/rtl/top/report_registers.sv",
    "build/t4/src/rtl/top/reset_control.sv",
    "build/t4/src/rtl/top/slot_accumulators.sv",
    "build/t4/src/rtl/top/slot_phase_generator.sv",
    "build/t4/src/rtl/top/window_counter.sv",
    "build/t4/src/tb/anabatic_sync_tb.sv",
]
inc = ["build/t4/src/tb"]
defines = ["TB_SCAN_MODE"]
plusargs = ["+test=testmode"]

# The magnitude clamp guards a value that 12-bit inputs cannot reach
[[coverage.exclude]]
module = "cordic_vector"
text = ["x_scaled_down > 10'd255"]
reason = "x_in and y_in are 12-bit, so the folded vector is at most 8192 x sqrt(2) = 11,585 long and x ends at most 19,079 after the 14 iterations (gain 1.647, all 2^24 inputs run through the model's bit-exact CORDIC); x >>> 7 is then at most 149 and never above 255"
