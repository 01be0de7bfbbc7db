# ============================================================================
# hag_bank_unmatched.sdc : bank constraints with a port that does not exist
# ============================================================================

# flow/ci_checks.tcl must fail on this file (CHECK_SDC), because the last
# line names a port that the bank lacks
source constraints/hag_bank_func.sdc
set_input_delay -clock clk 200 [get_ports row_keys]
