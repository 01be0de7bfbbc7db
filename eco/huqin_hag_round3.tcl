# ============================================================================
# huqin_hag_round3.tcl : buffering round on the top ECO's polished result
# ============================================================================

# After round 2 and the first polish (eco/huqin_hag_polish.tcl) the top
# ECO's setup misses lie on paths whose cells are all SLVT already: on top
# run 26's ECO, u_ctrl.level_active_q[0] fans out through three BUFx3 that
# each drive ten loads and about 41 fF (slews of 155 to 174 ps) to the
# bank-0 row_bloom_q registers, -34.9 ps at SS. No flavor is left to take,
# and a start cell that grows can move in legalization, which the frozen
# placement forbids. This round therefore repairs setup by new cells alone:
# load splitting and rebuffering (repair_timing moves split and buffer, with
# the flavor swaps), then slew and capacitance (repair_design) and hold.
# Every start cell is locked while detailed placement places the new
# cells, and only the nets of new cells are routed again. A second polish
# then reads the routed result on its own extraction.
#
# ECO_STEP=round3 reads ROUND3_ODB (default polish1.odb) with ROUND3_SPEF
# (default route2.spef: the polish changes no wire, so round 2's routed
# extraction stands for it) and writes route3.odb.

source eco/eco_common.tcl

# The new cells' nets are routed with every other wire kept, with pin
# access first and a retry on DRT-1231, as in round 2. A first trial of
# this round with eco_common.tcl's route alone stopped with DRT-1231 on
# u_bloom1.u_array0.u_array/rdata_out[60], an SRAM pin.
source flow/incremental_route.tcl

set round3_odb  [expr {[info exists ::env(ROUND3_ODB)]  ? $::env(ROUND3_ODB)  : "$eco_dir/polish1.odb"}]
set round3_spef [expr {[info exists ::env(ROUND3_SPEF)] ? $::env(ROUND3_SPEF) : "$eco_dir/route2.spef"}]
set round3_out  [expr {[info exists ::env(ROUND3_OUT)]  ? $::env(ROUND3_OUT)  : "$eco_dir/route3.odb"}]

if {$step ne "round3"} {
  error "huqin_hag_round3.tcl: ECO_STEP is round3, not $step"
}

open_corners
read_db $round3_odb
read_spef -corner SS $round3_spef
read_spef -corner FF $round3_spef
open_timing

set block [ord::get_db_block]
set handle [open $reports/round3.txt w]
puts $handle "# written by eco/huqin_hag_round3.tcl: buffering round on [file tail $round3_odb], ps"
timing_figures $handle before

global_route -start_incremental
set before [placement_snapshot $block]

# New nets are estimated from placement; nets left alone keep their
# extracted values (flow/eco_top.tcl says why)
est::set_parasitics_src placement

set test_pins [get_ports -quiet {scan_en test_mode}]
set srams [get_cells -quiet -filter "ref_name == $sram_name" *]
set sram_nets [get_nets -quiet -of_objects [get_pins -of_objects $srams]]
set_dont_touch $sram_nets
puts $handle [format "sram_nets_held  %6d" [llength $sram_nets]]

# The new cells' nets are estimated from placement, and their routes run
# longer: a first run of this round with the ECO's setup margin (20 ps)
# read +20.4 ps on its estimates, and -37.6 ps on the routed result's
# extraction, on a path whose fanout nets the round had split. The margin
# of this round covers that drift.
set round3_setup_margin 60

# Setup by flavor swaps, load splitting and rebuffering; no sizing moves.
# The kit's Liberty has no cell_footprint, so -match_cell_footprint cannot
# hold the start cells' footprints: a start cell that repair_design sizes
# goes back to its own master below.
repair_design
repair_timing -setup -setup_margin $round3_setup_margin -max_passes 10 \
  -sequence vt_swap,split,buffer \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffer_removal -skip_last_gasp
unset_case_analysis $test_pins
repair_timing -hold -hold_margin $eco_margin -max_buffer_percent 5 -skip_buffer_removal
set_case_analysis 0 $test_pins
unset_dont_touch $sram_nets

# Every start cell keeps its footprint, so that legalization, with every
# start cell locked, places only the new cells
set db [ord::get_db]
set restored 0
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "huqin_hag_round3.tcl: start cell $name was removed"
  }
  set old [$db findMaster [lindex $entry 1]]
  set new [$inst getMaster]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    set lib_cell [get_lib_cells -quiet [$old getName]]
    if {$lib_cell eq ""} {
      error "huqin_hag_round3.tcl: no Liberty cell [$old getName] to restore $name"
    }
    replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] [lindex $lib_cell 0]
    puts $handle "restored $name [$new getName] [$old getName]"
    incr restored
  }
}
puts $handle [format "start_cells_restored %6d" $restored]
timing_figures $handle repaired
legalize $block $before $handle
set touched [touched_nets $block $before 0 $handle]
reroute $block $touched route3
close $handle
global_connect
write_db $round3_out
