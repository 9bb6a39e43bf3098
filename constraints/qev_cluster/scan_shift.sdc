# ============================================================================
# scan_shift.sdc : qev_cluster scan shift on the test clock
# ============================================================================

# Test clock
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 600 [get_clocks tck]
set_clock_uncertainty -hold  10  [get_clocks tck]

# Mode
# Test mode puts tck on the core and fabric trees through the clock multiplexers, MBIST
# is off and shift enable is high, which also opens every clock gate. Test mode and the MBIST
# mode are registers with only a QN pin, so they are held at their QN.
set_case_analysis 0 [get_pins test_mode/QN]
set_case_analysis 1 [get_pins mbist_mode/QN]
set_case_analysis 1 [get_ports scan_en]

# Resets
# The tester holds every reset released while the chains shift, since a reset would clear them.
set_case_analysis 1 [get_ports {rst_n hresetn trst_n}]

source constraints/qev_cluster/cluster.sdc
source constraints/qev_cluster/ports_scan.sdc
