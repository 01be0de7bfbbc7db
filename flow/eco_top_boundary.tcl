# ============================================================================
# eco_top_boundary.tcl : repeaters to the banks' pins and the output ports,
# on the routed top
# ============================================================================

# The polish stage (flow/eco_top_polish.tcl) leaves the top with no pin
# over its cell's slew limit but two (net402, 348 ps at SS, which sign-off
# reads), and with the bank pins and output ports unjudged: the bank's
# Liberty view has no max_transition and a port has no cell. At SS flat
# timing read 757 ps at bank 2's input buffer behind ctl_occ_part[3], and
# a read with a design-wide limit gave 11 bank pins and 46 output ports
# over 320 ps, worst 972 ps at scan_out[15] (runs/closure.rst, section 10).
#
# This stage reads the polish result on its own extraction, as sign-off
# does, and gives every net with a bank pin or output port over
# $bnd_target ps, or a cell pin over its own limit, a chain of repeaters
# (flow/boundary_repeaters.tcl). The target leaves room for the wire inside
# the bank from its pin to its input buffer, which added 50 to 60 ps at SS
# on those nets (flat timing against the top's own reading), and for the
# kit update's wire capacitance. The new cells are legalized, and only the
# nets of cells that were added or moved are routed again
# (flow/incremental_route.tcl); every other wire is kept.
#
# A repeater adds a cell's delay and takes away wire delay that grows with
# the square of the length, so each chain is faster than the wire it
# replaces and hold at its loads only gains; the stage reads setup and hold
# before and after on placement estimates, and sign-off reads the routed
# result.
#
# BOUNDARY_STEP=extract writes polish.spef in a session of its own (flow/
# extract.tcl says why); BOUNDARY_STEP=repair writes eco.odb. BOUNDARY_DRY=1
# stops before the route and writes the report alone.
set step $::env(BOUNDARY_STEP)
set bnd_odb  $::env(BUILD_DIR)/polish.odb
set bnd_spef $::env(BUILD_DIR)/polish.spef
set bnd_dry  [expr {[info exists ::env(BOUNDARY_DRY)] && $::env(BOUNDARY_DRY)}]
# Slew target at a bank pin or output port, ps
set bnd_target 250

if {$step eq "extract"} {
  source flow/settings.tcl
  read_db $bnd_odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $bnd_spef
  exit
}
if {$step ne "repair"} {
  error "eco_top_boundary.tcl: BOUNDARY_STEP is extract or repair, not $step"
}

source flow/open_corners.tcl
source flow/incremental_route.tcl
source flow/boundary_repeaters.tcl
read_db $bnd_odb
read_spef -corner SS $bnd_spef
read_spef -corner FF $bnd_spef
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use]
set_propagated_clock [all_clocks]

set block     [ord::get_db_block]
set reports   $build_dir/reports
set test_pins [get_ports -quiet {scan_en test_mode}]
set handle [open $reports/boundary.txt w]
puts $handle "# written by flow/eco_top_boundary.tcl: repeaters on [file tail $bnd_odb], target $bnd_target ps at bank pins and output ports"

# Setup at SS in func, hold at FF with the test pins free, and the pins
# over the target, worst first
proc bnd_figures {handle label} {
  global test_pins block bnd_target reports
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  unset_case_analysis $test_pins
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 $test_pins
  set nets [bnd_pins_over $block $bnd_target $reports/boundary_$label.txt]
  set pins 0
  dict for {net objects} $nets {
    incr pins [llength $objects]
  }
  puts $handle [format "%-10s setup_SS %8.1f hold_FF %8.1f nets_over %4d pins_over %4d" $label $setup $hold [dict size $nets] $pins]
  dict for {net objects} $nets {
    puts $handle "$label over $net: [lmap o $objects {get_full_name $o}]"
  }
  flush $handle
  return $nets
}

set nets [bnd_figures $handle extracted]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
if {!$bnd_dry} {
  global_route -start_incremental
}
set count [bnd_insert_chains $block $nets $handle]
puts $handle [format "repeaters %6d" $count]
detailed_placement
check_placement

# The new nets are estimated from placement, as is every net from here on
# (EST-0027)
est::set_parasitics_src placement
estimate_parasitics -placement
bnd_figures $handle estimated
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/boundary_setup.txt

# -------------------------------------------------------------------------
# Route of the nets of added and moved cells
# -------------------------------------------------------------------------

set touched [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
      continue
    }
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts $handle [format "cells_moved     %6d" $moved]
puts $handle [format "nets_rerouted   %6d" [dict size $touched]]
flush $handle
if {$bnd_dry} {
  close $handle
  puts "eco_top_boundary.tcl: dry run, nothing written"
  exit
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/boundary_congestion.rpt
if {[catch {
  detailed_route \
    -output_drc $reports/boundary_drc.rpt \
    -droute_end_iter $router_iterations \
    -or_seed 42 \
    -verbose 1
} message]} {
  close $handle
  write_db $build_dir/boundary_failed.odb
  error "detailed route of the boundary stage: $message"
}
close $handle
global_connect
write_db $build_dir/eco.odb
