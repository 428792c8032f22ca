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

[[allow]]
what   = "constant_output"
names  = [
  "out0_data[92]", "out0_data[93]", "out0_data[94]", "out0_data[95]", "out0_data[96]", "out0_data[97]",
  "out0_data[98]", "out0_data[99]", "out0_data[100]", "out0_data[101]", "out0_data[102]", "out0_data[103]",
  "out1_data[92]", "out1_data[93]", "out1_data[94]", "out1_data[95]", "out1_data[96]", "out1_data[97]",
  "out1_data[98]", "out1_data[99]", "out1_data[100]", "out1_data[101]", "out1_data[102]", "out1_data[103]",
  "out2_data[92]", "out2_data[93]", "out2_data[94]", "out2_data[95]", "out2_data[96]", "out2_data[97]",
  "out2_data[98]", "out2_data[99]", "out2_data[100]", "out2_data[101]", "out2_data[102]", "out2_data[103]",
  "out3_data[92]", "out3_data[93]", "out3_data[94]", "out3_data[95]", "out3_data[96]", "out3_data[97]",
  "out3_data[98]", "out3_data[99]", "out3_data[100]", "out3_data[101]", "out3_data[102]", "out3_data[103]"
]
reason = "reserved bits of the output word, tied low at the port"

[[allow]]
what   = "unread_input"
names  = [
  "fb0_data[42]", "fb0_data[43]", "fb0_data[44]", "fb0_data[45]", "fb0_data[46]", "fb0_data[47]", "fb0_data[48]", "fb0_data[49]",
  "fb0_data[50]", "fb0_data[51]", "fb0_data[52]", "fb0_data[53]", "fb0_data[54]", "fb0_data[55]", "fb0_data[56]", "fb0_data[57]",
  "fb0_data[58]", "fb0_data[59]", "fb0_data[60]", "fb0_data[61]", "fb0_data[62]", "fb0_data[63]",
  "fb1_data[42]", "fb1_data[43]", "fb1_data[44]", "fb1_data[45]", "fb1_data[46]", "fb1_data[47]", "fb1_data[48]", "fb1_data[49]",
  "fb1_data[50]", "fb1_data[51]", "fb1_data[52]", "fb1_data[53]", "fb1_data[54]", "fb1_data[55]", "fb1_data[56]", "fb1_data[57]",
  "fb1_data[58]", "fb1_data[59]", "fb1_data[60]", "fb1_data[61]", "fb1_data[62]", "fb1_data[63]",
  "fb2_data[42]", "fb2_data[43]", "fb2_data[44]", "fb2_data[45]", "fb2_data[46]", "fb2_data[47]", "fb2_data[48]", "fb2_data[49]",
  "fb2_data[50]", "fb2_data[51]", "fb2_data[52]", "fb2_data[53]", "fb2_data[54]", "fb2_data[55]", "fb2_data[56]", "fb2_data[57]",
  "fb2_data[58]", "fb2_data[59]", "fb2_data[60]", "fb2_data[61]", "fb2_data[62]", "fb2_data[63]",
  "fb3_data[42]", "fb3_data[43]", "fb3_data[44]", "fb3_data[45]", "fb3_data[46]", "fb3_data[47]", "fb3_data[48]", "fb3_data[49]",
  "fb3_data[50]", "fb3_data[51]", "fb3_data[52]", "fb3_data[53]", "fb3_data[54]", "fb3_data[55]", "fb3_data[56]", "fb3_data[57]",
  "fb3_data[58]", "fb3_data[59]", "fb3_data[60]", "fb3_data[61]", "fb3_data[62]", "fb3_data[63]"
]
reason = "reserved feedback bits, which the top registers for none of its units"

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

[[coverage.exclude]]
module = "mls_ahb_slave"
text   = ["default: begin"]
reason = "the three state codes above ERROR2 are never assigned, so no input leads to them"

[[coverage.exclude]]
module = "mls_core_ctrl"
text   = ["default: begin"]
reason = "the two state codes above SIGN are never assigned, so no input leads to them"

# ============================================================================
# Power
# ============================================================================

# The sustained duplicate-heavy run loads the crossbar, the output registers,
# the tracker banks and the cancel path, and draws more than the acceptance
# run, so it sets power and drop. Its window is the sustained phase.
# VDD and VSS bumps alternate on a 50 um checkerboard centred on the die, VDD
# first, each a 16 um pad over the M9 straps of its net. The feed points lie
# on those straps every 2 um under each pad.
[power]
workload = "test=dup_heavy"
from_ns  = "heavy_from_ns"
to_ns    = "heavy_to_ns"
# generated by flow/jacinth_mls/bumps.py from the routed top DEF
sources.VDD = [["M9", 21.800, 5.375], ["M9", 21.800, 7.375], ["M9", 21.800, 9.375], ["M9", 21.800, 11.375], ["M9", 21.800, 13.375], ["M9", 21.800, 15.375], ["M9", 21.800, 17.375], ["M9", 21.800, 19.375], ["M9", 21.800, 21.375], ["M9", 13.800, 5.375], ["M9", 13.800, 7.375], ["M9", 13.800, 9.375], ["M9", 13.800, 11.375], ["M9", 13.800, 13.375], ["M9", 13.800, 15.375], ["M9", 13.800, 17.375], ["M9", 13.800, 19.375], ["M9", 13.800, 21.375], ["M9", 125.800, 5.375], ["M9", 125.800, 7.375], ["M9", 125.800, 9.375], ["M9", 125.800, 11.375], ["M9", 125.800, 13.375], ["M9", 125.800, 15.375], ["M9", 125.800, 17.375], ["M9", 125.800, 19.375], ["M9", 125.800, 21.375], ["M9", 117.800, 5.375], ["M9", 117.800, 7.375], ["M9", 117.800, 9.375], ["M9", 117.800, 11.375], ["M9", 117.800, 13.375], ["M9", 117.800, 15.375], ["M9", 117.800, 17.375], ["M9", 117.800, 19.375], ["M9", 117.800, 21.375], ["M9", 69.800, 55.375], ["M9", 69.800, 57.375], ["M9", 69.800, 59.375], ["M9", 69.800, 61.375], ["M9", 69.800, 63.375], ["M9", 69.800, 65.375], ["M9", 69.800, 67.375], ["M9", 69.800, 69.375], ["M9", 69.800, 71.375], ["M9", 61.800, 55.375], ["M9", 61.800, 57.375], ["M9", 61.800, 59.375], ["M9", 61.800, 61.375], ["M9", 61.800, 63.375], ["M9", 61.800, 65.375], ["M9", 61.800, 67.375], ["M9", 61.800, 69.375], ["M9", 61.800, 71.375], ["M9", 173.800, 55.375], ["M9", 173.800, 57.375], ["M9", 173.800, 59.375], ["M9", 173.800, 61.375], ["M9", 173.800, 63.375], ["M9", 173.800, 65.375], ["M9", 173.800, 67.375], ["M9", 173.800, 69.375], ["M9", 173.800, 71.375], ["M9", 165.800, 55.375], ["M9", 165.800, 57.375], ["M9", 165.800, 59.375], ["M9", 165.800, 61.375], ["M9", 165.800, 63.375], ["M9", 165.800, 65.375], ["M9", 165.800, 67.375], ["M9", 165.800, 69.375], ["M9", 165.800, 71.375], ["M9", 21.800, 105.375], ["M9", 21.800, 107.375], ["M9", 21.800, 109.375], ["M9", 21.800, 111.375], ["M9", 21.800, 113.375], ["M9", 21.800, 115.375], ["M9", 21.800, 117.375], ["M9", 21.800, 119.375], ["M9", 21.800, 121.375], ["M9", 13.800, 105.375], ["M9", 13.800, 107.375], ["M9", 13.800, 109.375], ["M9", 13.800, 111.375], ["M9", 13.800, 113.375], ["M9", 13.800, 115.375], ["M9", 13.800, 117.375], ["M9", 13.800, 119.375], ["M9", 13.800, 121.375], ["M9", 125.800, 105.375], ["M9", 125.800, 107.375], ["M9", 125.800, 109.375], ["M9", 125.800, 111.375], ["M9", 125.800, 113.375], ["M9", 125.800, 115.375], ["M9", 125.800, 117.375], ["M9", 125.800, 119.375], ["M9", 125.800, 121.375], ["M9", 117.800, 105.375], ["M9", 117.800, 107.375], ["M9", 117.800, 109.375], ["M9", 117.800, 111.375], ["M9", 117.800, 113.375], ["M9", 117.800, 115.375], ["M9", 117.800, 117.375], ["M9", 117.800, 119.375], ["M9", 117.800, 121.375], ["M9", 69.800, 155.375], ["M9", 69.800, 157.375], ["M9", 69.800, 159.375], ["M9", 69.800, 161.375], ["M9", 69.800, 163.375], ["M9", 69.800, 165.375], ["M9", 69.800, 167.375], ["M9", 69.800, 169.375], ["M9", 69.800, 171.375], ["M9", 61.800, 155.375], ["M9", 61.800, 157.375], ["M9", 61.800, 159.375], ["M9", 61.800, 161.375], ["M9", 61.800, 163.375], ["M9", 61.800, 165.375], ["M9", 61.800, 167.375], ["M9", 61.800, 169.375], ["M9", 61.800, 171.375], ["M9", 173.800, 155.375], ["M9", 173.800, 157.375], ["M9", 173.800, 159.375], ["M9", 173.800, 161.375], ["M9", 173.800, 163.375], ["M9", 173.800, 165.375], ["M9", 173.800, 167.375], ["M9", 173.800, 169.375], ["M9", 173.800, 171.375], ["M9", 165.800, 155.375], ["M9", 165.800, 157.375], ["M9", 165.800, 159.375], ["M9", 165.800, 161.375], ["M9", 165.800, 163.375], ["M9", 165.800, 165.375], ["M9", 165.800, 167.375], ["M9", 165.800, 169.375], ["M9", 165.800, 171.375], ["M9", 21.800, 205.375], ["M9", 21.800, 207.375], ["M9", 21.800, 209.375], ["M9", 21.800, 211.375], ["M9", 21.800, 213.375], ["M9", 21.800, 215.375], ["M9", 21.800, 217.375], ["M9", 21.800, 219.375], ["M9", 21.800, 221.375], ["M9", 13.800, 205.375], ["M9", 13.800, 207.375], ["M9", 13.800, 209.375], ["M9", 13.800, 211.375], ["M9", 13.800, 213.375], ["M9", 13.800, 215.375], ["M9", 13.800, 217.375], ["M9", 13.800, 219.375], ["M9", 13.800, 221.375], ["M9", 125.800, 205.375], ["M9", 125.800, 207.375], ["M9", 125.800, 209.375], ["M9", 125.800, 211.375], ["M9", 125.800, 213.375], ["M9", 125.800, 215.375], ["M9", 125.800, 217.375], ["M9", 125.800, 219.375], ["M9", 125.800, 221.375], ["M9", 117.800, 205.375], ["M9", 117.800, 207.375], ["M9", 117.800, 209.375], ["M9", 117.800, 211.375], ["M9", 117.800, 213.375], ["M9", 117.800, 215.375], ["M9", 117.800, 217.375], ["M9", 117.800, 219.375], ["M9", 117.800, 221.375], ["M9", 69.800, 255.375], ["M9", 69.800, 257.375], ["M9", 69.800, 259.375], ["M9", 69.800, 261.375], ["M9", 69.800, 263.375], ["M9", 69.800, 265.375], ["M9", 69.800, 267.375], ["M9", 69.800, 269.375], ["M9", 61.800, 255.375], ["M9", 61.800, 257.375], ["M9", 61.800, 259.375], ["M9", 61.800, 261.375], ["M9", 61.800, 263.375], ["M9", 61.800, 265.375], ["M9", 61.800, 267.375], ["M9", 61.800, 269.375], ["M9", 173.800, 255.375], ["M9", 173.800, 257.375], ["M9", 173.800, 259.375], ["M9", 173.800, 261.375], ["M9", 173.800, 263.375], ["M9", 173.800, 265.375], ["M9", 173.800, 267.375], ["M9", 173.800, 269.375], ["M9", 165.800, 255.375], ["M9", 165.800, 257.375], ["M9", 165.800, 259.375], ["M9", 165.800, 261.375], ["M9", 165.800, 263.375], ["M9", 165.800, 265.375], ["M9", 165.800, 267.375], ["M9", 165.800, 269.375]]
sources.VSS = [["M9", 73.800, 5.375], ["M9", 73.800, 7.375], ["M9", 73.800, 9.375], ["M9", 73.800, 11.375], ["M9", 73.800, 13.375], ["M9", 73.800, 15.375], ["M9", 73.800, 17.375], ["M9", 73.800, 19.375], ["M9", 73.800, 21.375], ["M9", 65.800, 5.375], ["M9", 65.800, 7.375], ["M9", 65.800, 9.375], ["M9", 65.800, 11.375], ["M9", 65.800, 13.375], ["M9", 65.800, 15.375], ["M9", 65.800, 17.375], ["M9", 65.800, 19.375], ["M9", 65.800, 21.375], ["M9", 169.800, 5.375], ["M9", 169.800, 7.375], ["M9", 169.800, 9.375], ["M9", 169.800, 11.375], ["M9", 169.800, 13.375], ["M9", 169.800, 15.375], ["M9", 169.800, 17.375], ["M9", 169.800, 19.375], ["M9", 169.800, 21.375], ["M9", 161.800, 5.375], ["M9", 161.800, 7.375], ["M9", 161.800, 9.375], ["M9", 161.800, 11.375], ["M9", 161.800, 13.375], ["M9", 161.800, 15.375], ["M9", 161.800, 17.375], ["M9", 161.800, 19.375], ["M9", 161.800, 21.375], ["M9", 25.800, 55.375], ["M9", 25.800, 57.375], ["M9", 25.800, 59.375], ["M9", 25.800, 61.375], ["M9", 25.800, 63.375], ["M9", 25.800, 65.375], ["M9", 25.800, 67.375], ["M9", 25.800, 69.375], ["M9", 25.800, 71.375], ["M9", 17.800, 55.375], ["M9", 17.800, 57.375], ["M9", 17.800, 59.375], ["M9", 17.800, 61.375], ["M9", 17.800, 63.375], ["M9", 17.800, 65.375], ["M9", 17.800, 67.375], ["M9", 17.800, 69.375], ["M9", 17.800, 71.375], ["M9", 121.800, 55.375], ["M9", 121.800, 57.375], ["M9", 121.800, 59.375], ["M9", 121.800, 61.375], ["M9", 121.800, 63.375], ["M9", 121.800, 65.375], ["M9", 121.800, 67.375], ["M9", 121.800, 69.375], ["M9", 121.800, 71.375], ["M9", 113.800, 55.375], ["M9", 113.800, 57.375], ["M9", 113.800, 59.375], ["M9", 113.800, 61.375], ["M9", 113.800, 63.375], ["M9", 113.800, 65.375], ["M9", 113.800, 67.375], ["M9", 113.800, 69.375], ["M9", 113.800, 71.375], ["M9", 73.800, 105.375], ["M9", 73.800, 107.375], ["M9", 73.800, 109.375], ["M9", 73.800, 111.375], ["M9", 73.800, 113.375], ["M9", 73.800, 115.375], ["M9", 73.800, 117.375], ["M9", 73.800, 119.375], ["M9", 73.800, 121.375], ["M9", 65.800, 105.375], ["M9", 65.800, 107.375], ["M9", 65.800, 109.375], ["M9", 65.800, 111.375], ["M9", 65.800, 113.375], ["M9", 65.800, 115.375], ["M9", 65.800, 117.375], ["M9", 65.800, 119.375], ["M9", 65.800, 121.375], ["M9", 169.800, 105.375], ["M9", 169.800, 107.375], ["M9", 169.800, 109.375], ["M9", 169.800, 111.375], ["M9", 169.800, 113.375], ["M9", 169.800, 115.375], ["M9", 169.800, 117.375], ["M9", 169.800, 119.375], ["M9", 169.800, 121.375], ["M9", 161.800, 105.375], ["M9", 161.800, 107.375], ["M9", 161.800, 109.375], ["M9", 161.800, 111.375], ["M9", 161.800, 113.375], ["M9", 161.800, 115.375], ["M9", 161.800, 117.375], ["M9", 161.800, 119.375], ["M9", 161.800, 121.375], ["M9", 25.800, 155.375], ["M9", 25.800, 157.375], ["M9", 25.800, 159.375], ["M9", 25.800, 161.375], ["M9", 25.800, 163.375], ["M9", 25.800, 165.375], ["M9", 25.800, 167.375], ["M9", 25.800, 169.375], ["M9", 25.800, 171.375], ["M9", 17.800, 155.375], ["M9", 17.800, 157.375], ["M9", 17.800, 159.375], ["M9", 17.800, 161.375], ["M9", 17.800, 163.375], ["M9", 17.800, 165.375], ["M9", 17.800, 167.375], ["M9", 17.800, 169.375], ["M9", 17.800, 171.375], ["M9", 121.800, 155.375], ["M9", 121.800, 157.375], ["M9", 121.800, 159.375], ["M9", 121.800, 161.375], ["M9", 121.800, 163.375], ["M9", 121.800, 165.375], ["M9", 121.800, 167.375], ["M9", 121.800, 169.375], ["M9", 121.800, 171.375], ["M9", 113.800, 155.375], ["M9", 113.800, 157.375], ["M9", 113.800, 159.375], ["M9", 113.800, 161.375], ["M9", 113.800, 163.375], ["M9", 113.800, 165.375], ["M9", 113.800, 167.375], ["M9", 113.800, 169.375], ["M9", 113.800, 171.375], ["M9", 73.800, 205.375], ["M9", 73.800, 207.375], ["M9", 73.800, 209.375], ["M9", 73.800, 211.375], ["M9", 73.800, 213.375], ["M9", 73.800, 215.375], ["M9", 73.800, 217.375], ["M9", 73.800, 219.375], ["M9", 73.800, 221.375], ["M9", 65.800, 205.375], ["M9", 65.800, 207.375], ["M9", 65.800, 209.375], ["M9", 65.800, 211.375], ["M9", 65.800, 213.375], ["M9", 65.800, 215.375], ["M9", 65.800, 217.375], ["M9", 65.800, 219.375], ["M9", 65.800, 221.375], ["M9", 169.800, 205.375], ["M9", 169.800, 207.375], ["M9", 169.800, 209.375], ["M9", 169.800, 211.375], ["M9", 169.800, 213.375], ["M9", 169.800, 215.375], ["M9", 169.800, 217.375], ["M9", 169.800, 219.375], ["M9", 169.800, 221.375], ["M9", 161.800, 205.375], ["M9", 161.800, 207.375], ["M9", 161.800, 209.375], ["M9", 161.800, 211.375], ["M9", 161.800, 213.375], ["M9", 161.800, 215.375], ["M9", 161.800, 217.375], ["M9", 161.800, 219.375], ["M9", 161.800, 221.375], ["M9", 25.800, 255.375], ["M9", 25.800, 257.375], ["M9", 25.800, 259.375], ["M9", 25.800, 261.375], ["M9", 25.800, 263.375], ["M9", 25.800, 265.375], ["M9", 25.800, 267.375], ["M9", 25.800, 269.375], ["M9", 25.800, 271.375], ["M9", 17.800, 255.375], ["M9", 17.800, 257.375], ["M9", 17.800, 259.375], ["M9", 17.800, 261.375], ["M9", 17.800, 263.375], ["M9", 17.800, 265.375], ["M9", 17.800, 267.375], ["M9", 17.800, 269.375], ["M9", 17.800, 271.375], ["M9", 121.800, 255.375], ["M9", 121.800, 257.375], ["M9", 121.800, 259.375], ["M9", 121.800, 261.375], ["M9", 121.800, 263.375], ["M9", 121.800, 265.375], ["M9", 121.800, 267.375], ["M9", 121.800, 269.375], ["M9", 121.800, 271.375], ["M9", 113.800, 255.375], ["M9", 113.800, 257.375], ["M9", 113.800, 259.375], ["M9", 113.800, 261.375], ["M9", 113.800, 263.375], ["M9", 113.800, 265.375], ["M9", 113.800, 267.375], ["M9", 113.800, 269.375], ["M9", 113.800, 271.375]]

# ============================================================================
# Goals
# ============================================================================

# Release 2.0's crossbar serves each link on its own, so the sustained
# duplicate-heavy run must keep the links busy and the slices near their
# acceptance bound 1000 / (1 + d + c).
[[goal]]
figure = "bench_dup_heavy_link_permille"
min    = 850

[[goal]]
figure = "dup_heavy_accept_share"
value  = "bench_dup_heavy_accept_permille / bench_dup_heavy_bound_permille"
min    = 0.85

# Release 2.2 recovers power on the duplicate-heavy workload at SS: 10%
# below release 2.0's 105.11 mW with the slices (run rel20-01).
[[goal]]
figure = "power_mw"
max    = 94.60
