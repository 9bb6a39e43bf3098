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
    ["M9", 38.58, 24.50], ["M9", 38.58, 28.00], ["M9", 38.58, 31.50], ["M9", 38.58, 35.00],
    ["M9", 38.58, 38.50], ["M9", 88.58, 24.50], ["M9", 88.58, 28.00], ["M9", 88.58, 31.50],
    ["M9", 88.58, 35.00], ["M9", 88.58, 38.50], ["M9", 138.58, 24.50], ["M9", 138.58, 28.00],
    ["M9", 138.58, 31.50], ["M9", 138.58, 35.00], ["M9", 138.58, 38.50], ["M9", 188.58, 24.50],
    ["M9", 188.58, 28.00], ["M9", 188.58, 31.50], ["M9", 188.58, 35.00], ["M9", 188.58, 38.50],
    ["M9", 238.58, 24.50], ["M9", 238.58, 28.00], ["M9", 238.58, 31.50], ["M9", 238.58, 35.00],
    ["M9", 238.58, 38.50], ["M9", 288.58, 24.50], ["M9", 288.58, 28.00], ["M9", 288.58, 31.50],
    ["M9", 288.58, 35.00], ["M9", 288.58, 38.50], ["M9", 338.58, 24.50], ["M9", 338.58, 28.00],
    ["M9", 338.58, 31.50], ["M9", 338.58, 35.00], ["M9", 338.58, 38.50], ["M9", 388.58, 24.50],
    ["M9", 388.58, 28.00], ["M9", 388.58, 31.50], ["M9", 388.58, 35.00], ["M9", 388.58, 38.50],
    ["M9", 38.58, 74.50], ["M9", 38.58, 78.00], ["M9", 38.58, 81.50], ["M9", 38.58, 85.00],
    ["M9", 38.58, 88.50], ["M9", 88.58, 74.50], ["M9", 88.58, 78.00], ["M9", 88.58, 81.50],
    ["M9", 88.58, 85.00], ["M9", 88.58, 88.50], ["M9", 138.58, 74.50], ["M9", 138.58, 78.00],
    ["M9", 138.58, 81.50], ["M9", 138.58, 85.00], ["M9", 138.58, 88.50], ["M9", 188.58, 74.50],
    ["M9", 188.58, 78.00], ["M9", 188.58, 81.50], ["M9", 188.58, 85.00], ["M9", 188.58, 88.50],
    ["M9", 238.58, 74.50], ["M9", 238.58, 78.00], ["M9", 238.58, 81.50], ["M9", 238.58, 85.00],
    ["M9", 238.58, 88.50], ["M9", 288.58, 74.50], ["M9", 288.58, 78.00], ["M9", 288.58, 81.50],
    ["M9", 288.58, 85.00], ["M9", 288.58, 88.50], ["M9", 338.58, 74.50], ["M9", 338.58, 78.00],
    ["M9", 338.58, 81.50], ["M9", 338.58, 85.00], ["M9", 338.58, 88.50], ["M9", 388.58, 74.50],
    ["M9", 388.58, 78.00], ["M9", 388.58, 81.50], ["M9", 388.58, 85.00], ["M9", 388.58, 88.50],
    ["M9", 38.58, 124.50], ["M9", 38.58, 128.00], ["M9", 38.58, 131.50], ["M9", 38.58, 135.00],
    ["M9", 38.58, 138.50], ["M9", 88.58, 124.50], ["M9", 88.58, 128.00], ["M9", 88.58, 131.50],
    ["M9", 88.58, 135.00], ["M9", 88.58, 138.50], ["M9", 138.58, 124.50], ["M9", 138.58, 128.00],
    ["M9", 138.58, 131.50], ["M9", 138.58, 135.00], ["M9", 138.58, 138.50], ["M9", 188.58, 124.50],
    ["M9", 188.58, 128.00], ["M9", 188.58, 131.50], ["M9", 188.58, 135.00], ["M9", 188.58, 138.50],
    ["M9", 238.58, 124.50], ["M9", 238.58, 128.00], ["M9", 238.58, 131.50], ["M9", 238.58, 135.00],
    ["M9", 238.58, 138.50], ["M9", 288.58, 124.50], ["M9", 288.58, 128.00], ["M9", 288.58, 131.50],
    ["M9", 288.58, 135.00], ["M9", 288.58, 138.50], ["M9", 338.58, 124.50], ["M9", 338.58, 128.00],
    ["M9", 338.58, 131.50], ["M9", 338.58, 135.00], ["M9", 338.58, 138.50], ["M9", 388.58, 124.50],
    ["M9", 388.58, 128.00], ["M9", 388.58, 131.50], ["M9", 388.58, 135.00], ["M9", 388.58, 138.50],
    ["M9", 38.58, 174.50], ["M9", 38.58, 178.00], ["M9", 38.58, 181.50], ["M9", 38.58, 185.00],
    ["M9", 38.58, 188.50], ["M9", 88.58, 174.50], ["M9", 88.58, 178.00], ["M9", 88.58, 181.50],
    ["M9", 88.58, 185.00], ["M9", 88.58, 188.50], ["M9", 138.58, 174.50], ["M9", 138.58, 178.00],
    ["M9", 138.58, 181.50], ["M9", 138.58, 185.00], ["M9", 138.58, 188.50], ["M9", 188.58, 174.50],
    ["M9", 188.58, 178.00], ["M9", 188.58, 181.50], ["M9", 188.58, 185.00], ["M9", 188.58, 188.50],
    ["M9", 238.58, 174.50], ["M9", 238.58, 178.00], ["M9", 238.58, 181.50], ["M9", 238.58, 185.00],
    ["M9", 238.58, 188.50], ["M9", 288.58, 174.50], ["M9", 288.58, 178.00], ["M9", 288.58, 181.50],
    ["M9", 288.58, 185.00], ["M9", 288.58, 188.50], ["M9", 338.58, 174.50], ["M9", 338.58, 178.00],
    ["M9", 338.58, 181.50], ["M9", 338.58, 185.00], ["M9", 338.58, 188.50], ["M9", 388.58, 174.50],
    ["M9", 388.58, 178.00], ["M9", 388.58, 181.50], ["M9", 388.58, 185.00], ["M9", 388.58, 188.50],
    ["M9", 38.58, 224.50], ["M9", 38.58, 228.00], ["M9", 38.58, 231.50], ["M9", 38.58, 235.00],
    ["M9", 38.58, 238.50], ["M9", 88.58, 224.50], ["M9", 88.58, 228.00], ["M9", 88.58, 231.50],
    ["M9", 88.58, 235.00], ["M9", 88.58, 238.50], ["M9", 138.58, 224.50], ["M9", 138.58, 228.00],
    ["M9", 138.58, 231.50], ["M9", 138.58, 235.00], ["M9", 138.58, 238.50], ["M9", 188.58, 224.50],
    ["M9", 188.58, 228.00], ["M9", 188.58, 231.50], ["M9", 188.58, 235.00], ["M9", 188.58, 238.50],
    ["M9", 238.58, 224.50], ["M9", 238.58, 228.00], ["M9", 238.58, 231.50], ["M9", 238.58, 235.00],
    ["M9", 238.58, 238.50], ["M9", 288.58, 224.50], ["M9", 288.58, 228.00], ["M9", 288.58, 231.50],
    ["M9", 288.58, 235.00], ["M9", 288.58, 238.50], ["M9", 338.58, 224.50], ["M9", 338.58, 228.00],
    ["M9", 338.58, 231.50], ["M9", 338.58, 235.00], ["M9", 338.58, 238.50], ["M9", 388.58, 224.50],
    ["M9", 388.58, 228.00], ["M9", 388.58, 231.50], ["M9", 388.58, 235.00], ["M9", 388.58, 238.50],
    ["M9", 38.58, 274.50], ["M9", 38.58, 278.00], ["M9", 38.58, 281.50], ["M9", 38.58, 285.00],
    ["M9", 38.58, 288.50], ["M9", 88.58, 274.50], ["M9", 88.58, 278.00], ["M9", 88.58, 281.50],
    ["M9", 88.58, 285.00], ["M9", 88.58, 288.50], ["M9", 138.58, 274.50], ["M9", 138.58, 278.00],
    ["M9", 138.58, 281.50], ["M9", 138.58, 285.00], ["M9", 138.58, 288.50], ["M9", 188.58, 274.50],
    ["M9", 188.58, 278.00], ["M9", 188.58, 281.50], ["M9", 188.58, 285.00], ["M9", 188.58, 288.50],
    ["M9", 238.58, 274.50], ["M9", 238.58, 278.00], ["M9", 238.58, 281.50], ["M9", 238.58, 285.00],
    ["M9", 238.58, 288.50], ["M9", 288.58, 274.50], ["M9", 288.58, 278.00], ["M9", 288.58, 281.50],
    ["M9", 288.58, 285.00], ["M9", 288.58, 288.50], ["M9", 338.58, 274.50], ["M9", 338.58, 278.00],
    ["M9", 338.58, 281.50], ["M9", 338.58, 285.00], ["M9", 338.58, 288.50], ["M9", 388.58, 274.50],
    ["M9", 388.58, 278.00], ["M9", 388.58, 281.50], ["M9", 388.58, 285.00], ["M9", 388.58, 288.50],
]
sources.VSS = [
    ["M9", 33.58, 49.50], ["M9", 33.58, 53.00], ["M9", 33.58, 56.50], ["M9", 33.58, 60.00],
    ["M9", 33.58, 63.50], ["M9", 83.58, 49.50], ["M9", 83.58, 53.00], ["M9", 83.58, 56.50],
    ["M9", 83.58, 60.00], ["M9", 83.58, 63.50], ["M9", 133.58, 49.50], ["M9", 133.58, 53.00],
    ["M9", 133.58, 56.50], ["M9", 133.58, 60.00], ["M9", 133.58, 63.50], ["M9", 183.58, 49.50],
    ["M9", 183.58, 53.00], ["M9", 183.58, 56.50], ["M9", 183.58, 60.00], ["M9", 183.58, 63.50],
    ["M9", 233.58, 49.50], ["M9", 233.58, 53.00], ["M9", 233.58, 56.50], ["M9", 233.58, 60.00],
    ["M9", 233.58, 63.50], ["M9", 283.58, 49.50], ["M9", 283.58, 53.00], ["M9", 283.58, 56.50],
    ["M9", 283.58, 60.00], ["M9", 283.58, 63.50], ["M9", 333.58, 49.50], ["M9", 333.58, 53.00],
    ["M9", 333.58, 56.50], ["M9", 333.58, 60.00], ["M9", 333.58, 63.50], ["M9", 383.58, 49.50],
    ["M9", 383.58, 53.00], ["M9", 383.58, 56.50], ["M9", 383.58, 60.00], ["M9", 383.58, 63.50],
    ["M9", 33.58, 99.50], ["M9", 33.58, 103.00], ["M9", 33.58, 106.50], ["M9", 33.58, 110.00],
    ["M9", 33.58, 113.50], ["M9", 83.58, 99.50], ["M9", 83.58, 103.00], ["M9", 83.58, 106.50],
    ["M9", 83.58, 110.00], ["M9", 83.58, 113.50], ["M9", 133.58, 99.50], ["M9", 133.58, 103.00],
    ["M9", 133.58, 106.50], ["M9", 133.58, 110.00], ["M9", 133.58, 113.50], ["M9", 183.58, 99.50],
    ["M9", 183.58, 103.00], ["M9", 183.58, 106.50], ["M9", 183.58, 110.00], ["M9", 183.58, 113.50],
    ["M9", 233.58, 99.50], ["M9", 233.58, 103.00], ["M9", 233.58, 106.50], ["M9", 233.58, 110.00],
    ["M9", 233.58, 113.50], ["M9", 283.58, 99.50], ["M9", 283.58, 103.00], ["M9", 283.58, 106.50],
    ["M9", 283.58, 110.00], ["M9", 283.58, 113.50], ["M9", 333.58, 99.50], ["M9", 333.58, 103.00],
    ["M9", 333.58, 106.50], ["M9", 333.58, 110.00], ["M9", 333.58, 113.50], ["M9", 383.58, 99.50],
    ["M9", 383.58, 103.00], ["M9", 383.58, 106.50], ["M9", 383.58, 110.00], ["M9", 383.58, 113.50],
    ["M9", 33.58, 149.50], ["M9", 33.58, 153.00], ["M9", 33.58, 156.50], ["M9", 33.58, 160.00],
    ["M9", 33.58, 163.50], ["M9", 83.58, 149.50], ["M9", 83.58, 153.00], ["M9", 83.58, 156.50],
    ["M9", 83.58, 160.00], ["M9", 83.58, 163.50], ["M9", 133.58, 149.50], ["M9", 133.58, 153.00],
    ["M9", 133.58, 156.50], ["M9", 133.58, 160.00], ["M9", 133.58, 163.50], ["M9", 183.58, 149.50],
    ["M9", 183.58, 153.00], ["M9", 183.58, 156.50], ["M9", 183.58, 160.00], ["M9", 183.58, 163.50],
    ["M9", 233.58, 149.50], ["M9", 233.58, 153.00], ["M9", 233.58, 156.50], ["M9", 233.58, 160.00],
    ["M9", 233.58, 163.50], ["M9", 283.58, 149.50], ["M9", 283.58, 153.00], ["M9", 283.58, 156.50],
    ["M9", 283.58, 160.00], ["M9", 283.58, 163.50], ["M9", 333.58, 149.50], ["M9", 333.58, 153.00],
    ["M9", 333.58, 156.50], ["M9", 333.58, 160.00], ["M9", 333.58, 163.50], ["M9", 383.58, 149.50],
    ["M9", 383.58, 153.00], ["M9", 383.58, 156.50], ["M9", 383.58, 160.00], ["M9", 383.58, 163.50],
    ["M9", 33.58, 199.50], ["M9", 33.58, 203.00], ["M9", 33.58, 206.50], ["M9", 33.58, 210.00],
    ["M9", 33.58, 213.50], ["M9", 83.58, 199.50], ["M9", 83.58, 203.00], ["M9", 83.58, 206.50],
    ["M9", 83.58, 210.00], ["M9", 83.58, 213.50], ["M9", 133.58, 199.50], ["M9", 133.58, 203.00],
    ["M9", 133.58, 206.50], ["M9", 133.58, 210.00], ["M9", 133.58, 213.50], ["M9", 183.58, 199.50],
    ["M9", 183.58, 203.00], ["M9", 183.58, 206.50], ["M9", 183.58, 210.00], ["M9", 183.58, 213.50],
    ["M9", 233.58, 199.50], ["M9", 233.58, 203.00], ["M9", 233.58, 206.50], ["M9", 233.58, 210.00],
    ["M9", 233.58, 213.50], ["M9", 283.58, 199.50], ["M9", 283.58, 203.00], ["M9", 283.58, 206.50],
    ["M9", 283.58, 210.00], ["M9", 283.58, 213.50], ["M9", 333.58, 199.50], ["M9", 333.58, 203.00],
    ["M9", 333.58, 206.50], ["M9", 333.58, 210.00], ["M9", 333.58, 213.50], ["M9", 383.58, 199.50],
    ["M9", 383.58, 203.00], ["M9", 383.58, 206.50], ["M9", 383.58, 210.00], ["M9", 383.58, 213.50],
    ["M9", 33.58, 249.50], ["M9", 33.58, 253.00], ["M9", 33.58, 256.50], ["M9", 33.58, 260.00],
    ["M9", 33.58, 263.50], ["M9", 83.58, 249.50], ["M9", 83.58, 253.00], ["M9", 83.58, 256.50],
    ["M9", 83.58, 260.00], ["M9", 83.58, 263.50], ["M9", 133.58, 249.50], ["M9", 133.58, 253.00],
    ["M9", 133.58, 256.50], ["M9", 133.58, 260.00], ["M9", 133.58, 263.50], ["M9", 183.58, 249.50],
    ["M9", 183.58, 253.00], ["M9", 183.58, 256.50], ["M9", 183.58, 260.00], ["M9", 183.58, 263.50],
    ["M9", 233.58, 249.50], ["M9", 233.58, 253.00], ["M9", 233.58, 256.50], ["M9", 233.58, 260.00],
    ["M9", 233.58, 263.50], ["M9", 283.58, 249.50], ["M9", 283.58, 253.00], ["M9", 283.58, 256.50],
    ["M9", 283.58, 260.00], ["M9", 283.58, 263.50], ["M9", 333.58, 249.50], ["M9", 333.58, 253.00],
    ["M9", 333.58, 256.50], ["M9", 333.58, 260.00], ["M9", 333.58, 263.50], ["M9", 383.58, 249.50],
    ["M9", 383.58, 253.00], ["M9", 383.58, 256.50], ["M9", 383.58, 260.00], ["M9", 383.58, 263.50],
    ["M9", 33.58, 299.50], ["M9", 33.58, 303.00], ["M9", 33.58, 306.50], ["M9", 33.58, 310.00],
    ["M9", 33.58, 313.50], ["M9", 83.58, 299.50], ["M9", 83.58, 303.00], ["M9", 83.58, 306.50],
    ["M9", 83.58, 310.00], ["M9", 83.58, 313.50], ["M9", 133.58, 299.50], ["M9", 133.58, 303.00],
    ["M9", 133.58, 306.50], ["M9", 133.58, 310.00], ["M9", 133.58, 313.50], ["M9", 183.58, 299.50],
    ["M9", 183.58, 303.00], ["M9", 183.58, 306.50], ["M9", 183.58, 310.00], ["M9", 183.58, 313.50],
    ["M9", 233.58, 299.50], ["M9", 233.58, 303.00], ["M9", 233.58, 306.50], ["M9", 233.58, 310.00],
    ["M9", 233.58, 313.50], ["M9", 283.58, 299.50], ["M9", 283.58, 303.00], ["M9", 283.58, 306.50],
    ["M9", 283.58, 310.00], ["M9", 283.58, 313.50], ["M9", 333.58, 299.50], ["M9", 333.58, 303.00],
    ["M9", 333.58, 306.50], ["M9", 333.58, 310.00], ["M9", 333.58, 313.50], ["M9", 383.58, 299.50],
    ["M9", 383.58, 303.00], ["M9", 383.58, 306.50], ["M9", 383.58, 310.00], ["M9", 383.58, 313.50],
]
# -- end of generated feed points --
