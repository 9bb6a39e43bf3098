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

# Resets into their synchronizers
[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn", "trst_n"]
reason = "each reset asserts asynchronously and is released through a two-stage synchronizer"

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
    ["M9", 38.58, 31.58], ["M9", 38.58, 35.08], ["M9", 38.58, 38.58], ["M9", 38.58, 42.08],
    ["M9", 38.58, 45.58], ["M9", 88.58, 31.58], ["M9", 88.58, 35.08], ["M9", 88.58, 38.58],
    ["M9", 88.58, 42.08], ["M9", 88.58, 45.58], ["M9", 138.58, 31.58], ["M9", 138.58, 35.08],
    ["M9", 138.58, 38.58], ["M9", 138.58, 42.08], ["M9", 138.58, 45.58], ["M9", 188.58, 31.58],
    ["M9", 188.58, 35.08], ["M9", 188.58, 38.58], ["M9", 188.58, 42.08], ["M9", 188.58, 45.58],
    ["M9", 238.58, 31.58], ["M9", 238.58, 35.08], ["M9", 238.58, 38.58], ["M9", 238.58, 42.08],
    ["M9", 238.58, 45.58], ["M9", 288.58, 31.58], ["M9", 288.58, 35.08], ["M9", 288.58, 38.58],
    ["M9", 288.58, 42.08], ["M9", 288.58, 45.58], ["M9", 338.58, 31.58], ["M9", 338.58, 35.08],
    ["M9", 338.58, 38.58], ["M9", 338.58, 42.08], ["M9", 338.58, 45.58], ["M9", 388.58, 31.58],
    ["M9", 388.58, 35.08], ["M9", 388.58, 38.58], ["M9", 388.58, 42.08], ["M9", 388.58, 45.58],
    ["M9", 38.58, 81.58], ["M9", 38.58, 85.08], ["M9", 38.58, 88.58], ["M9", 38.58, 92.08],
    ["M9", 38.58, 95.58], ["M9", 88.58, 81.58], ["M9", 88.58, 85.08], ["M9", 88.58, 88.58],
    ["M9", 88.58, 92.08], ["M9", 88.58, 95.58], ["M9", 138.58, 81.58], ["M9", 138.58, 85.08],
    ["M9", 138.58, 88.58], ["M9", 138.58, 92.08], ["M9", 138.58, 95.58], ["M9", 188.58, 81.58],
    ["M9", 188.58, 85.08], ["M9", 188.58, 88.58], ["M9", 188.58, 92.08], ["M9", 188.58, 95.58],
    ["M9", 238.58, 81.58], ["M9", 238.58, 85.08], ["M9", 238.58, 88.58], ["M9", 238.58, 92.08],
    ["M9", 238.58, 95.58], ["M9", 288.58, 81.58], ["M9", 288.58, 85.08], ["M9", 288.58, 88.58],
    ["M9", 288.58, 92.08], ["M9", 288.58, 95.58], ["M9", 338.58, 81.58], ["M9", 338.58, 85.08],
    ["M9", 338.58, 88.58], ["M9", 338.58, 92.08], ["M9", 338.58, 95.58], ["M9", 388.58, 81.58],
    ["M9", 388.58, 85.08], ["M9", 388.58, 88.58], ["M9", 388.58, 92.08], ["M9", 388.58, 95.58],
    ["M9", 38.58, 131.58], ["M9", 38.58, 135.08], ["M9", 38.58, 138.58], ["M9", 38.58, 142.08],
    ["M9", 38.58, 145.58], ["M9", 88.58, 131.58], ["M9", 88.58, 135.08], ["M9", 88.58, 138.58],
    ["M9", 88.58, 142.08], ["M9", 88.58, 145.58], ["M9", 138.58, 131.58], ["M9", 138.58, 135.08],
    ["M9", 138.58, 138.58], ["M9", 138.58, 142.08], ["M9", 138.58, 145.58], ["M9", 188.58, 131.58],
    ["M9", 188.58, 135.08], ["M9", 188.58, 138.58], ["M9", 188.58, 142.08], ["M9", 188.58, 145.58],
    ["M9", 238.58, 131.58], ["M9", 238.58, 135.08], ["M9", 238.58, 138.58], ["M9", 238.58, 142.08],
    ["M9", 238.58, 145.58], ["M9", 288.58, 131.58], ["M9", 288.58, 135.08], ["M9", 288.58, 138.58],
    ["M9", 288.58, 142.08], ["M9", 288.58, 145.58], ["M9", 338.58, 131.58], ["M9", 338.58, 135.08],
    ["M9", 338.58, 138.58], ["M9", 338.58, 142.08], ["M9", 338.58, 145.58], ["M9", 388.58, 131.58],
    ["M9", 388.58, 135.08], ["M9", 388.58, 138.58], ["M9", 388.58, 142.08], ["M9", 388.58, 145.58],
    ["M9", 38.58, 181.58], ["M9", 38.58, 185.08], ["M9", 38.58, 188.58], ["M9", 38.58, 192.08],
    ["M9", 38.58, 195.58], ["M9", 88.58, 181.58], ["M9", 88.58, 185.08], ["M9", 88.58, 188.58],
    ["M9", 88.58, 192.08], ["M9", 88.58, 195.58], ["M9", 138.58, 181.58], ["M9", 138.58, 185.08],
    ["M9", 138.58, 188.58], ["M9", 138.58, 192.08], ["M9", 138.58, 195.58], ["M9", 188.58, 181.58],
    ["M9", 188.58, 185.08], ["M9", 188.58, 188.58], ["M9", 188.58, 192.08], ["M9", 188.58, 195.58],
    ["M9", 238.58, 181.58], ["M9", 238.58, 185.08], ["M9", 238.58, 188.58], ["M9", 238.58, 192.08],
    ["M9", 238.58, 195.58], ["M9", 288.58, 181.58], ["M9", 288.58, 185.08], ["M9", 288.58, 188.58],
    ["M9", 288.58, 192.08], ["M9", 288.58, 195.58], ["M9", 338.58, 181.58], ["M9", 338.58, 185.08],
    ["M9", 338.58, 188.58], ["M9", 338.58, 192.08], ["M9", 338.58, 195.58], ["M9", 388.58, 181.58],
    ["M9", 388.58, 185.08], ["M9", 388.58, 188.58], ["M9", 388.58, 192.08], ["M9", 388.58, 195.58],
    ["M9", 38.58, 231.58], ["M9", 38.58, 235.08], ["M9", 38.58, 238.58], ["M9", 38.58, 242.08],
    ["M9", 38.58, 245.58], ["M9", 88.58, 231.58], ["M9", 88.58, 235.08], ["M9", 88.58, 238.58],
    ["M9", 88.58, 242.08], ["M9", 88.58, 245.58], ["M9", 138.58, 231.58], ["M9", 138.58, 235.08],
    ["M9", 138.58, 238.58], ["M9", 138.58, 242.08], ["M9", 138.58, 245.58], ["M9", 188.58, 231.58],
    ["M9", 188.58, 235.08], ["M9", 188.58, 238.58], ["M9", 188.58, 242.08], ["M9", 188.58, 245.58],
    ["M9", 238.58, 231.58], ["M9", 238.58, 235.08], ["M9", 238.58, 238.58], ["M9", 238.58, 242.08],
    ["M9", 238.58, 245.58], ["M9", 288.58, 231.58], ["M9", 288.58, 235.08], ["M9", 288.58, 238.58],
    ["M9", 288.58, 242.08], ["M9", 288.58, 245.58], ["M9", 338.58, 231.58], ["M9", 338.58, 235.08],
    ["M9", 338.58, 238.58], ["M9", 338.58, 242.08], ["M9", 338.58, 245.58], ["M9", 388.58, 231.58],
    ["M9", 388.58, 235.08], ["M9", 388.58, 238.58], ["M9", 388.58, 242.08], ["M9", 388.58, 245.58],
    ["M9", 38.58, 281.58], ["M9", 38.58, 285.08], ["M9", 38.58, 288.58], ["M9", 38.58, 292.08],
    ["M9", 38.58, 295.58], ["M9", 88.58, 281.58], ["M9", 88.58, 285.08], ["M9", 88.58, 288.58],
    ["M9", 88.58, 292.08], ["M9", 88.58, 295.58], ["M9", 138.58, 281.58], ["M9", 138.58, 285.08],
    ["M9", 138.58, 288.58], ["M9", 138.58, 292.08], ["M9", 138.58, 295.58], ["M9", 188.58, 281.58],
    ["M9", 188.58, 285.08], ["M9", 188.58, 288.58], ["M9", 188.58, 292.08], ["M9", 188.58, 295.58],
    ["M9", 238.58, 281.58], ["M9", 238.58, 285.08], ["M9", 238.58, 288.58], ["M9", 238.58, 292.08],
    ["M9", 238.58, 295.58], ["M9", 288.58, 281.58], ["M9", 288.58, 285.08], ["M9", 288.58, 288.58],
    ["M9", 288.58, 292.08], ["M9", 288.58, 295.58], ["M9", 338.58, 281.58], ["M9", 338.58, 285.08],
    ["M9", 338.58, 288.58], ["M9", 338.58, 292.08], ["M9", 338.58, 295.58], ["M9", 388.58, 281.58],
    ["M9", 388.58, 285.08], ["M9", 388.58, 288.58], ["M9", 388.58, 292.08], ["M9", 388.58, 295.58],
]
sources.VSS = [
    ["M9", 13.58, 6.58], ["M9", 13.58, 10.08], ["M9", 13.58, 13.58], ["M9", 13.58, 17.08],
    ["M9", 13.58, 20.58], ["M9", 63.58, 6.58], ["M9", 63.58, 10.08], ["M9", 63.58, 13.58],
    ["M9", 63.58, 17.08], ["M9", 63.58, 20.58], ["M9", 113.58, 6.58], ["M9", 113.58, 10.08],
    ["M9", 113.58, 13.58], ["M9", 113.58, 17.08], ["M9", 113.58, 20.58], ["M9", 163.58, 6.58],
    ["M9", 163.58, 10.08], ["M9", 163.58, 13.58], ["M9", 163.58, 17.08], ["M9", 163.58, 20.58],
    ["M9", 213.58, 6.58], ["M9", 213.58, 10.08], ["M9", 213.58, 13.58], ["M9", 213.58, 17.08],
    ["M9", 213.58, 20.58], ["M9", 263.58, 6.58], ["M9", 263.58, 10.08], ["M9", 263.58, 13.58],
    ["M9", 263.58, 17.08], ["M9", 263.58, 20.58], ["M9", 313.58, 6.58], ["M9", 313.58, 10.08],
    ["M9", 313.58, 13.58], ["M9", 313.58, 17.08], ["M9", 313.58, 20.58], ["M9", 363.58, 6.58],
    ["M9", 363.58, 10.08], ["M9", 363.58, 13.58], ["M9", 363.58, 17.08], ["M9", 363.58, 20.58],
    ["M9", 413.58, 6.58], ["M9", 413.58, 10.08], ["M9", 413.58, 13.58], ["M9", 413.58, 17.08],
    ["M9", 413.58, 20.58], ["M9", 13.58, 56.58], ["M9", 13.58, 60.08], ["M9", 13.58, 63.58],
    ["M9", 13.58, 67.08], ["M9", 13.58, 70.58], ["M9", 63.58, 56.58], ["M9", 63.58, 60.08],
    ["M9", 63.58, 63.58], ["M9", 63.58, 67.08], ["M9", 63.58, 70.58], ["M9", 113.58, 56.58],
    ["M9", 113.58, 60.08], ["M9", 113.58, 63.58], ["M9", 113.58, 67.08], ["M9", 113.58, 70.58],
    ["M9", 163.58, 56.58], ["M9", 163.58, 60.08], ["M9", 163.58, 63.58], ["M9", 163.58, 67.08],
    ["M9", 163.58, 70.58], ["M9", 213.58, 56.58], ["M9", 213.58, 60.08], ["M9", 213.58, 63.58],
    ["M9", 213.58, 67.08], ["M9", 213.58, 70.58], ["M9", 263.58, 56.58], ["M9", 263.58, 60.08],
    ["M9", 263.58, 63.58], ["M9", 263.58, 67.08], ["M9", 263.58, 70.58], ["M9", 313.58, 56.58],
    ["M9", 313.58, 60.08], ["M9", 313.58, 63.58], ["M9", 313.58, 67.08], ["M9", 313.58, 70.58],
    ["M9", 363.58, 56.58], ["M9", 363.58, 60.08], ["M9", 363.58, 63.58], ["M9", 363.58, 67.08],
    ["M9", 363.58, 70.58], ["M9", 413.58, 56.58], ["M9", 413.58, 60.08], ["M9", 413.58, 63.58],
    ["M9", 413.58, 67.08], ["M9", 413.58, 70.58], ["M9", 13.58, 106.58], ["M9", 13.58, 110.08],
    ["M9", 13.58, 113.58], ["M9", 13.58, 117.08], ["M9", 13.58, 120.58], ["M9", 63.58, 106.58],
    ["M9", 63.58, 110.08], ["M9", 63.58, 113.58], ["M9", 63.58, 117.08], ["M9", 63.58, 120.58],
    ["M9", 113.58, 106.58], ["M9", 113.58, 110.08], ["M9", 113.58, 113.58], ["M9", 113.58, 117.08],
    ["M9", 113.58, 120.58], ["M9", 163.58, 106.58], ["M9", 163.58, 110.08], ["M9", 163.58, 113.58],
    ["M9", 163.58, 117.08], ["M9", 163.58, 120.58], ["M9", 213.58, 106.58], ["M9", 213.58, 110.08],
    ["M9", 213.58, 113.58], ["M9", 213.58, 117.08], ["M9", 213.58, 120.58], ["M9", 263.58, 106.58],
    ["M9", 263.58, 110.08], ["M9", 263.58, 113.58], ["M9", 263.58, 117.08], ["M9", 263.58, 120.58],
    ["M9", 313.58, 106.58], ["M9", 313.58, 110.08], ["M9", 313.58, 113.58], ["M9", 313.58, 117.08],
    ["M9", 313.58, 120.58], ["M9", 363.58, 106.58], ["M9", 363.58, 110.08], ["M9", 363.58, 113.58],
    ["M9", 363.58, 117.08], ["M9", 363.58, 120.58], ["M9", 413.58, 106.58], ["M9", 413.58, 110.08],
    ["M9", 413.58, 113.58], ["M9", 413.58, 117.08], ["M9", 413.58, 120.58], ["M9", 13.58, 156.58],
    ["M9", 13.58, 160.08], ["M9", 13.58, 163.58], ["M9", 13.58, 167.08], ["M9", 13.58, 170.58],
    ["M9", 63.58, 156.58], ["M9", 63.58, 160.08], ["M9", 63.58, 163.58], ["M9", 63.58, 167.08],
    ["M9", 63.58, 170.58], ["M9", 113.58, 156.58], ["M9", 113.58, 160.08], ["M9", 113.58, 163.58],
    ["M9", 113.58, 167.08], ["M9", 113.58, 170.58], ["M9", 163.58, 156.58], ["M9", 163.58, 160.08],
    ["M9", 163.58, 163.58], ["M9", 163.58, 167.08], ["M9", 163.58, 170.58], ["M9", 213.58, 156.58],
    ["M9", 213.58, 160.08], ["M9", 213.58, 163.58], ["M9", 213.58, 167.08], ["M9", 213.58, 170.58],
    ["M9", 263.58, 156.58], ["M9", 263.58, 160.08], ["M9", 263.58, 163.58], ["M9", 263.58, 167.08],
    ["M9", 263.58, 170.58], ["M9", 313.58, 156.58], ["M9", 313.58, 160.08], ["M9", 313.58, 163.58],
    ["M9", 313.58, 167.08], ["M9", 313.58, 170.58], ["M9", 363.58, 156.58], ["M9", 363.58, 160.08],
    ["M9", 363.58, 163.58], ["M9", 363.58, 167.08], ["M9", 363.58, 170.58], ["M9", 413.58, 156.58],
    ["M9", 413.58, 160.08], ["M9", 413.58, 163.58], ["M9", 413.58, 167.08], ["M9", 413.58, 170.58],
    ["M9", 13.58, 206.58], ["M9", 13.58, 210.08], ["M9", 13.58, 213.58], ["M9", 13.58, 217.08],
    ["M9", 13.58, 220.58], ["M9", 63.58, 206.58], ["M9", 63.58, 210.08], ["M9", 63.58, 213.58],
    ["M9", 63.58, 217.08], ["M9", 63.58, 220.58], ["M9", 113.58, 206.58], ["M9", 113.58, 210.08],
    ["M9", 113.58, 213.58], ["M9", 113.58, 217.08], ["M9", 113.58, 220.58], ["M9", 163.58, 206.58],
    ["M9", 163.58, 210.08], ["M9", 163.58, 213.58], ["M9", 163.58, 217.08], ["M9", 163.58, 220.58],
    ["M9", 213.58, 206.58], ["M9", 213.58, 210.08], ["M9", 213.58, 213.58], ["M9", 213.58, 217.08],
    ["M9", 213.58, 220.58], ["M9", 263.58, 206.58], ["M9", 263.58, 210.08], ["M9", 263.58, 213.58],
    ["M9", 263.58, 217.08], ["M9", 263.58, 220.58], ["M9", 313.58, 206.58], ["M9", 313.58, 210.08],
    ["M9", 313.58, 213.58], ["M9", 313.58, 217.08], ["M9", 313.58, 220.58], ["M9", 363.58, 206.58],
    ["M9", 363.58, 210.08], ["M9", 363.58, 213.58], ["M9", 363.58, 217.08], ["M9", 363.58, 220.58],
    ["M9", 413.58, 206.58], ["M9", 413.58, 210.08], ["M9", 413.58, 213.58], ["M9", 413.58, 217.08],
    ["M9", 413.58, 220.58], ["M9", 13.58, 256.58], ["M9", 13.58, 260.08], ["M9", 13.58, 263.58],
    ["M9", 13.58, 267.08], ["M9", 13.58, 270.58], ["M9", 63.58, 256.58], ["M9", 63.58, 260.08],
    ["M9", 63.58, 263.58], ["M9", 63.58, 267.08], ["M9", 63.58, 270.58], ["M9", 113.58, 256.58],
    ["M9", 113.58, 260.08], ["M9", 113.58, 263.58], ["M9", 113.58, 267.08], ["M9", 113.58, 270.58],
    ["M9", 163.58, 256.58], ["M9", 163.58, 260.08], ["M9", 163.58, 263.58], ["M9", 163.58, 267.08],
    ["M9", 163.58, 270.58], ["M9", 213.58, 256.58], ["M9", 213.58, 260.08], ["M9", 213.58, 263.58],
    ["M9", 213.58, 267.08], ["M9", 213.58, 270.58], ["M9", 263.58, 256.58], ["M9", 263.58, 260.08],
    ["M9", 263.58, 263.58], ["M9", 263.58, 267.08], ["M9", 263.58, 270.58], ["M9", 313.58, 256.58],
    ["M9", 313.58, 260.08], ["M9", 313.58, 263.58], ["M9", 313.58, 267.08], ["M9", 313.58, 270.58],
    ["M9", 363.58, 256.58], ["M9", 363.58, 260.08], ["M9", 363.58, 263.58], ["M9", 363.58, 267.08],
    ["M9", 363.58, 270.58], ["M9", 413.58, 256.58], ["M9", 413.58, 260.08], ["M9", 413.58, 263.58],
    ["M9", 413.58, 267.08], ["M9", 413.58, 270.58], ["M9", 13.58, 306.58], ["M9", 13.58, 310.08],
    ["M9", 13.58, 313.58], ["M9", 13.58, 317.08], ["M9", 13.58, 320.58], ["M9", 63.58, 306.58],
    ["M9", 63.58, 310.08], ["M9", 63.58, 313.58], ["M9", 63.58, 317.08], ["M9", 63.58, 320.58],
    ["M9", 113.58, 306.58], ["M9", 113.58, 310.08], ["M9", 113.58, 313.58], ["M9", 113.58, 317.08],
    ["M9", 113.58, 320.58], ["M9", 163.58, 306.58], ["M9", 163.58, 310.08], ["M9", 163.58, 313.58],
    ["M9", 163.58, 317.08], ["M9", 163.58, 320.58], ["M9", 213.58, 306.58], ["M9", 213.58, 310.08],
    ["M9", 213.58, 313.58], ["M9", 213.58, 317.08], ["M9", 213.58, 320.58], ["M9", 263.58, 306.58],
    ["M9", 263.58, 310.08], ["M9", 263.58, 313.58], ["M9", 263.58, 317.08], ["M9", 263.58, 320.58],
    ["M9", 313.58, 306.58], ["M9", 313.58, 310.08], ["M9", 313.58, 313.58], ["M9", 313.58, 317.08],
    ["M9", 313.58, 320.58], ["M9", 363.58, 306.58], ["M9", 363.58, 310.08], ["M9", 363.58, 313.58],
    ["M9", 363.58, 317.08], ["M9", 363.58, 320.58], ["M9", 413.58, 306.58], ["M9", 413.58, 310.08],
    ["M9", 413.58, 313.58], ["M9", 413.58, 317.08], ["M9", 413.58, 320.58],
]
# -- end of generated feed points --
