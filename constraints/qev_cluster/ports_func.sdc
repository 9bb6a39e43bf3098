# ============================================================================
# ports_func.sdc : qev_cluster port budgets, resets and crossings
# ============================================================================

# Port budgets count from the mean clock arrival at the registers of each clock.
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set test   [at_mean_arrival tck]

# Column input
set_input_delay  {*}$core -max 530 [get_ports {col_valid col_data* col_last}]
set_input_delay  {*}$core -min 0   [get_ports {col_valid col_data* col_last}]
set_output_delay {*}$core -max 530 [get_ports col_ready]
set_output_delay {*}$core -min 0   [get_ports col_ready]

# Result output
set_input_delay  {*}$core -max 470 [get_ports res_ready]
set_input_delay  {*}$core -min 0   [get_ports res_ready]
set_output_delay {*}$core -max 470 [get_ports {res_valid res_data* res_last}]
set_output_delay {*}$core -min 0   [get_ports {res_valid res_data* res_last}]

# AHB-Lite
set ahb_inputs  [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay  {*}$fabric -max 1000 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# TAP
set_input_delay  {*}$test -max 8000 [get_ports {tms tdi}]
set_input_delay  {*}$test -min 0    [get_ports {tms tdi}]
set_output_delay {*}$test -max 8000 [get_ports tdo]
set_output_delay {*}$test -min 0    [get_ports tdo]

# Scan
# The modes time the shift enable and the chain ends on the tester's clock; the flow times them
# on the core clock with the whole period, because it leaves the shift enable free.
set scan_outside [at_mean_arrival $scan_clock]
set_input_delay  {*}$scan_outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay  {*}$scan_outside -min 0            [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0            [get_ports scan_out*]

# Asynchronous resets
# Each reset asserts at once and is released through a two-stage synchronizer, or directly
# into the TAP with TMS high. A bound of one period of its own domain keeps its wires short.
set_max_delay -ignore_clock_latency 1176  -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 2000  -from [get_ports hresetn]
set_max_delay -ignore_clock_latency 20000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports {rst_n hresetn trst_n}]

# Core and fabric clocks
# The bridge passes its request and acknowledge through two-stage synchronizers, and the
# fields that they qualify are held until the far side has taken them. One period of the
# core clock keeps the held fields ahead of their qualifier.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Core and test clocks
# MBIST_RUN enters the core clock through a synchronizer, the MBIST status returns through
# one and is held while the TAP reads it. Bounded like the bridge.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks tck]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
