# ============================================================================
# hag_bank_clock_on_reset.sdc : bank clock declared on the reset port
# ============================================================================

# Units are ps and fF, as in the ASAP7 Liberty
create_clock -name clk -period 1000 [get_ports rst_n]
set_load 4 [all_outputs]
