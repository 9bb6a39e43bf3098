# ============================================================================
# qev_cluster.toml : sign-off configuration of the cluster top
# ============================================================================

include = "signoff/qev_cluster.limits.toml"
design  = "designs/qev_cluster.json"

[files]
synth = "build/qev_cluster/1_synth.v"
odb   = "build/qev_cluster/9_final.odb"
gds   = "build/qev_cluster/9_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/qev_cluster/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/qev_cluster/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc  = ["constraints/qev_cluster/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/qev_cluster/mbist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "qev_lane"
lef  = "build/qev_lane/views/qev_lane.lef"
gds  = "build/qev_lane/9_final.gds"
lib  = { slow = "build/qev_lane/views/qev_lane_slow.lib", typical = "build/qev_lane/views/qev_lane_typical.lib", fast = "build/qev_lane/views/qev_lane_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Lockup latches end each chain and each change of clock tree (DR-13)
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches at the chain ends and clock-tree changes, transparent while the clock is low"

# AHB-Lite inputs that the slave ignores
[[allow]]
what   = "unread_input"
names  = ["haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]",
          "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]",
          "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]",
          "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]",
          "htrans[0]", "hburst", "hprot"]
reason = "the slave decodes haddr[11:0] inside the window that hsel selects, treats SEQ and NONSEQ alike, and ignores burst type and protection"

[[inserted]]
hold   = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched at placement through the lanes' scan inputs, which reach only scan-enabled SI pins (scripts/check_scan_inputs.py)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Bridge handshake and MBIST flags
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request", "u_bridge.acknowledge", "mbist_run", "mbist_running", "mbist_done"]
reason = "two-stage synchronizers of the bridge request and acknowledge, of MBIST_RUN into the core clock and of the MBIST running and done flags into the test clock"

# Reset state of each domain into the other
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "u_resets.u_fabric_sync.sync_stage2"]
reason = "each domain's synchronized reset reaches the other domain through a two-stage synchronizer"

# Fields held across the bridge
[[crossing]]
scheme = "qualified"
from   = ["core_req_write", "core_req_addr", "core_req_wdata"]
reason = "request fields hold from the request until its acknowledge; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["bus_rdata", "u_bridge.core_rsp_error_held"]
reason = "response fields hold until the fabric side takes them on the synchronized acknowledge"

# MBIST status read through the TAP
[[crossing]]
scheme = "qualified"
from   = ["mbist_fail"]
reason = "the fail flags hold from done until MBIST_RUN is written 0, and the TAP reads them after the synchronized done"

# First AHB-Lite transfer after the fabric reset
[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_ahb.phase_valid"]
reason = "the address phase of a transfer in the first cycle after hresetn rises is captured in a register cleared synchronously by hresetn itself, so it is not lost; the SDC bounds hresetn to one fabric period"

# TAP reset
[[crossing]]
scheme = "other"
from   = ["trst_n"]
to     = ["u_tap.*", "test_mode", "mbist_run", "tdo"]
reason = "trst_n resets the TAP directly and TMS is held high while it rises, so the TAP stays in Test-Logic-Reset through the release"

# Resets into their synchronizers, and the fabric reset pin into the two
# synchronizers of its own domain that it clears
[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
to     = ["u_resets.u_core_sync.*", "u_resets.u_fabric_sync.*",
          "u_resets.u_core_state_sync.*", "u_resets.core_down_sync",
          "u_bridge.u_acknowledge_sync.*", "u_bridge.released_sync"]
reason = "each reset asserts asynchronously and is released through a two-stage synchronizer; hresetn, released synchronously to hclk, also clears the two-stage synchronizers of the core state and the bridge acknowledge in hclk, whose second stage takes only the first stage's settled level"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn", "trst_n"]
modes  = ["scan_shift", "scan_capture"]
reason = "in the scan modes test_mode hands each reset pin straight to its domain, so the tester drives the resets as data"

# Scan paths outside the scan modes
[[crossing]]
scheme = "other"
from   = ["scan_lockup_*"]
to     = ["u_lane*.scan_in"]
modes  = ["func", "mbist"]
reason = "a chain's hop into a lane reaches only SI pins of flops that scan_en deselects, and scan_en is held low in this mode (scripts/check_scan_inputs.py)"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bumps stand 50 um apart on each rail, on that rail's M9 straps, the two rails' arrays half
# a pitch apart in both directions. Each bump feeds its strap at five points along the 16 um of
# its pad.
[power]
# -- feed points: generated by scripts/bump_sources.py, do not edit --
sources.VDD = [
    ["M9", 38.58, 29.00], ["M9", 38.58, 32.50], ["M9", 38.58, 36.00], ["M9", 38.58, 39.50],
    ["M9", 38.58, 43.00], ["M9", 88.58, 29.00], ["M9", 88.58, 32.50], ["M9", 88.58, 36.00],
    ["M9", 88.58, 39.50], ["M9", 88.58, 43.00], ["M9", 138.58, 29.00], ["M9", 138.58, 32.50],
    ["M9", 138.58, 36.00], ["M9", 138.58, 39.50], ["M9", 138.58, 43.00], ["M9", 188.58, 29.00],
    ["M9", 188.58, 32.50], ["M9", 188.58, 36.00], ["M9", 188.58, 39.50], ["M9", 188.58, 43.00],
    ["M9", 238.58, 29.00], ["M9", 238.58, 32.50], ["M9", 238.58, 36.00], ["M9", 238.58, 39.50],
    ["M9", 238.58, 43.00], ["M9", 288.58, 29.00], ["M9", 288.58, 32.50], ["M9", 288.58, 36.00],
    ["M9", 288.58, 39.50], ["M9", 288.58, 43.00], ["M9", 338.58, 29.00], ["M9", 338.58, 32.50],
    ["M9", 338.58, 36.00], ["M9", 338.58, 39.50], ["M9", 338.58, 43.00], ["M9", 388.58, 29.00],
    ["M9", 388.58, 32.50], ["M9", 388.58, 36.00], ["M9", 388.58, 39.50], ["M9", 388.58, 43.00],
    ["M9", 38.58, 79.00], ["M9", 38.58, 82.50], ["M9", 38.58, 86.00], ["M9", 38.58, 89.50],
    ["M9", 38.58, 93.00], ["M9", 88.58, 79.00], ["M9", 88.58, 82.50], ["M9", 88.58, 86.00],
    ["M9", 88.58, 89.50], ["M9", 88.58, 93.00], ["M9", 138.58, 79.00], ["M9", 138.58, 82.50],
    ["M9", 138.58, 86.00], ["M9", 138.58, 89.50], ["M9", 138.58, 93.00], ["M9", 188.58, 79.00],
    ["M9", 188.58, 82.50], ["M9", 188.58, 86.00], ["M9", 188.58, 89.50], ["M9", 188.58, 93.00],
    ["M9", 238.58, 79.00], ["M9", 238.58, 82.50], ["M9", 238.58, 86.00], ["M9", 238.58, 89.50],
    ["M9", 238.58, 93.00], ["M9", 288.58, 79.00], ["M9", 288.58, 82.50], ["M9", 288.58, 86.00],
    ["M9", 288.58, 89.50], ["M9", 288.58, 93.00], ["M9", 338.58, 79.00], ["M9", 338.58, 82.50],
    ["M9", 338.58, 86.00], ["M9", 338.58, 89.50], ["M9", 338.58, 93.00], ["M9", 388.58, 79.00],
    ["M9", 388.58, 82.50], ["M9", 388.58, 86.00], ["M9", 388.58, 89.50], ["M9", 388.58, 93.00],
    ["M9", 38.58, 129.00], ["M9", 38.58, 132.50], ["M9", 38.58, 136.00], ["M9", 38.58, 139.50],
    ["M9", 38.58, 143.00], ["M9", 88.58, 129.00], ["M9", 88.58, 132.50], ["M9", 88.58, 136.00],
    ["M9", 88.58, 139.50], ["M9", 88.58, 143.00], ["M9", 138.58, 129.00], ["M9", 138.58, 132.50],
    ["M9", 138.58, 136.00], ["M9", 138.58, 139.50], ["M9", 138.58, 143.00], ["M9", 188.58, 129.00],
    ["M9", 188.58, 132.50], ["M9", 188.58, 136.00], ["M9", 188.58, 139.50], ["M9", 188.58, 143.00],
    ["M9", 238.58, 129.00], ["M9", 238.58, 132.50], ["M9", 238.58, 136.00], ["M9", 238.58, 139.50],
    ["M9", 238.58, 143.00], ["M9", 288.58, 129.00], ["M9", 288.58, 132.50], ["M9", 288.58, 136.00],
    ["M9", 288.58, 139.50], ["M9", 288.58, 143.00], ["M9", 338.58, 129.00], ["M9", 338.58, 132.50],
    ["M9", 338.58, 136.00], ["M9", 338.58, 139.50], ["M9", 338.58, 143.00], ["M9", 388.58, 129.00],
    ["M9", 388.58, 132.50], ["M9", 388.58, 136.00], ["M9", 388.58, 139.50], ["M9", 388.58, 143.00],
    ["M9", 38.58, 179.00], ["M9", 38.58, 182.50], ["M9", 38.58, 186.00], ["M9", 38.58, 189.50],
    ["M9", 38.58, 193.00], ["M9", 88.58, 179.00], ["M9", 88.58, 182.50], ["M9", 88.58, 186.00],
    ["M9", 88.58, 189.50], ["M9", 88.58, 193.00], ["M9", 138.58, 179.00], ["M9", 138.58, 182.50],
    ["M9", 138.58, 186.00], ["M9", 138.58, 189.50], ["M9", 138.58, 193.00], ["M9", 188.58, 179.00],
    ["M9", 188.58, 182.50], ["M9", 188.58, 186.00], ["M9", 188.58, 189.50], ["M9", 188.58, 193.00],
    ["M9", 238.58, 179.00], ["M9", 238.58, 182.50], ["M9", 238.58, 186.00], ["M9", 238.58, 189.50],
    ["M9", 238.58, 193.00], ["M9", 288.58, 179.00], ["M9", 288.58, 182.50], ["M9", 288.58, 186.00],
    ["M9", 288.58, 189.50], ["M9", 288.58, 193.00], ["M9", 338.58, 179.00], ["M9", 338.58, 182.50],
    ["M9", 338.58, 186.00], ["M9", 338.58, 189.50], ["M9", 338.58, 193.00], ["M9", 388.58, 179.00],
    ["M9", 388.58, 182.50], ["M9", 388.58, 186.00], ["M9", 388.58, 189.50], ["M9", 388.58, 193.00],
    ["M9", 38.58, 229.00], ["M9", 38.58, 232.50], ["M9", 38.58, 236.00], ["M9", 38.58, 239.50],
    ["M9", 38.58, 243.00], ["M9", 88.58, 229.00], ["M9", 88.58, 232.50], ["M9", 88.58, 236.00],
    ["M9", 88.58, 239.50], ["M9", 88.58, 243.00], ["M9", 138.58, 229.00], ["M9", 138.58, 232.50],
    ["M9", 138.58, 236.00], ["M9", 138.58, 239.50], ["M9", 138.58, 243.00], ["M9", 188.58, 229.00],
    ["M9", 188.58, 232.50], ["M9", 188.58, 236.00], ["M9", 188.58, 239.50], ["M9", 188.58, 243.00],
    ["M9", 238.58, 229.00], ["M9", 238.58, 232.50], ["M9", 238.58, 236.00], ["M9", 238.58, 239.50],
    ["M9", 238.58, 243.00], ["M9", 288.58, 229.00], ["M9", 288.58, 232.50], ["M9", 288.58, 236.00],
    ["M9", 288.58, 239.50], ["M9", 288.58, 243.00], ["M9", 338.58, 229.00], ["M9", 338.58, 232.50],
    ["M9", 338.58, 236.00], ["M9", 338.58, 239.50], ["M9", 338.58, 243.00], ["M9", 388.58, 229.00],
    ["M9", 388.58, 232.50], ["M9", 388.58, 236.00], ["M9", 388.58, 239.50], ["M9", 388.58, 243.00],
    ["M9", 38.58, 279.00], ["M9", 38.58, 282.50], ["M9", 38.58, 286.00], ["M9", 38.58, 289.50],
    ["M9", 38.58, 293.00], ["M9", 88.58, 279.00], ["M9", 88.58, 282.50], ["M9", 88.58, 286.00],
    ["M9", 88.58, 289.50], ["M9", 88.58, 293.00], ["M9", 138.58, 279.00], ["M9", 138.58, 282.50],
    ["M9", 138.58, 286.00], ["M9", 138.58, 289.50], ["M9", 138.58, 293.00], ["M9", 188.58, 279.00],
    ["M9", 188.58, 282.50], ["M9", 188.58, 286.00], ["M9", 188.58, 289.50], ["M9", 188.58, 293.00],
    ["M9", 238.58, 279.00], ["M9", 238.58, 282.50], ["M9", 238.58, 286.00], ["M9", 238.58, 289.50],
    ["M9", 238.58, 293.00], ["M9", 288.58, 279.00], ["M9", 288.58, 282.50], ["M9", 288.58, 286.00],
    ["M9", 288.58, 289.50], ["M9", 288.58, 293.00], ["M9", 338.58, 279.00], ["M9", 338.58, 282.50],
    ["M9", 338.58, 286.00], ["M9", 338.58, 289.50], ["M9", 338.58, 293.00], ["M9", 388.58, 279.00],
    ["M9", 388.58, 282.50], ["M9", 388.58, 286.00], ["M9", 388.58, 289.50], ["M9", 388.58, 293.00],
]
sources.VSS = [
    ["M9", 43.58, 4.00], ["M9", 43.58, 7.50], ["M9", 43.58, 11.00], ["M9", 43.58, 14.50],
    ["M9", 43.58, 18.00], ["M9", 93.58, 4.00], ["M9", 93.58, 7.50], ["M9", 93.58, 11.00],
    ["M9", 93.58, 14.50], ["M9", 93.58, 18.00], ["M9", 143.58, 4.00], ["M9", 143.58, 7.50],
    ["M9", 143.58, 11.00], ["M9", 143.58, 14.50], ["M9", 143.58, 18.00], ["M9", 193.58, 4.00],
    ["M9", 193.58, 7.50], ["M9", 193.58, 11.00], ["M9", 193.58, 14.50], ["M9", 193.58, 18.00],
    ["M9", 243.58, 4.00], ["M9", 243.58, 7.50], ["M9", 243.58, 11.00], ["M9", 243.58, 14.50],
    ["M9", 243.58, 18.00], ["M9", 293.58, 4.00], ["M9", 293.58, 7.50], ["M9", 293.58, 11.00],
    ["M9", 293.58, 14.50], ["M9", 293.58, 18.00], ["M9", 343.58, 4.00], ["M9", 343.58, 7.50],
    ["M9", 343.58, 11.00], ["M9", 343.58, 14.50], ["M9", 343.58, 18.00], ["M9", 393.58, 4.00],
    ["M9", 393.58, 7.50], ["M9", 393.58, 11.00], ["M9", 393.58, 14.50], ["M9", 393.58, 18.00],
    ["M9", 43.58, 54.00], ["M9", 43.58, 57.50], ["M9", 43.58, 61.00], ["M9", 43.58, 64.50],
    ["M9", 43.58, 68.00], ["M9", 93.58, 54.00], ["M9", 93.58, 57.50], ["M9", 93.58, 61.00],
    ["M9", 93.58, 64.50], ["M9", 93.58, 68.00], ["M9", 143.58, 54.00], ["M9", 143.58, 57.50],
    ["M9", 143.58, 61.00], ["M9", 143.58, 64.50], ["M9", 143.58, 68.00], ["M9", 193.58, 54.00],
    ["M9", 193.58, 57.50], ["M9", 193.58, 61.00], ["M9", 193.58, 64.50], ["M9", 193.58, 68.00],
    ["M9", 243.58, 54.00], ["M9", 243.58, 57.50], ["M9", 243.58, 61.00], ["M9", 243.58, 64.50],
    ["M9", 243.58, 68.00], ["M9", 293.58, 54.00], ["M9", 293.58, 57.50], ["M9", 293.58, 61.00],
    ["M9", 293.58, 64.50], ["M9", 293.58, 68.00], ["M9", 343.58, 54.00], ["M9", 343.58, 57.50],
    ["M9", 343.58, 61.00], ["M9", 343.58, 64.50], ["M9", 343.58, 68.00], ["M9", 393.58, 54.00],
    ["M9", 393.58, 57.50], ["M9", 393.58, 61.00], ["M9", 393.58, 64.50], ["M9", 393.58, 68.00],
    ["M9", 43.58, 104.00], ["M9", 43.58, 107.50], ["M9", 43.58, 111.00], ["M9", 43.58, 114.50],
    ["M9", 43.58, 118.00], ["M9", 93.58, 104.00], ["M9", 93.58, 107.50], ["M9", 93.58, 111.00],
    ["M9", 93.58, 114.50], ["M9", 93.58, 118.00], ["M9", 143.58, 104.00], ["M9", 143.58, 107.50],
    ["M9", 143.58, 111.00], ["M9", 143.58, 114.50], ["M9", 143.58, 118.00], ["M9", 193.58, 104.00],
    ["M9", 193.58, 107.50], ["M9", 193.58, 111.00], ["M9", 193.58, 114.50], ["M9", 193.58, 118.00],
    ["M9", 243.58, 104.00], ["M9", 243.58, 107.50], ["M9", 243.58, 111.00], ["M9", 243.58, 114.50],
    ["M9", 243.58, 118.00], ["M9", 293.58, 104.00], ["M9", 293.58, 107.50], ["M9", 293.58, 111.00],
    ["M9", 293.58, 114.50], ["M9", 293.58, 118.00], ["M9", 343.58, 104.00], ["M9", 343.58, 107.50],
    ["M9", 343.58, 111.00], ["M9", 343.58, 114.50], ["M9", 343.58, 118.00], ["M9", 393.58, 104.00],
    ["M9", 393.58, 107.50], ["M9", 393.58, 111.00], ["M9", 393.58, 114.50], ["M9", 393.58, 118.00],
    ["M9", 43.58, 154.00], ["M9", 43.58, 157.50], ["M9", 43.58, 161.00], ["M9", 43.58, 164.50],
    ["M9", 43.58, 168.00], ["M9", 93.58, 154.00], ["M9", 93.58, 157.50], ["M9", 93.58, 161.00],
    ["M9", 93.58, 164.50], ["M9", 93.58, 168.00], ["M9", 143.58, 154.00], ["M9", 143.58, 157.50],
    ["M9", 143.58, 161.00], ["M9", 143.58, 164.50], ["M9", 143.58, 168.00], ["M9", 193.58, 154.00],
    ["M9", 193.58, 157.50], ["M9", 193.58, 161.00], ["M9", 193.58, 164.50], ["M9", 193.58, 168.00],
    ["M9", 243.58, 154.00], ["M9", 243.58, 157.50], ["M9", 243.58, 161.00], ["M9", 243.58, 164.50],
    ["M9", 243.58, 168.00], ["M9", 293.58, 154.00], ["M9", 293.58, 157.50], ["M9", 293.58, 161.00],
    ["M9", 293.58, 164.50], ["M9", 293.58, 168.00], ["M9", 343.58, 154.00], ["M9", 343.58, 157.50],
    ["M9", 343.58, 161.00], ["M9", 343.58, 164.50], ["M9", 343.58, 168.00], ["M9", 393.58, 154.00],
    ["M9", 393.58, 157.50], ["M9", 393.58, 161.00], ["M9", 393.58, 164.50], ["M9", 393.58, 168.00],
    ["M9", 43.58, 204.00], ["M9", 43.58, 207.50], ["M9", 43.58, 211.00], ["M9", 43.58, 214.50],
    ["M9", 43.58, 218.00], ["M9", 93.58, 204.00], ["M9", 93.58, 207.50], ["M9", 93.58, 211.00],
    ["M9", 93.58, 214.50], ["M9", 93.58, 218.00], ["M9", 143.58, 204.00], ["M9", 143.58, 207.50],
    ["M9", 143.58, 211.00], ["M9", 143.58, 214.50], ["M9", 143.58, 218.00], ["M9", 193.58, 204.00],
    ["M9", 193.58, 207.50], ["M9", 193.58, 211.00], ["M9", 193.58, 214.50], ["M9", 193.58, 218.00],
    ["M9", 243.58, 204.00], ["M9", 243.58, 207.50], ["M9", 243.58, 211.00], ["M9", 243.58, 214.50],
    ["M9", 243.58, 218.00], ["M9", 293.58, 204.00], ["M9", 293.58, 207.50], ["M9", 293.58, 211.00],
    ["M9", 293.58, 214.50], ["M9", 293.58, 218.00], ["M9", 343.58, 204.00], ["M9", 343.58, 207.50],
    ["M9", 343.58, 211.00], ["M9", 343.58, 214.50], ["M9", 343.58, 218.00], ["M9", 393.58, 204.00],
    ["M9", 393.58, 207.50], ["M9", 393.58, 211.00], ["M9", 393.58, 214.50], ["M9", 393.58, 218.00],
    ["M9", 43.58, 254.00], ["M9", 43.58, 257.50], ["M9", 43.58, 261.00], ["M9", 43.58, 264.50],
    ["M9", 43.58, 268.00], ["M9", 93.58, 254.00], ["M9", 93.58, 257.50], ["M9", 93.58, 261.00],
    ["M9", 93.58, 264.50], ["M9", 93.58, 268.00], ["M9", 143.58, 254.00], ["M9", 143.58, 257.50],
    ["M9", 143.58, 261.00], ["M9", 143.58, 264.50], ["M9", 143.58, 268.00], ["M9", 193.58, 254.00],
    ["M9", 193.58, 257.50], ["M9", 193.58, 261.00], ["M9", 193.58, 264.50], ["M9", 193.58, 268.00],
    ["M9", 243.58, 254.00], ["M9", 243.58, 257.50], ["M9", 243.58, 261.00], ["M9", 243.58, 264.50],
    ["M9", 243.58, 268.00], ["M9", 293.58, 254.00], ["M9", 293.58, 257.50], ["M9", 293.58, 261.00],
    ["M9", 293.58, 264.50], ["M9", 293.58, 268.00], ["M9", 343.58, 254.00], ["M9", 343.58, 257.50],
    ["M9", 343.58, 261.00], ["M9", 343.58, 264.50], ["M9", 343.58, 268.00], ["M9", 393.58, 254.00],
    ["M9", 393.58, 257.50], ["M9", 393.58, 261.00], ["M9", 393.58, 264.50], ["M9", 393.58, 268.00],
    ["M9", 43.58, 304.00], ["M9", 43.58, 307.50], ["M9", 43.58, 311.00], ["M9", 43.58, 314.50],
    ["M9", 43.58, 318.00], ["M9", 93.58, 304.00], ["M9", 93.58, 307.50], ["M9", 93.58, 311.00],
    ["M9", 93.58, 314.50], ["M9", 93.58, 318.00], ["M9", 143.58, 304.00], ["M9", 143.58, 307.50],
    ["M9", 143.58, 311.00], ["M9", 143.58, 314.50], ["M9", 143.58, 318.00], ["M9", 193.58, 304.00],
    ["M9", 193.58, 307.50], ["M9", 193.58, 311.00], ["M9", 193.58, 314.50], ["M9", 193.58, 318.00],
    ["M9", 243.58, 304.00], ["M9", 243.58, 307.50], ["M9", 243.58, 311.00], ["M9", 243.58, 314.50],
    ["M9", 243.58, 318.00], ["M9", 293.58, 304.00], ["M9", 293.58, 307.50], ["M9", 293.58, 311.00],
    ["M9", 293.58, 314.50], ["M9", 293.58, 318.00], ["M9", 343.58, 304.00], ["M9", 343.58, 307.50],
    ["M9", 343.58, 311.00], ["M9", 343.58, 314.50], ["M9", 343.58, 318.00], ["M9", 393.58, 304.00],
    ["M9", 393.58, 307.50], ["M9", 393.58, 311.00], ["M9", 393.58, 314.50], ["M9", 393.58, 318.00],
]
# -- end of generated feed points --
