# ============================================================================
# hag_bank_eco.tcl : kit-update ECO of the bank partition
# ============================================================================

source eco/eco_common.tcl

# Round 1 routes every signal net again from the global route's guides. The
# trial on bank run 13 that rerouted only the touched nets and the SRAM pin
# nets after the cell rebuilds stopped three times in the router's third
# pass with DRT-1231 on c2_bloom[7]'s D pin, which no edit had touched.
# Round 2 routes only the nets whose pins changed or moved, because a full
# reroute after it took the worst setup path from -8.4 ps to -32.7 ps.
run_step $step 1
