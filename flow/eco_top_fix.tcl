# ============================================================================
# eco_top_fix.tcl : the top's last misses, fixed on the routed database
# ============================================================================

# The last routed round (flow/eco_top_last.tcl) judges the nets that it
# makes on placement estimates. At top run 22, sign-off then read setup at
# -12.9 ps on 5 stream-input endpoints (the round had read +20.5 ps) and 26
# pins over the slew limit at SS, 6 of them at FF too (the round had read
# 6): the scan-enable net of the bloom and distributor clock gates, driven
# by one BUFx12f over 130 um, and port nets whose BUFx2 drivers reach over
# 100 um. This stage reads the routed result on its own extraction, as
# sign-off does, and:
# - gives each net over the slew limit a stronger driver: a buffer driver
#   becomes a BUFx12f, any other driver gets a BUFx12f beside it, and a
#   BUFx12f driver gets a second one at the far half of its loads;
# - repairs setup by threshold swaps only, which keep every footprint and
#   wire, and hold where the swaps or the new buffers broke it;
# - routes again only the nets whose cells it added, moved or resized,
#   through flow/incremental_route.tcl.
#
# FIX_STEP=extract writes eco3.spef in a session of its own (flow/extract.tcl
# says why); FIX_STEP=repair writes eco.odb.
set step $::env(FIX_STEP)

if {$step eq "extract"} {
  source flow/settings.tcl
  read_db $build_dir/eco3.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/eco3.spef
} elseif {$step eq "repair"} {
  source flow/open_corners.tcl
  source flow/incremental_route.tcl
  read_db $build_dir/eco3.odb
  read_spef -corner SS $build_dir/eco3.spef
  read_spef -corner FF $build_dir/eco3.spef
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
  set handle [open $reports/eco4.txt w]
  puts $handle "# written by flow/eco_top_fix.tcl: fix of the last misses on eco3.odb, ps"

  # Setup in func, hold with the test pins free (as the repairs see them)
  proc fix_figures {handle label} {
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
  fix_figures $handle before

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental

  # -------------------------------------------------------------------------
  # Slew, on the extracted wires
  # -------------------------------------------------------------------------

  # The report names pins as STA does; they are found through STA, since
  # odb's names escape the brackets
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set slew_report [sta::redirect_string_end]
  set slew_nets [dict create]
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
      error "eco_top_fix.tcl: slew pin $pin_name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set slew_nets [get_full_name $net] $net
    }
  }

  set sized 0
  set buffered 0
  set split 0
  dict for {net_name net} $slew_nets {
    set db_net [sta::sta_to_db_net $net]
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $master -> drive vt] && $drive < 12} {
      $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
      puts $handle "slew_sized $net_name $master"
      incr sized
      continue
    }
    # Any other driver gets a BUFx12f beside it for all its loads. Where
    # the driver is a BUFx12f already, the far half of its loads, by
    # distance from it, gets one at their centroid.
    lassign [$driver getAvgXY] found dx dy
    if {![string match BUFx12f_* $master]} {
      insert_buffer -net $net -buffer_cell BUFx12f_ASAP7_75t_L \
        -location [list [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]] \
        -buffer_name slewbuf -net_name slewbuf_net
      puts $handle "slew_buffered $net_name $master"
      incr buffered
      continue
    }
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $pin]
    }
    set loads [lsort -integer -index 0 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set sx 0
    set sy 0
    set pins {}
    foreach load $far {
      lassign $load distance x y pin
      incr sx $x
      incr sy $y
      lappend pins $pin
    }
    set count [llength $far]
    set location [list [ord::dbu_to_microns [expr {$sx / $count}]] [ord::dbu_to_microns [expr {$sy / $count}]]]
    insert_buffer -load_pins $pins -buffer_cell BUFx12f_ASAP7_75t_L -location $location \
      -buffer_name slewsplit -net_name slewsplit_net
    puts $handle "slew_split $net_name $master $count of [llength $loads] loads at $location"
    incr split
  }
  puts $handle [format "slew_nets       %6d" [dict size $slew_nets]]
  puts $handle [format "slew_sized      %6d" $sized]
  puts $handle [format "slew_buffered   %6d" $buffered]
  puts $handle [format "slew_split      %6d" $split]

  # -------------------------------------------------------------------------
  # Setup by threshold swaps, then hold
  # -------------------------------------------------------------------------

  # The new nets are estimated from placement from here on (EST-0027)
  est::set_parasitics_src placement
  repair_timing -setup -setup_margin $eco_margin -max_passes 10 -sequence vt_swap
  unset_case_analysis $test_pins
  repair_timing -hold -hold_margin $eco_margin -max_buffer_percent 5
  set_case_analysis 0 $test_pins
  detailed_placement
  fix_figures $handle repaired

  # -------------------------------------------------------------------------
  # Route of the touched nets
  # -------------------------------------------------------------------------

  # A threshold swap keeps the footprint and every wire, so a cell whose
  # master changed only in its flavor leaves its nets as they are
  proc flavorless {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
  }
  set touched [dict create]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] location old_master
      if {$location eq [$inst getLocation]} {
        if {$old_master eq $master} {
          continue
        }
        if {[flavorless $old_master] eq [flavorless $master]} {
          incr swapped
          continue
        }
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts $handle [format "flavor_swapped  %6d" $swapped]
  puts $handle [format "nets_rerouted   %6d" [dict size $touched]]
  flush $handle
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco4_congestion.rpt
  if {[dict size $touched] && [catch {
    detailed_route \
      -output_drc $reports/eco4_drc.rpt \
      -droute_end_iter $router_iterations \
      -or_seed 42 \
      -verbose 1
  } message]} {
    close $handle
    write_db $build_dir/eco4_failed.odb
    error "detailed route of the fix: $message"
  }
  close $handle
  global_connect
  write_db $build_dir/eco.odb
} else {
  error "eco_top_fix.tcl: FIX_STEP is extract or repair, not $step"
}
