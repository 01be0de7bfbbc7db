# ============================================================================
# eco_top_gates.tcl : faster clock gates on enables that miss setup
# ============================================================================

# The polish stages swap no sequential cell, and every clock gate comes
# from synthesis in RVT. At top run 32 sign-off read -5.4 ps of setup on
# one path, m_axis_tready to the enable of u_egress.u_out_gate.u_icg,
# whose cells were all SLVT already. The gate's own setup time was 74.9 ps
# in RVT and is 53.9 ps in LVT, and the flavors share one footprint, so
# the swap needs no route. A gate whose enable misses the margin takes
# LVT. SLVT is never taken, since the kit update bans SLVT sequential
# cells. The swap is kept only where worst setup and hold keep the lower
# of their reading before it and the margin.
#
# GATES_ODB and GATES_SPEF name the input database and an extraction of
# its wires; GATES_OUT names the result.
set gates_odb  $::env(GATES_ODB)
set gates_spef $::env(GATES_SPEF)
set gates_out  $::env(GATES_OUT)

# Margin, ps
set gates_margin 10

source flow/open_corners.tcl
read_db $gates_odb
read_spef -corner SS $gates_spef
read_spef -corner FF $gates_spef
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

set block     [ord::get_db_block]
set reports   $build_dir/reports
set test_pins [get_ports -quiet {scan_en test_mode}]
set handle [open $reports/gates.txt w]
puts $handle "# written by flow/eco_top_gates.tcl: clock gate flavors on [file tail $gates_odb], ps"

# ---------------------------------------------------------------------------
# Readings
# ---------------------------------------------------------------------------

# Setup in func mode, hold with the test pins free
proc gates_setup {} {
  set_case_analysis 0 $::test_pins
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

proc gates_hold {} {
  unset_case_analysis $::test_pins
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 $::test_pins
  return $hold
}

proc gates_figures {label} {
  set setup [gates_setup]
  set hold [gates_hold]
  puts $::handle [format "%-8s setup_SS %7.1f hold %7.1f slew_pins %4d" \
    $label $setup $hold [sta::max_slew_violation_count]]
  flush $::handle
  return [list $setup $hold]
}

lassign [gates_figures before] setup_before hold_before
set setup_floor [expr {min($setup_before, $gates_margin)}]
set hold_floor  [expr {min($hold_before, $gates_margin)}]

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICG\w+)_ASAP7_75t_R$} $master -> base]} {
    continue
  }
  set cell [sta::find_instance [$inst getName]]
  set enable [get_pins [$inst getName]/ENA]
  set_case_analysis 0 $test_pins
  set slack [get_property $enable slack_max]
  if {$slack eq "" || $slack >= $gates_margin} {
    continue
  }

  replace_cell $cell [lindex [get_lib_cells ${base}_ASAP7_75t_L] 0]
  set slack_after [get_property $enable slack_max]
  if {[gates_setup] >= $setup_floor - 0.05 && [gates_hold] >= $hold_floor - 0.05} {
    incr swapped
    set kept kept
  } else {
    replace_cell $cell [lindex [get_lib_cells $master] 0]
    set kept undone
  }
  puts $handle [format "swap %-40s %s -> LVT  enable %7.1f -> %7.1f  %s" \
    [$inst getName] $master $slack $slack_after $kept]
}
puts $handle [format "swapped %4d" $swapped]
lassign [gates_figures after] setup_after hold_after

# Left over, for the run record
set_case_analysis 0 $test_pins
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 3 -format end
puts $handle [sta::redirect_string_end]
close $handle

write_db $gates_out
