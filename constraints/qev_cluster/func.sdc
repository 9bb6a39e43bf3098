# ============================================================================
# func.sdc : qev_cluster functional mode
# ============================================================================

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35.3 [get_clocks clk]
set_clock_uncertainty -hold  10.0 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold  10 [get_clocks hclk]

# Test clock
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 600 [get_clocks tck]
set_clock_uncertainty -hold  10  [get_clocks tck]

# Mode
# Scan shift, test mode and MBIST are off. Test mode and the MBIST mode are registers with only
# a QN pin, so they are held at their QN.
set_case_analysis 1 [get_pins test_mode/QN]
set_case_analysis 1 [get_pins mbist_mode/QN]
set_case_analysis 0 [get_ports scan_en]

# Scan paths
# Outside the scan modes the scan inputs are held low, and each lane holds its scan outputs
# low with test_mode, so no chain path is timed on the functional clocks.
set_case_analysis 0 [get_ports scan_in*]
set_case_analysis 0 [get_pins u_lane*/scan_out*]
# The hops exist once the chains are stitched, so the synthesized netlist has none.
if {[llength [get_cells -quiet scan_lockup_*]]} {
    # A chain's hop from a top lockup latch into a lane reaches only SI pins of lane flops that
    # the held-low scan enable deselects, which scripts/check_scan_inputs.py proves on the lane's
    # final netlist (make check-scan-inputs), so the hop's half-cycle setup on clk is false here.
    # Hops that start on the fabric tree keep their crossing's bound.
    set_false_path -setup -from [get_clocks clk] -through [get_pins {u_lane*/scan_in*}]
}

# Ports
set scan_clock  tck
set scan_budget 8000
source constraints/qev_cluster/cluster.sdc
source constraints/qev_cluster/ports_func.sdc
