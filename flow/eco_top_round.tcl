# ============================================================================
# eco_top_round.tcl : the top's routed ECO round
# ============================================================================

# The repairs of flow/eco.tcl, with every signal net routed again from a
# full global route (flow/full_global_route.tcl)
source flow/full_global_route.tcl
source flow/eco.tcl
