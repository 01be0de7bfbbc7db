# ============================================================================
# hag_bank_eco.tcl : kit-update ECO of the bank partition
# ============================================================================

source eco/eco_common.tcl

# Every signal net is routed again from the global route's guides. The trial
# on bank run 13 that rerouted only the touched nets and the SRAM pin nets
# stopped three times in the router's third pass with DRT-1231 on
# c2_bloom[7]'s D pin, which no edit had touched.
run_step $step 1
