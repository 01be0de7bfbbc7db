# ============================================================================
# settings.tcl : flow settings by level and stage
# ============================================================================

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set kit_dir   $build_dir/kit
set platform  $::env(FLOW_HOME)/platforms/asap7

# ============================================================================
# Kit
# ============================================================================

set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set sram_name fakeregfile_128x64
set sram_lef  $platform/lef/$sram_name.lef
set sram_lib  $platform/lib/NLDM/$sram_name.lib
set site      asap7sc7p5t

# The first flavor gives the flip-flops, ties and the clock tree
set vt_flavors {LVT RVT SLVT}
set vt_tags    {L R SL}

set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Liberty by corner: combinational groups unpacked under build, SEQ read in
# place. The releases are named, since FF holds a second SIMPLE release whose
# XOR arcs differ from the other corners'.
set lib_releases [dict create AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120]
set corner_libs {}
foreach corner {SS TT FF} {
  set libs {}
  foreach vt $vt_flavors {
    dict for {group release} $lib_releases {
      lappend libs $kit_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib
    }
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  dict set corner_libs $corner $libs
}
set seq_lib_primary $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set tie_high   {TIEHIx1_ASAP7_75t_L H}
set tie_low    {TIELOx1_ASAP7_75t_L L}
set tap_master TAPCELL_ASAP7_75t_L

# Thin and fractional drives crowd the pins, DFFHQx4 has no scan twin, and
# scan flops and clock gates come only from the scan swap and the RTL wrapper
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# ============================================================================
# Synthesis
# ============================================================================

set rtl_files $::env(RTL_FILES)
set abc_delay_ps 750
set abc_driver   BUFx2_ASAP7_75t_L
set abc_load_ff  3.9

# Blocks kept as black boxes at this level
set black_boxes [list $sram_name]

# ============================================================================
# Constraints
# ============================================================================

set sdc_func constraints/${design}_func.sdc

# ============================================================================
# Floorplan
# ============================================================================

set row_height     0.270
set sram_width     8.360
set sram_height    33.600

# Core margin: a multiple of both the row height and the M4 pitch, so that a
# macro flush with the core edge has its M4 pins on tracks
set core_margin    2.160
set min_channel    6.000

set aspect_ratio   2.0
set target_util    0.53
# SRAM row cut: 1.08 um keeps the pins reachable and the rows legal
set sram_halo      1.080
set pin_layer      M5
set pin_pitch      0.192
set pin_length     0.600

# ============================================================================
# Power grid
# ============================================================================

set rail_width      0.018
set m5_strap_width  0.120
set m6_strap_width  0.288

# A bank draws about 80 mW, four times the plan's estimate, so its own grid
# halves the M5 and M6 pitch. No cell is then more than 1.35 um of M1 rail
# from a strap, and the top meets twice as many M6 pins.
set m5_strap_pitch  2.700
set m6_strap_pitch  2.700

# Copies of each pin channel's M5 pair, from this far above the SRAM row's
# bottom edge (um) to its top
set channel_strap_copies 2
set channel_strap_reach  16.800

# ============================================================================
# Placement
# ============================================================================

set threads $::env(FLOW_THREADS)
set signal_layers {M2 M5}
set clock_layers  {M4 M5}
set place_density 0.66
# Fanout trees rather than chains on scan_en and the reset
set max_fanout      24
# One site either side of adders and flip-flops, kept for the kit-update ECO
set padded_masters  {FA* MAJ* XOR* XNOR* SDF*}
set padding_sites   1
set tap_distance    25

# ============================================================================
# Clock tree
# ============================================================================

set clock_root_buffer      BUFx12f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     20
set clock_cluster_diameter 40

# Double spacing on half the tree's levels
set clock_ndr half

# One buffer for the two clock pins of each SRAM (25 fF each) or for one
# partition's clock pin, with its delay at SS in ps
set macro_clock_buffer     BUFx12f_ASAP7_75t_L
set macro_buffer_delay     30.0
set macro_pin_reach        3.0

# SRAM inputs need 50 ps of hold at every corner. Clocking the SRAMs 40 ps
# ahead of the registers turns most of it into slack, which keeps hold
# buffers out of the pin channels, and gives the read path into the key
# compare the same 40 ps. The write data from the C2 adders give them up.
set sram_clock_lead        40.0

# The partition's clock report, whose mean register latency the top's tree
# allows for at each partition's clock pin
set bank_clock_report build/hag_bank/reports/clock_latency.txt

# Delay ahead of early clock gates: one buffer a round for each gate that
# switches more than the tolerance (ps) ahead of the late ones. The bank met
# hold after its own tree as built, so only the top's gates are balanced.
set gate_balance_tolerance 10.0

# Scan chains walked again after the tree, by falling clock arrival in bins
# of this many ps. The bank's chains met hold as first stitched.
set scan_arrival_bin 8.0

# Hold is repaired at FF after the tree. The bank keeps margin for flat
# timing across the hierarchy, where its hold reads 4 to 6 ps worse than
# alone.
set gate_balance_rounds 0
set scan_reorder        0
set hold_margin         12

# ============================================================================
# Routing
# ============================================================================

# M2 and M3 carry the cells' pin access, so they keep a little more spare
# capacity than the layers above
set layer_adjustments {M2 0.30 M3 0.25 M4 0.20 M5 0.20 M6 0.20 M7 0.20}
set router_iterations 64
set rcx_rules $platform/rcx_patterns.rules
set cell_gds [list \
  $platform/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform/gds/asap7sc7p5t_28_SL_220121a.gds]

# The routed ECO aims this many ps past zero, since the router moves wires
# again. Setup aims further, because bank run 15's reroute after the second
# round took its worst path from +8.7 ps to -0.4 ps.
set eco_margin       5
set eco_setup_margin 15

# ============================================================================
# Top
# ============================================================================

# The top's own settings override the bank's, so that a change there leaves
# every bank stage current
if {$design eq "huqin_hag"} {
  source flow/settings_top.tcl
}
