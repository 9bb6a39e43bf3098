# ============================================================================
# qev_lane_read_file.sdc : mode constraints split over two files
# ============================================================================

# Expected: file
# The derates are read from a second file, which is not part of the hand-off.
create_clock -name clk -period 1176.0000 [get_ports {clk}]
read_sdc constraints/qev_lane/lane.sdc
