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

# Bumps stand 50 um apart on each rail, over the crossings of that rail's M8 and M9 straps.
[power]
sources.VDD = [
    ["M9", 38.58, 38.58], ["M9", 88.58, 38.58], ["M9", 138.58, 38.58], ["M9", 188.58, 38.58],
    ["M9", 238.58, 38.58], ["M9", 288.58, 38.58], ["M9", 338.58, 38.58], ["M9", 388.58, 38.58],
    ["M9", 38.58, 88.58], ["M9", 88.58, 88.58], ["M9", 138.58, 88.58], ["M9", 188.58, 88.58],
    ["M9", 238.58, 88.58], ["M9", 288.58, 88.58], ["M9", 338.58, 88.58], ["M9", 388.58, 88.58],
    ["M9", 38.58, 138.58], ["M9", 88.58, 138.58], ["M9", 138.58, 138.58], ["M9", 188.58, 138.58],
    ["M9", 238.58, 138.58], ["M9", 288.58, 138.58], ["M9", 338.58, 138.58], ["M9", 388.58, 138.58],
    ["M9", 38.58, 188.58], ["M9", 88.58, 188.58], ["M9", 138.58, 188.58], ["M9", 188.58, 188.58],
    ["M9", 238.58, 188.58], ["M9", 288.58, 188.58], ["M9", 338.58, 188.58], ["M9", 388.58, 188.58],
    ["M9", 38.58, 238.58], ["M9", 88.58, 238.58], ["M9", 138.58, 238.58], ["M9", 188.58, 238.58],
    ["M9", 238.58, 238.58], ["M9", 288.58, 238.58], ["M9", 338.58, 238.58], ["M9", 388.58, 238.58],
    ["M9", 38.58, 288.58], ["M9", 88.58, 288.58], ["M9", 138.58, 288.58], ["M9", 188.58, 288.58],
    ["M9", 238.58, 288.58], ["M9", 288.58, 288.58], ["M9", 338.58, 288.58], ["M9", 388.58, 288.58],
]
sources.VSS = [
    ["M9", 13.58, 13.58], ["M9", 63.58, 13.58], ["M9", 113.58, 13.58], ["M9", 163.58, 13.58],
    ["M9", 213.58, 13.58], ["M9", 263.58, 13.58], ["M9", 313.58, 13.58], ["M9", 363.58, 13.58],
    ["M9", 413.58, 13.58], ["M9", 13.58, 63.58], ["M9", 63.58, 63.58], ["M9", 113.58, 63.58],
    ["M9", 163.58, 63.58], ["M9", 213.58, 63.58], ["M9", 263.58, 63.58], ["M9", 313.58, 63.58],
    ["M9", 363.58, 63.58], ["M9", 413.58, 63.58], ["M9", 13.58, 113.58], ["M9", 63.58, 113.58],
    ["M9", 113.58, 113.58], ["M9", 163.58, 113.58], ["M9", 213.58, 113.58], ["M9", 263.58, 113.58],
    ["M9", 313.58, 113.58], ["M9", 363.58, 113.58], ["M9", 413.58, 113.58], ["M9", 13.58, 163.58],
    ["M9", 63.58, 163.58], ["M9", 113.58, 163.58], ["M9", 163.58, 163.58], ["M9", 213.58, 163.58],
    ["M9", 263.58, 163.58], ["M9", 313.58, 163.58], ["M9", 363.58, 163.58], ["M9", 413.58, 163.58],
    ["M9", 13.58, 213.58], ["M9", 63.58, 213.58], ["M9", 113.58, 213.58], ["M9", 163.58, 213.58],
    ["M9", 213.58, 213.58], ["M9", 263.58, 213.58], ["M9", 313.58, 213.58], ["M9", 363.58, 213.58],
    ["M9", 413.58, 213.58], ["M9", 13.58, 263.58], ["M9", 63.58, 263.58], ["M9", 113.58, 263.58],
    ["M9", 163.58, 263.58], ["M9", 213.58, 263.58], ["M9", 263.58, 263.58], ["M9", 313.58, 263.58],
    ["M9", 363.58, 263.58], ["M9", 413.58, 263.58], ["M9", 13.58, 313.58], ["M9", 63.58, 313.58],
    ["M9", 113.58, 313.58], ["M9", 163.58, 313.58], ["M9", 213.58, 313.58], ["M9", 263.58, 313.58],
    ["M9", 313.58, 313.58], ["M9", 363.58, 313.58], ["M9", 413.58, 313.58],
]
