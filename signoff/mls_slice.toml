# ============================================================================
# mls_slice.toml - sign-off of the slice partition
# ============================================================================

include = "signoff/mls_slice.limits.toml"
design  = "designs/mls_slice.json"

[files]
synth = "build/mls_slice/synth.v"
def   = "build/mls_slice/final.def"
gds   = "build/mls_slice/final.gds"

[sim]
models = ["sim/ICGx1_ASAP7_75t_L.sv"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/mls_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mls_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/mls_slice/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/mls_slice/bist.sdc"]

# ============================================================================
# Boundary budgets
# ============================================================================

# The chains shift at the 100 MHz test clock and stand still otherwise.
[[timing.port]]
name       = ["scan_*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["scan_*"]
input_pct  = [0.0, 10.0]
output_pct = [0.0, 10.0]

# The top's share of every other boundary path.
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.7]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# ============================================================================
# Scan and structure
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into six chains after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "a lockup latch ends each chain, so that the top can join the chains of any two slices on one edge"

[[allow]]
what   = "unread_input"
names  = [
  "desc_data[66]", "desc_data[67]", "desc_data[68]", "desc_data[69]", "desc_data[70]",
  "desc_data[71]", "desc_data[72]", "desc_data[73]", "desc_data[74]", "desc_data[75]",
  "desc_data[76]", "desc_data[77]", "desc_data[78]", "desc_data[79]", "desc_data[80]",
  "desc_data[81]", "desc_data[82]", "desc_data[83]", "desc_data[84]", "desc_data[85]",
  "desc_data[86]", "desc_data[87]", "desc_data[88]", "desc_data[89]", "desc_data[90]",
  "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]"
]
reason = "reserved bits of the descriptor word"

[[allow]]
what   = "unread_input"
names  = [
  "fb_data[10]", "fb_data[11]", "fb_data[12]", "fb_data[13]", "fb_data[14]", "fb_data[15]",
  "fb_data[16]", "fb_data[17]", "fb_data[18]", "fb_data[19]", "fb_data[20]", "fb_data[21]",
  "fb_data[22]", "fb_data[23]", "fb_data[24]", "fb_data[25]", "fb_data[42]", "fb_data[43]",
  "fb_data[44]", "fb_data[45]", "fb_data[46]", "fb_data[47]", "fb_data[48]", "fb_data[49]",
  "fb_data[50]", "fb_data[51]", "fb_data[52]", "fb_data[53]", "fb_data[54]", "fb_data[55]",
  "fb_data[56]", "fb_data[57]", "fb_data[58]", "fb_data[59]", "fb_data[60]", "fb_data[61]",
  "fb_data[62]", "fb_data[63]"
]
reason = "feedback fields that only the top's duplicate tracker reads, and reserved bits"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice has no reset synchronizer to bypass, and the port keeps the boundary of all four copies alike"

# ============================================================================
# Coverage exclusions
# ============================================================================

[[coverage.exclude]]
module = "mls_march"
text   = ["if (launch) begin"]
reason = "run is low when reset ends and the engine returns to IDLE only with run low, so run always rises in IDLE with run_prev low and launches"

[[coverage.exclude]]
module = "mls_slice_feedback"
text   = ["if (word_valid && queued_valid[1]) begin"]
reason = "fb_ready is low while a word waits and for three cycles after a miss, and two registers lie between it and the queue, so no third word arrives while two wait"

[[coverage.exclude]]
module = "mls_slice_policy"
text   = ["end else if (wait_count != '1) begin"]
reason = "hold_desc at a wait of 15 empties the W stage within three cycles and fires the access, so the wait never reaches 31"

# ============================================================================
# Power
# ============================================================================

# The slice draws most in the sustained duplicate-heavy run of the top's
# bench, over the window of its sustained phase.
[power]
workload = "test=dup_heavy"
from_ns  = "heavy_from_ns"
to_ns    = "heavy_to_ns"

# ============================================================================
# Goals
# ============================================================================

# Release 2.2 recovers power on the duplicate-heavy workload at SS: 10%
# below release 2.0's 16.99 mW (run rel20-01).
[[goal]]
figure = "power_mw"
max    = 15.29
