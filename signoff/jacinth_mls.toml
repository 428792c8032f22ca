# ============================================================================
# jacinth_mls.toml - sign-off of the top level
# ============================================================================

include = "signoff/jacinth_mls.limits.toml"
design  = "design.json"

[files]
synth = "build/jacinth_mls/synth.v"
def   = "build/jacinth_mls/final.def"
gds   = "build/jacinth_mls/final.gds"

[sim]
models = ["sim/ICGx1_ASAP7_75t_L.sv"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/jacinth_mls/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jacinth_mls/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/jacinth_mls/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/jacinth_mls/bist.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# The chains shift at the 100 MHz test clock and stand still otherwise.
# With the synchronizers bypassed the tester drives the resets alongside
# the scan inputs.
[[timing.port]]
name       = ["scan_*", "rst_core_n", "rst_fabric_n"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["scan_*", "rst_core_n", "rst_fabric_n"]
input_pct  = [0.0, 10.0]
output_pct = [0.0, 10.0]

# The stream and bus ports keep their functional budgets in shift.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.55]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "mls_slice"
lef  = "build/mls_slice/mls_slice.lef"
gds  = "build/mls_slice/final.gds"
lib  = { slow = "build/mls_slice/mls_slice_ss.lib", typical = "build/mls_slice/mls_slice_tt.lib", fast = "build/mls_slice/mls_slice_ff.lib" }

# ============================================================================
# Crossings
# ============================================================================

# ---------------------------------------------------------------- resets
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["func"]
reason = "each reset is sampled only by the two-flop synchronizer of its own clock"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["bist"]
reason = "BIST runs with test mode off, so the synchronizers are in circuit as in functional operation"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["shift", "capture"]
reason = "test mode bypasses the synchronizers, and the tester changes the resets only between capture pulses"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "the TAP is cleared asynchronously as IEEE 1149.1 asks, and TMS is held high while trst_n rises, so the state stays in Test-Logic-Reset"

# ---------------------------------------------------------------- configuration bridge
[[crossing]]
scheme = "qualified"
from   = ["u_ahb.req_write", "u_ahb.req_addr", "u_ahb.req_wdata"]
reason = "request fields are held while req is high, and the core takes them under its synchronized req"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.req"]
reason = "four-phase request into the core"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.ack_error", "u_bridge.ack_rdata"]
reason = "response is held while ack is high, and the fabric takes it under its synchronized ack"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.ack"]
reason = "four-phase acknowledgment into the fabric"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.ports_open"]
reason = "core state level that closes the AHB-Lite slave"

# ---------------------------------------------------------------- TAP and BIST
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_run"]
reason = "BIST_CTRL run bit, a level, into the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.status_done"]
reason = "BIST done, a level, into the TAP"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.status_fail", "u_ctrl.status_signature"]
reason = "fail bits and signature are held while done is high, and the TAP captures them only under its synchronized done"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "top flops are swapped for scan flops after the floorplan and stitched with the slice chains after global placement"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes between clk_core and clk_fabric"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "IDLE and BUSY differ from NONSEQ and SEQ in bit 1 alone, and BUSY is answered like IDLE"
