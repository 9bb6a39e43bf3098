# ============================================================================
# sram_lead_late.sdc : one SRAM clock pin reached late
# ============================================================================

# Read after the functional constraints. The net into the clock pin of one column-buffer SRAM,
# which only that pin loads, carries 200 fF more, so that SRAM's clock trails its wrapper's
# registers instead of leading them.
set_load 200 [get_nets -of_objects [get_pins u_colbuf.u_ram0.u_macro/clk]]
