# ============================================================================
# finish.tcl : filler cells and the final database
# ============================================================================

source flow/settings.tcl
read_db $level_dir/8_eco.odb

# Filler
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
# Each threshold flavour has its own implant, so each needs its own fillers.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Checks
connect_supplies
check_placement -verbose

write_db $level_dir/9_final.odb
write_def $level_dir/9_final.def
write_verilog $level_dir/9_final.v
