# Top anabatic_sync of derivative T4 (four Farrow taps) with four placed T4 partitions, built from
# its patched copy, in which ECO 1's registers are ordinary RTL
include = "signoff/anabatic_sync_t4.limits.toml"
design = "designs/anabatic_sync_t4.json"
patience = 4

[files]
synth = "build/t4/flow/anabatic_sync/synth/anabatic_sync.v"
def = "build/t4/flow/anabatic_sync/final/anabatic_sync.def"
gds = "build/t4/flow/anabatic_sync/final/anabatic_sync.gds"

[[mode]]
name = "func"
sdc = ["constraints/anabatic_sync.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/anabatic_sync.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "sync_branch"
lef = "build/t4/flow/sync_branch/abstract/sync_branch.lef"
gds = "build/t4/flow/sync_branch/abstract/sync_branch.gds"
lib = { slow = "build/t4/flow/sync_branch/abstract/sync_branch_slow.lib", typical = "build/t4/flow/sync_branch/abstract/sync_branch_typ.lib", fast = "build/t4/flow/sync_branch/abstract/sync_branch_fast.lib" }
report = "build/signoff/sync_branch_t4/report.json"

# Register port: a four-phase handshake ("Register port" in the specification)
[[crossing]]
scheme = "synchroniser"
from = ["u_port_host.request", "u_port_core.done", "u_port_core.ready"]
reason = "the request, done and ready levels of the register port's handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_port_host.held_address", "u_port_host.held_data", "u_port_host.held_write"]
reason = "address, write data and direction are held while the request level that qualifies them is high"

[[crossing]]
scheme = "qualified"
from = ["u_port_core.read_data"]
to = ["u_port_host.cfg_rdata"]
reason = "read data is held while the done level that qualifies it is high"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_branch*.scan_in"]
modes = ["func"]
reason = "scan data moves only while the chains shift, in shift mode, where it is timed on the test clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_cfg_n"]
to = ["u_reset_control.u_core_sync.*", "u_reset_control.u_cfg_sync.*"]
modes = ["func"]
reason = "both resets assert asynchronously and reach only the reset synchronizers, which release them. The host side learns of a core reset only through the core side's ready and done levels, each through a two-stage synchronizer"

# Shift mode keeps the functional port budgets
[[timing.port]]
name = "fe*"
modes = ["shift"]
input_ns = [0.0, 14.0]

[[timing.port]]
name = "pil*"
modes = ["shift"]
input_ns = [0.0, 7.8]

[[timing.port]]
name = "div_sync"
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "fft*"
modes = ["shift"]
output_ns = [0.0, 6.9]

[[timing.port]]
name = "est*"
modes = ["shift"]
output_ns = [0.0, 12.5]

[[timing.port]]
name = "cfg*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "rst*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# The kit's extra rules run on one core and take hours at this size; the main rules run in full
[decks]
extra_rules = false

# The magnitude clamp guards a value that 12-bit inputs cannot reach
[[coverage.exclude]]
module = "cordic_vector"
text = ["x_scaled_down > 10'd255"]
reason = "x_in and y_in are 12-bit, so the folded vector is at most 8192 x sqrt(2) = 11,585 long and x ends at most 19,079 after the 14 iterations (gain 1.647, all 2^24 inputs run through the model's bit-exact CORDIC); x >>> 7 is then at most 149 and never above 255"

# The top's reference step cannot carry the unwrapped step past 18 bits
[[coverage.exclude]]
module = "pilot_unit"
text = ["unwrapped_wide > 20'sd131071", "unwrapped_wide < -20'sd131072"]
reason = "the peak search sends ctl_ref = c + (c >>> (5 - guard)) for a 16-bit CP angle c, so abs(ref) is at most 40,960; with a 16-bit step t the turn count is then -1, 0 or 1 and the unwrapped step stays within -73,727 to 73,726. The partition bench drives ctl_ref over its whole range and reaches both limits"

# The test-mode run, from the top bench built with scan_mode driven; the functional runs tie it low
[[extra_bench]]
top = "anabatic_sync_tb"
files = ["build/t4/src/tb/anabatic_sync_tb.sv"]
inc = ["build/t4/src/tb"]
defines = ["TB_SCAN_MODE"]
plusargs = ["+test=testmode"]
