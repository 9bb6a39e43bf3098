# ============================================================================
# lane.sdc : qev_lane derates, port drivers, loads and budgets
# ============================================================================

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The column-buffer SRAMs have only a typical view, so their delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Drivers and loads
# The clock port is left undriven only while the block's timing views are written, because
# the view would otherwise count the driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# Port budgets
# Budgets count from the mean clock arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# Dispatch, results, reset and MBIST
set data_inputs [get_ports {rst_n lane_id* dsp_in_* res_in_valid res_in_lane* res_in_point* res_in_data*
                            res_out_ready bist_en bist_clear bist_ce bist_we bist_addr* bist_data
                            bist_checker bist_cmp}]
set data_outputs [get_ports {dsp_out_* res_in_ready res_out_valid res_out_lane* res_out_point* res_out_data*
                             mul_done bist_fail*}]
set_input_delay  {*}$outside -max $port_budget $data_inputs
set_input_delay  {*}$outside -min 0            $data_inputs
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0            $data_outputs

# Scan
set test_inputs  [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay  {*}$outside -max $test_budget $test_inputs
set_input_delay  {*}$outside -min 0            $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0            $test_outputs
