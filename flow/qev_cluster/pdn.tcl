# ============================================================================
# pdn.tcl : qev_cluster power grid, rails to bumps
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 and M5 and M6 straps in the strips and channels; M7 straps over the whole die,
# which also cross the lanes' M6 supply pins; M8 and M9 meshes of both rails every 10 um,
# under the bumps, which stand 50 um apart on each rail, each on a strap of its rail. The M9
# straps are the supply pins under the bumps. The deck allows M8 and M9 at most 2 um wide, and
# M9 has 0.4 ohm a square: with one 1.6 um strap a rail every 50 um and one feed point a bump,
# sign-off read 3.0% and 4.5% of static drop (run cluster-eco-2), so each rail now has five
# straps in that pitch.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.8   -spacing 3.2   -pitch 10.0 -offset 12.5
add_pdn_stripe -grid core -layer M9 -width 1.8   -spacing 3.2   -pitch 10.0 -offset 12.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 need 45 nm of spacing, and M8 to M9 vias a wider pitch than pdngen picks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lanes
# The grid's halo round each lane cuts the rails within 1.08 um of it; the floorplan keeps the
# M6 straps off the lanes and 1.08 um from them. At 2.16 um the halo took the VDD rail of the row
# just south of each lane, where the trunk buffers stand (9.7% static drop at clock_trunk_u_lane0,
# run cluster-eco-3); the cells keep 2.16 um from the lanes, so no rail that a cell uses lies
# within 1.08 um. M7 over the lanes is not cut, since the lanes do not block it.
define_pdn_grid -name lane -macro -cells qev_lane -grid_over_boundary -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# The top's SRAMs stand upright, so their M4 supply bars cross the M5 straps.
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeram_256x128} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
