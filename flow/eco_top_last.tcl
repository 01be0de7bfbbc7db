# ============================================================================
# eco_top_last.tcl : the top's last routed ECO round, on kept wires
# ============================================================================

# Rounds 1 and 2 (flow/eco_top_round.tcl) route every signal net again from
# a full global route, so each round's repairs are undone in part by the
# next route: at top run 21, round 2 started at -92.5 ps of setup, repaired
# on round 1's wires, and sign-off then read -65.8 ps of setup, -31.3 ps of
# hold at FF, 154 slew misses and 77.9 ps of port skew on the wires that
# its own full reroute had made. This round repairs round 2's result
# (eco2.odb) on its own extraction and routes again only the nets whose
# cells it added, moved or resized, through flow/incremental_route.tcl, so
# that every other wire, the clock nets among them, stays as sign-off
# reads it. A trial of it on run 21 repaired to +2.6 ps of setup and
# +10.0 ps of hold on 2,460 touched nets (runs/closure.rst, section 6).
#
# LAST_STEP=extract writes eco2.spef in a session of its own, since
# extraction drops the router's patches from the database in memory (see
# flow/extract.tcl). LAST_STEP=repair writes eco.odb.
set step $::env(LAST_STEP)

if {$step eq "extract"} {
  source flow/settings.tcl
  read_db $build_dir/eco2.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/eco2.spef
} elseif {$step eq "repair"} {
  source flow/open_corners.tcl
  source flow/incremental_route.tcl
  read_db $build_dir/eco2.odb

  # The SDC sets the port budgets from the registers' mean clock arrival,
  # so the parasitics are read first
  read_spef -corner SS $build_dir/eco2.spef
  read_spef -corner FF $build_dir/eco2.spef
  set ::clock_tree_built 1
  read_sdc $sdc_func
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_dont_use [get_lib_cells $dont_use]
  set_propagated_clock [all_clocks]

  set block   [ord::get_db_block]
  set reports $build_dir/reports
  set test_pins [get_ports -quiet {scan_en test_mode}]
  set handle [open $reports/eco3.txt w]
  puts $handle "# written by flow/eco_top_last.tcl: last round on eco2.odb, ps"

  # Setup is read in func, with the test pins held at 0 as repair_timing
  # -setup sees them; hold with them free, as repair_timing -hold sees them
  proc last_figures {handle label} {
    global test_pins
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    unset_case_analysis $test_pins
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set_case_analysis 0 $test_pins
    puts $handle [format "setup_%-7s %8.1f" $label $setup]
    puts $handle [format "hold_%-8s %8.1f" $label $hold]
    puts $handle [format "slew_%-8s %6d" $label [sta::max_slew_violation_count]]
    flush $handle
  }
  last_figures $handle before

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental

  # -------------------------------------------------------------------------
  # Clock nets that a long wire makes slow
  # -------------------------------------------------------------------------

  # At run 21 the nine port registers over the port-skew limit hung on two
  # leaf buffers of one net, net2878 from wire2878, the buffer that the
  # tree's clock-net repair put 40 to 93 um west of the net's nine leaf
  # buffers. The far leaves' inputs read 247 and 266 ps of slew at SS and
  # 74 and 80 ps of wire delay, so their registers were clocked 49 to 55 ps
  # after the port registers' mean at SS, and up to 78 ps at FF, where the
  # wire's share is larger. A net of the tree whose loads are all buffer
  # inputs and whose slowest load reads over $clock_split_slew ps gets a
  # buffer at its loads' centroid, so that the long wire drives one input.
  # On run 21's round-2 result net2878 reads 308 ps here, and the next
  # three nets 161 to 190 ps; those drive a quarter of the tree each, were
  # not found slow at any port register, and a buffer on them would delay
  # their whole branch, so the bound sits between.
  set clock_split_slew 250
  set clock_split 0
  set clock_worst 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    set driven_by_buffer 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driven_by_buffer [string match BUF* [$master getName]]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set all_buffers [expr {$driven_by_buffer && [llength $loads] > 1}]
    set worst 0.0
    set x 0
    set y 0
    foreach iterm $loads {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set all_buffers 0
        break
      }
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
      lassign [$iterm getAvgXY] found load_x load_y
      incr x $load_x
      incr y $load_y
    }
    if {!$all_buffers} {
      continue
    }
    set clock_worst [expr {max($clock_worst, $worst)}]
    if {$worst <= $clock_split_slew} {
      continue
    }
    set count [llength $loads]
    set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
    puts $handle [format "clock_split %s %.1f ps at %s" [$net getName] $worst $location]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx12f_ASAP7_75t_L \
      -location $location -buffer_name clksplit -net_name clksplit_net
    incr clock_split
  }
  puts $handle [format "clock_worst_buffer_slew %6.1f" $clock_worst]
  puts $handle [format "clock_split     %6d" $clock_split]

  # -------------------------------------------------------------------------
  # Repairs, as in the earlier rounds
  # -------------------------------------------------------------------------

  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -max_passes 10
  unset_case_analysis $test_pins
  repair_timing -hold -hold_margin $eco_margin -max_buffer_percent 5
  set_case_analysis 0 $test_pins
  source flow/eco_top.tcl

  # The hold and slew buffers cost setup: on run 21's round-2 result the
  # setup repair above ended at +20.5 ps and the figures after
  # flow/eco_top.tcl read -17.1 ps. A last setup pass swaps threshold
  # flavors and sizes cells up, adding no buffer to a path whose hold was
  # just repaired, and hold is then repaired again where that pass broke it.
  repair_timing -setup -setup_margin $eco_setup_margin -max_passes 10 -sequence vt_swap,sizeup
  unset_case_analysis $test_pins
  repair_timing -hold -hold_margin $eco_margin -max_buffer_percent 5
  set_case_analysis 0 $test_pins
  detailed_placement
  last_figures $handle repaired

  # -------------------------------------------------------------------------
  # Route of the touched nets
  # -------------------------------------------------------------------------

  # Nets on a new, moved or resized cell, and every pin net of an SRAM that
  # such a net reaches (flow/eco.tcl says why)
  set touched [dict create]
  foreach inst [$block getInsts] {
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  set changed_nets [dict size $touched]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_name} {
      continue
    }
    set nets {}
    set reached 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
        set reached [expr {$reached || [dict exists $touched [$net getName]]}]
      }
    }
    if {$reached} {
      foreach net $nets {
        dict set touched [$net getName] $net
      }
    }
  }
  puts $handle [format "nets_changed    %6d" $changed_nets]
  puts $handle [format "nets_rerouted   %6d" [dict size $touched]]
  flush $handle
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco3_congestion.rpt

  # A router error leaves the repaired database for a look at its cause
  if {[catch {
    detailed_route \
      -output_drc $reports/eco3_drc.rpt \
      -droute_end_iter $router_iterations \
      -or_seed 42 \
      -verbose 1
  } message]} {
    close $handle
    write_db $build_dir/eco3_failed.odb
    error "detailed route of the last ECO round: $message"
  }
  close $handle
  global_connect
  write_db $build_dir/eco.odb
} else {
  error "eco_top_last.tcl: LAST_STEP is extract or repair, not $step"
}
