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

# VDD and VSS bumps alternate on a 50 um checkerboard from (25, 25) um, VDD
# first, each a 16 um pad over the M9 straps of its net. The feed points lie
# on those straps every 2 um under each pad.
[power]
# generated by flow/jacinth_mls/bumps.py from the routed top DEF
sources.VDD = [["M9", 22.000, 5.470], ["M9", 22.000, 7.470], ["M9", 22.000, 9.470], ["M9", 22.000, 11.470], ["M9", 22.000, 13.470], ["M9", 22.000, 15.470], ["M9", 22.000, 17.470], ["M9", 22.000, 19.470], ["M9", 14.000, 5.470], ["M9", 14.000, 7.470], ["M9", 14.000, 9.470], ["M9", 14.000, 11.470], ["M9", 14.000, 13.470], ["M9", 14.000, 15.470], ["M9", 14.000, 17.470], ["M9", 14.000, 19.470], ["M9", 118.000, 5.470], ["M9", 118.000, 7.470], ["M9", 118.000, 9.470], ["M9", 118.000, 11.470], ["M9", 118.000, 13.470], ["M9", 118.000, 15.470], ["M9", 118.000, 17.470], ["M9", 118.000, 19.470], ["M9", 110.000, 5.470], ["M9", 110.000, 7.470], ["M9", 110.000, 9.470], ["M9", 110.000, 11.470], ["M9", 110.000, 13.470], ["M9", 110.000, 15.470], ["M9", 110.000, 17.470], ["M9", 110.000, 19.470], ["M9", 70.000, 55.375], ["M9", 70.000, 57.375], ["M9", 70.000, 59.375], ["M9", 70.000, 61.375], ["M9", 70.000, 63.375], ["M9", 70.000, 65.375], ["M9", 70.000, 67.375], ["M9", 70.000, 69.375], ["M9", 70.000, 71.375], ["M9", 62.000, 55.375], ["M9", 62.000, 57.375], ["M9", 62.000, 59.375], ["M9", 62.000, 61.375], ["M9", 62.000, 63.375], ["M9", 62.000, 65.375], ["M9", 62.000, 67.375], ["M9", 62.000, 69.375], ["M9", 62.000, 71.375], ["M9", 174.000, 55.375], ["M9", 174.000, 57.375], ["M9", 174.000, 59.375], ["M9", 174.000, 61.375], ["M9", 174.000, 63.375], ["M9", 174.000, 65.375], ["M9", 174.000, 67.375], ["M9", 174.000, 69.375], ["M9", 174.000, 71.375], ["M9", 166.000, 55.375], ["M9", 166.000, 57.375], ["M9", 166.000, 59.375], ["M9", 166.000, 61.375], ["M9", 166.000, 63.375], ["M9", 166.000, 65.375], ["M9", 166.000, 67.375], ["M9", 166.000, 69.375], ["M9", 166.000, 71.375], ["M9", 22.000, 105.375], ["M9", 22.000, 107.375], ["M9", 22.000, 109.375], ["M9", 22.000, 111.375], ["M9", 22.000, 113.375], ["M9", 22.000, 115.375], ["M9", 22.000, 117.375], ["M9", 22.000, 119.375], ["M9", 22.000, 121.375], ["M9", 14.000, 105.375], ["M9", 14.000, 107.375], ["M9", 14.000, 109.375], ["M9", 14.000, 111.375], ["M9", 14.000, 113.375], ["M9", 14.000, 115.375], ["M9", 14.000, 117.375], ["M9", 14.000, 119.375], ["M9", 14.000, 121.375], ["M9", 118.000, 105.375], ["M9", 118.000, 107.375], ["M9", 118.000, 109.375], ["M9", 118.000, 111.375], ["M9", 118.000, 113.375], ["M9", 118.000, 115.375], ["M9", 118.000, 117.375], ["M9", 118.000, 119.375], ["M9", 118.000, 121.375], ["M9", 110.000, 105.375], ["M9", 110.000, 107.375], ["M9", 110.000, 109.375], ["M9", 110.000, 111.375], ["M9", 110.000, 113.375], ["M9", 110.000, 115.375], ["M9", 110.000, 117.375], ["M9", 110.000, 119.375], ["M9", 110.000, 121.375], ["M9", 70.000, 155.375], ["M9", 70.000, 157.375], ["M9", 70.000, 159.375], ["M9", 70.000, 161.375], ["M9", 70.000, 163.375], ["M9", 70.000, 165.375], ["M9", 70.000, 167.375], ["M9", 70.000, 169.375], ["M9", 70.000, 171.375], ["M9", 62.000, 155.375], ["M9", 62.000, 157.375], ["M9", 62.000, 159.375], ["M9", 62.000, 161.375], ["M9", 62.000, 163.375], ["M9", 62.000, 165.375], ["M9", 62.000, 167.375], ["M9", 62.000, 169.375], ["M9", 62.000, 171.375], ["M9", 174.000, 155.375], ["M9", 174.000, 157.375], ["M9", 174.000, 159.375], ["M9", 174.000, 161.375], ["M9", 174.000, 163.375], ["M9", 174.000, 165.375], ["M9", 174.000, 167.375], ["M9", 174.000, 169.375], ["M9", 174.000, 171.375], ["M9", 166.000, 155.375], ["M9", 166.000, 157.375], ["M9", 166.000, 159.375], ["M9", 166.000, 161.375], ["M9", 166.000, 163.375], ["M9", 166.000, 165.375], ["M9", 166.000, 167.375], ["M9", 166.000, 169.375], ["M9", 166.000, 171.375], ["M9", 22.000, 205.375], ["M9", 22.000, 207.375], ["M9", 22.000, 209.375], ["M9", 22.000, 211.375], ["M9", 22.000, 213.375], ["M9", 22.000, 215.375], ["M9", 22.000, 217.375], ["M9", 22.000, 219.375], ["M9", 22.000, 221.375], ["M9", 14.000, 205.375], ["M9", 14.000, 207.375], ["M9", 14.000, 209.375], ["M9", 14.000, 211.375], ["M9", 14.000, 213.375], ["M9", 14.000, 215.375], ["M9", 14.000, 217.375], ["M9", 14.000, 219.375], ["M9", 14.000, 221.375], ["M9", 118.000, 205.375], ["M9", 118.000, 207.375], ["M9", 118.000, 209.375], ["M9", 118.000, 211.375], ["M9", 118.000, 213.375], ["M9", 118.000, 215.375], ["M9", 118.000, 217.375], ["M9", 118.000, 219.375], ["M9", 118.000, 221.375], ["M9", 110.000, 205.375], ["M9", 110.000, 207.375], ["M9", 110.000, 209.375], ["M9", 110.000, 211.375], ["M9", 110.000, 213.375], ["M9", 110.000, 215.375], ["M9", 110.000, 217.375], ["M9", 110.000, 219.375], ["M9", 110.000, 221.375], ["M9", 70.000, 255.375], ["M9", 70.000, 257.375], ["M9", 70.000, 259.375], ["M9", 70.000, 261.375], ["M9", 70.000, 263.375], ["M9", 70.000, 265.375], ["M9", 70.000, 267.375], ["M9", 70.000, 269.375], ["M9", 62.000, 255.375], ["M9", 62.000, 257.375], ["M9", 62.000, 259.375], ["M9", 62.000, 261.375], ["M9", 62.000, 263.375], ["M9", 62.000, 265.375], ["M9", 62.000, 267.375], ["M9", 62.000, 269.375], ["M9", 174.000, 255.375], ["M9", 174.000, 257.375], ["M9", 174.000, 259.375], ["M9", 174.000, 261.375], ["M9", 174.000, 263.375], ["M9", 174.000, 265.375], ["M9", 174.000, 267.375], ["M9", 174.000, 269.375], ["M9", 166.000, 255.375], ["M9", 166.000, 257.375], ["M9", 166.000, 259.375], ["M9", 166.000, 261.375], ["M9", 166.000, 263.375], ["M9", 166.000, 265.375], ["M9", 166.000, 267.375], ["M9", 166.000, 269.375]]
sources.VSS = [["M9", 74.000, 5.375], ["M9", 74.000, 7.375], ["M9", 74.000, 9.375], ["M9", 74.000, 11.375], ["M9", 74.000, 13.375], ["M9", 74.000, 15.375], ["M9", 74.000, 17.375], ["M9", 74.000, 19.375], ["M9", 74.000, 21.375], ["M9", 66.000, 5.375], ["M9", 66.000, 7.375], ["M9", 66.000, 9.375], ["M9", 66.000, 11.375], ["M9", 66.000, 13.375], ["M9", 66.000, 15.375], ["M9", 66.000, 17.375], ["M9", 66.000, 19.375], ["M9", 66.000, 21.375], ["M9", 170.000, 5.375], ["M9", 170.000, 7.375], ["M9", 170.000, 9.375], ["M9", 170.000, 11.375], ["M9", 170.000, 13.375], ["M9", 170.000, 15.375], ["M9", 170.000, 17.375], ["M9", 170.000, 19.375], ["M9", 170.000, 21.375], ["M9", 162.000, 5.375], ["M9", 162.000, 7.375], ["M9", 162.000, 9.375], ["M9", 162.000, 11.375], ["M9", 162.000, 13.375], ["M9", 162.000, 15.375], ["M9", 162.000, 17.375], ["M9", 162.000, 19.375], ["M9", 162.000, 21.375], ["M9", 18.000, 55.375], ["M9", 18.000, 57.375], ["M9", 18.000, 59.375], ["M9", 18.000, 61.375], ["M9", 18.000, 63.375], ["M9", 18.000, 65.375], ["M9", 18.000, 67.375], ["M9", 18.000, 69.375], ["M9", 18.000, 71.375], ["M9", 10.000, 55.375], ["M9", 10.000, 57.375], ["M9", 10.000, 59.375], ["M9", 10.000, 61.375], ["M9", 10.000, 63.375], ["M9", 10.000, 65.375], ["M9", 10.000, 67.375], ["M9", 10.000, 69.375], ["M9", 10.000, 71.375], ["M9", 122.000, 55.375], ["M9", 122.000, 57.375], ["M9", 122.000, 59.375], ["M9", 122.000, 61.375], ["M9", 122.000, 63.375], ["M9", 122.000, 65.375], ["M9", 122.000, 67.375], ["M9", 122.000, 69.375], ["M9", 122.000, 71.375], ["M9", 114.000, 55.375], ["M9", 114.000, 57.375], ["M9", 114.000, 59.375], ["M9", 114.000, 61.375], ["M9", 114.000, 63.375], ["M9", 114.000, 65.375], ["M9", 114.000, 67.375], ["M9", 114.000, 69.375], ["M9", 114.000, 71.375], ["M9", 74.000, 105.375], ["M9", 74.000, 107.375], ["M9", 74.000, 109.375], ["M9", 74.000, 111.375], ["M9", 74.000, 113.375], ["M9", 74.000, 115.375], ["M9", 74.000, 117.375], ["M9", 74.000, 119.375], ["M9", 74.000, 121.375], ["M9", 66.000, 105.375], ["M9", 66.000, 107.375], ["M9", 66.000, 109.375], ["M9", 66.000, 111.375], ["M9", 66.000, 113.375], ["M9", 66.000, 115.375], ["M9", 66.000, 117.375], ["M9", 66.000, 119.375], ["M9", 66.000, 121.375], ["M9", 170.000, 105.375], ["M9", 170.000, 107.375], ["M9", 170.000, 109.375], ["M9", 170.000, 111.375], ["M9", 170.000, 113.375], ["M9", 170.000, 115.375], ["M9", 170.000, 117.375], ["M9", 170.000, 119.375], ["M9", 170.000, 121.375], ["M9", 162.000, 105.375], ["M9", 162.000, 107.375], ["M9", 162.000, 109.375], ["M9", 162.000, 111.375], ["M9", 162.000, 113.375], ["M9", 162.000, 115.375], ["M9", 162.000, 117.375], ["M9", 162.000, 119.375], ["M9", 162.000, 121.375], ["M9", 18.000, 155.375], ["M9", 18.000, 157.375], ["M9", 18.000, 159.375], ["M9", 18.000, 161.375], ["M9", 18.000, 163.375], ["M9", 18.000, 165.375], ["M9", 18.000, 167.375], ["M9", 18.000, 169.375], ["M9", 18.000, 171.375], ["M9", 10.000, 155.375], ["M9", 10.000, 157.375], ["M9", 10.000, 159.375], ["M9", 10.000, 161.375], ["M9", 10.000, 163.375], ["M9", 10.000, 165.375], ["M9", 10.000, 167.375], ["M9", 10.000, 169.375], ["M9", 10.000, 171.375], ["M9", 122.000, 155.375], ["M9", 122.000, 157.375], ["M9", 122.000, 159.375], ["M9", 122.000, 161.375], ["M9", 122.000, 163.375], ["M9", 122.000, 165.375], ["M9", 122.000, 167.375], ["M9", 122.000, 169.375], ["M9", 122.000, 171.375], ["M9", 114.000, 155.375], ["M9", 114.000, 157.375], ["M9", 114.000, 159.375], ["M9", 114.000, 161.375], ["M9", 114.000, 163.375], ["M9", 114.000, 165.375], ["M9", 114.000, 167.375], ["M9", 114.000, 169.375], ["M9", 114.000, 171.375], ["M9", 74.000, 205.375], ["M9", 74.000, 207.375], ["M9", 74.000, 209.375], ["M9", 74.000, 211.375], ["M9", 74.000, 213.375], ["M9", 74.000, 215.375], ["M9", 74.000, 217.375], ["M9", 74.000, 219.375], ["M9", 74.000, 221.375], ["M9", 66.000, 205.375], ["M9", 66.000, 207.375], ["M9", 66.000, 209.375], ["M9", 66.000, 211.375], ["M9", 66.000, 213.375], ["M9", 66.000, 215.375], ["M9", 66.000, 217.375], ["M9", 66.000, 219.375], ["M9", 66.000, 221.375], ["M9", 170.000, 205.375], ["M9", 170.000, 207.375], ["M9", 170.000, 209.375], ["M9", 170.000, 211.375], ["M9", 170.000, 213.375], ["M9", 170.000, 215.375], ["M9", 170.000, 217.375], ["M9", 170.000, 219.375], ["M9", 170.000, 221.375], ["M9", 162.000, 205.375], ["M9", 162.000, 207.375], ["M9", 162.000, 209.375], ["M9", 162.000, 211.375], ["M9", 162.000, 213.375], ["M9", 162.000, 215.375], ["M9", 162.000, 217.375], ["M9", 162.000, 219.375], ["M9", 162.000, 221.375], ["M9", 18.000, 255.375], ["M9", 18.000, 257.375], ["M9", 18.000, 259.375], ["M9", 18.000, 261.375], ["M9", 18.000, 263.375], ["M9", 18.000, 265.375], ["M9", 18.000, 267.375], ["M9", 18.000, 269.375], ["M9", 18.000, 271.375], ["M9", 10.000, 255.375], ["M9", 10.000, 257.375], ["M9", 10.000, 259.375], ["M9", 10.000, 261.375], ["M9", 10.000, 263.375], ["M9", 10.000, 265.375], ["M9", 10.000, 267.375], ["M9", 10.000, 269.375], ["M9", 10.000, 271.375], ["M9", 122.000, 255.375], ["M9", 122.000, 257.375], ["M9", 122.000, 259.375], ["M9", 122.000, 261.375], ["M9", 122.000, 263.375], ["M9", 122.000, 265.375], ["M9", 122.000, 267.375], ["M9", 122.000, 269.375], ["M9", 122.000, 271.375], ["M9", 114.000, 255.375], ["M9", 114.000, 257.375], ["M9", 114.000, 259.375], ["M9", 114.000, 261.375], ["M9", 114.000, 263.375], ["M9", 114.000, 265.375], ["M9", 114.000, 267.375], ["M9", 114.000, 269.375], ["M9", 114.000, 271.375]]
