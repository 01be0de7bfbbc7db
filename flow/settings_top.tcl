# ============================================================================
# settings_top.tcl : flow settings of the top over the bank's
# ============================================================================

lappend black_boxes hag_bank

# ============================================================================
# Floorplan
# ============================================================================

set aspect_ratio   1.5
# The specification's 52% left a 48 um strip, and its global route
# overflowed at the bloom SRAMs in the middle of it (top runs 11 and 12).
# At 44% the 68 um strip routed only round its full horizontal layers
# (top run 15: 940 mm of wire, -447 ps on global-route parasitics); at
# 38% the 84 um strip routed straight (top run 16: 829 mm, -45 ps). At
# 41% the 76 um strip routed without overflow, but setup on global-route
# parasitics fell to -52 ps with the bloom SRAMs in the strip and to -72 ps
# with them beside the partitions (outline trials B and A).
set target_util    0.38
set sram_halo      1.080
set max_channel    12.000
set bank_gap       8.640
# Rows left on either side of the bloom SRAMs for the strip's logic
set strip_margin   8.000
set pin_layer_ns   M7
set pin_layer_we   M6
set pin_pitch_ns   0.192
set pin_pitch_we   0.256
set pin_length     0.600
set stream_order   flow/pins/stream_order.txt

# ============================================================================
# Power grid
# ============================================================================

set m5_strap_pitch  5.400
set m6_strap_pitch  5.400
set m7_strap_width  0.544
set m7_strap_pitch  10.800

# M8 and M9 mesh and the M7 feed pair on each partition's centre line, sized
# in the specification's power section
set mesh_width      2.000
set mesh_spacing    1.000
set mesh_pitch      6.000
set mesh_offset     2.000
set feed_width      0.544
set feed_spacing    0.128

# ============================================================================
# Placement
# ============================================================================

# A target a little above the strip's mean density spreads the cells
# evenly over it
set signal_layers {M2 M7}
set clock_layers  {M4 M7}
set place_density 0.55

# ============================================================================
# Clock tree
# ============================================================================

# The top's global route dropped the tree's non-default rules one net at a
# time and restarted its overflow rounds after each (GRT-0273), so it never
# ended: the top has none
set clock_ndr none

# Smaller leaf clusters and no BUFx8 at the leaves. At top run 17 two leaf
# nets broke the 60 ps clock-pin slew at TT: a BUFx12f whose 64.9 um of wire
# ran round a bloom SRAM column, and a BUFx8 with 24 loads on 124.6 um.
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     12
set clock_cluster_diameter 20

# Less hold margin than the bank's, since the routed ECO repairs hold again
set gate_balance_rounds 6
set scan_reorder        1
set hold_margin         8

# ============================================================================
# Routed ECO
# ============================================================================

# Sign-off read setup and hold 13 ps worse than the routed ECO's session at
# top run 17 on the same parasitics, because the ECO's second round timed
# its new nets on placement estimates. Setup aims further still, because
# every net is routed again after the second round.
set eco_margin       10
set eco_setup_margin 20
