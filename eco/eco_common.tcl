# ============================================================================
# eco_common.tcl : kit-update ECO steps shared by both levels
# ============================================================================

source flow/settings.tcl
set_thread_count $threads
suppress_message STA 1212

set step         $::env(ECO_STEP)
set eco_dir      $::env(ECO_DIR)
set frozen_dir   $build_dir
set kit_update   $::env(KIT_UPDATE_DIR)
set new_tech_lef $kit_update/asap7_tech_1x_201209.lef
set new_rcx      $kit_update/rcx_patterns.rules
set banned_file  $kit_update/banned_cells.txt
set reports      $eco_dir/reports
file mkdir $reports

foreach input [list $new_tech_lef $new_rcx $banned_file $frozen_dir/final.odb] {
  if {![file exists $input]} {
    error "eco: $input is missing"
  }
}

# Wire capacitance of the update, for placement and global-route estimates
# only. Extraction takes it from the updated rules.
set wire_cap_scale {M2 1.10 M3 1.10 M4 1.05 M5 1.05}

# ============================================================================
# Banned cells and their replacements
# ============================================================================

proc read_banned {file} {
  set names {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $handle
  if {![llength $names]} {
    error "eco: $file names no banned cell"
  }
  return $names
}

# Each banned function is rebuilt from allowed gates of the same threshold
# flavor. An entry lists the new cells in order of evaluation, each with its
# pins mapped to a pin of the removed cell or to a new net (n1, n2).
# FAx1 has inverted outputs: SN is the inverted sum and CON the inverted
# majority.
set replacements {
  FAx1 {
    {XNOR2x2 {A A  B B  Y n1}}
    {XOR2x2  {A n1 B CI Y SN}}
    {AO222x2 {A1 A A2 B B1 A B2 CI C1 B C2 CI Y n2}}
    {INVx2   {A n2 Y CON}}
  }
  MAJIxp5 {
    {AO222x2 {A1 A A2 B B1 A B2 C C1 B C2 C Y n1}}
    {INVx1   {A n1 Y Y}}
  }
  MAJx2 {
    {AO222x2 {A1 A A2 B B1 A B2 C C1 B C2 C Y Y}}
  }
  MAJx3 {
    {AO222x2 {A1 A A2 B B1 A B2 C C1 B C2 C Y Y}}
  }
}

# Liberty function as a Tcl expression over the array named values
proc function_expr {function} {
  set text [string map {* " && " + " || " ^ " ^ "} $function]
  return [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {$values(\1)}]
}

proc lib_pin_function {cell pin} {
  set pins [get_lib_pins -quiet $cell/$pin]
  if {![llength $pins]} {
    error "eco: no Liberty pin $cell/$pin"
  }
  return [[lindex $pins 0] function]
}

# Exhaustive truth table of a replacement against the banned cell, on the
# Liberty functions of both. Returns the number of mismatching rows.
proc check_replacement {base vt recipe} {
  set cell ${base}_ASAP7_75t_$vt
  set inputs {}
  set outputs {}
  foreach port [get_lib_pins $cell/*] {
    set name [get_property $port name]
    if {[get_property $port direction] eq "input"} {
      lappend inputs $name
    } elseif {[get_property $port direction] eq "output"} {
      lappend outputs $name
    }
  }
  # Each corner's library gives the pins again
  set inputs [lsort -unique $inputs]
  set outputs [lsort -unique $outputs]
  set misses 0
  for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
    array unset values
    array set nets {}
    foreach input $inputs bit [lrange [split [format %08b $row] ""] end-[expr {[llength $inputs] - 1}] end] {
      set nets($input) $bit
    }
    foreach entry $recipe {
      lassign $entry gate pins
      set new_cell ${gate}_ASAP7_75t_$vt
      array unset values
      set output_pins {}
      dict for {pin net} $pins {
        set direction [get_property [lindex [get_lib_pins $new_cell/$pin] 0] direction]
        if {$direction eq "input"} {
          set values($pin) $nets($net)
        } else {
          lappend output_pins $pin $net
        }
      }
      foreach {pin net} $output_pins {
        set nets(out:$net) [expr [function_expr [lib_pin_function $new_cell $pin]]]
        if {$net ni $outputs} {
          set nets($net) $nets(out:$net)
        }
      }
    }
    array unset values
    foreach input $inputs {
      set values($input) $nets($input)
    }
    foreach output $outputs {
      set want [expr [function_expr [lib_pin_function $cell $output]]]
      if {![info exists nets(out:$output)] || $nets(out:$output) != $want} {
        puts "eco: $cell row $row output $output differs from its replacement"
        incr misses
      }
    }
    array unset nets
  }
  return $misses
}

proc check_replacements {handle} {
  global replacements
  foreach base [dict keys $replacements] {
    foreach vt {L R SL} {
      if {[check_replacement $base $vt [dict get $replacements $base]]} {
        error "eco: the replacement of ${base}_ASAP7_75t_$vt is not exact"
      }
    }
  }
  puts $handle "truth tables of [join [dict keys $replacements] {, }] at every flavor: exact"
}

# ============================================================================
# Session opening
# ============================================================================

# Setup is repaired at SS and hold at FF in one session. The top reads the
# bank's ECO views, not the frozen ones.
proc open_corners {} {
  global corner_libs sram_lib design
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
    if {$design eq "huqin_hag"} {
      read_liberty -corner $corner $::env(ECO_BANK_DIR)/views/hag_bank_$corner.lib
    }
  }
}

# The SDC sets the port budgets from the registers' mean clock arrival, so
# a session reads its parasitics ahead of this
proc open_timing {} {
  global platform wire_cap_scale signal_layers clock_layers dont_use banned_file sdc_func
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]

  source $platform/setRC.tcl
  set handle [open $platform/setRC.tcl]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
      if {[dict exists $wire_cap_scale $layer]} {
        set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * [dict get $wire_cap_scale $layer]}]
      }
    }
  }
  close $handle
  set_wire_rc -clock -layer M5
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

  set_dont_use [get_lib_cells $dont_use]
  foreach name [read_banned $banned_file] {
    set cells [get_lib_cells -quiet $name]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# ============================================================================
# Figures
# ============================================================================

proc banned_census {block banned} {
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $banned} {
      dict incr counts $master
    }
  }
  return $counts
}

# Worst slack and total negative slack at each corner, once with the SDC's
# case analysis (func) and once with the test pins freed as the frozen
# flow's ECO repairs them (free), then the limit misses
proc timing_figures {handle label} {
  set test_pins [get_ports -quiet {scan_en test_mode}]
  foreach view {func free} {
    if {$view eq "free"} {
      unset_case_analysis $test_pins
    }
    foreach corner {SS FF} {
      set scene [sta::find_scene $corner]
      foreach {check min_max} {setup max hold min} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
        puts $handle [format "%-6s %-4s %-2s %-5s wns %9.1f tns %10.1f" $label $view $corner $check $worst $total]
      }
    }
  }
  set_case_analysis 0 $test_pins
  puts $handle [format "%-6s slew_violations %6d" $label [sta::max_slew_violation_count]]
  puts $handle [format "%-6s cap_violations  %6d" $label [sta::max_capacitance_violation_count]]
  flush $handle
}

# Setup is judged in function mode only. With the test pins freed, the
# session times shift paths at the core clock, which no mode does (bank run
# 16's second round began at +1.3 ps in func and -67 ps so freed, and its
# needless reroute stopped with DRT-1231 on an untouched pin).
proc repairs_needed {} {
  set test_pins [get_ports -quiet {scan_en test_mode}]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  unset_case_analysis $test_pins
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 $test_pins
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  return [expr {$setup < 0.0 || $hold < 0.0 || $limits > 0}]
}

# ============================================================================
# Edits
# ============================================================================

proc placement_snapshot {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# SLVT sequential cells take the LVT twin, which has the same footprint
proc swap_flavor {inst handle} {
  set db [ord::get_db]
  set old [$inst getMaster]
  set name [regsub {_ASAP7_75t_SL$} [$old getName] {_ASAP7_75t_L}]
  set new [$db findMaster $name]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    error "eco: no LVT twin of [$old getName] with its footprint for [$inst getName]"
  }
  if {![$inst swapMaster $new]} {
    error "eco: swapMaster of [$inst getName] to $name failed"
  }
  puts $handle "swapped  [$inst getName] [$old getName] $name"
}

# A banned cell is removed and its replacement placed from its origin on,
# then detailed placement legalizes the new cells. The name keeps clear of
# the resizer's replace_cell, which the top's repair step calls.
proc rebuild_cell {block inst recipe handle} {
  set db [ord::get_db]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  regexp {_ASAP7_75t_(\w+)$} $master -> vt
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set tag [string trim $name _]

  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set index 0
  set added {}
  foreach entry $recipe {
    lassign $entry gate pins
    set new_master [$db findMaster ${gate}_ASAP7_75t_$vt]
    if {$new_master eq "NULL"} {
      error "eco: no master ${gate}_ASAP7_75t_$vt for $name"
    }
    incr index
    set new [odb::dbInst_create $block $new_master eco_${tag}_$index]
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    set x [expr {$x + [$new_master getWidth]}]
    dict for {pin net_name} $pins {
      if {[dict exists $nets $net_name]} {
        set net [dict get $nets $net_name]
      } else {
        set net [$block findNet eco_${tag}_$net_name]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block eco_${tag}_$net_name]
        }
      }
      [$new findITerm $pin] connect $net
    }
    lappend added [$new getName]
  }
  puts $handle "replaced $name $master [join $added { }]"
  return $added
}

proc apply_kit_update {block handle} {
  global banned_file replacements
  set banned [read_banned $banned_file]
  set swapped 0
  set replaced 0
  set added {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $banned} {
      continue
    }
    regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> base vt
    if {[dict exists $replacements $base]} {
      lappend added {*}[rebuild_cell $block $inst [dict get $replacements $base] $handle]
      incr replaced
    } elseif {$vt eq "SL"} {
      swap_flavor $inst $handle
      incr swapped
    } else {
      error "eco: $master of [$inst getName] is banned and has no rule"
    }
  }
  return [list $swapped $replaced $added]
}

# Every start cell is locked, so that detailed placement moves only the
# replacements and the repair's buffers. A start cell whose footprint
# changed all the same (the top's slew fix sizes buffers up) would overlap
# its neighbours if locked, so it is left free and counted.
proc legalize {block before handle} {
  set db [ord::get_db]
  set held {}
  set grown 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set old [$db findMaster [lindex [dict get $before $name] 1]]
    set new [$inst getMaster]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      incr grown
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set moved 0
  foreach inst $held {
    if {[$inst getLocation] ne [lindex [dict get $before [$inst getName]] 0]} {
      incr moved
    }
  }
  puts $handle [format "start_cells_held  %6d" [llength $held]]
  puts $handle [format "start_cells_grown %6d" $grown]
  puts $handle [format "start_cells_moved %6d" $moved]
  flush $handle
}

# The flavors of a cell share every pin shape, so a flavor swap keeps the
# cell's wires
proc flavor_free {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master ""]
}

# Nets on a new, moved or resized cell lose their wires and are routed
# again. An SRAM whose pins meet a touched net gets all its pin nets routed
# again, since the frozen flow's incremental route stopped with DRT-1231 on
# an SRAM write-data pin whose neighbours kept their old wires.
proc touched_nets {block before reroute_all handle} {
  global sram_name
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] location master
      if {$location eq [$inst getLocation] && [flavor_free $master] eq [flavor_free [[$inst getMaster] getName]]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set sram_nets 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_name} {
      continue
    }
    set pin_nets {}
    set hit 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      lappend pin_nets $net
      if {[dict exists $touched [$net getName]]} {
        set hit 1
      }
    }
    if {$hit} {
      foreach net $pin_nets {
        if {![dict exists $touched [$net getName]]} {
          dict set touched [$net getName] $net
          incr sram_nets
        }
      }
    }
  }
  if {$reroute_all} {
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts $handle [format "sram_nets_added %6d" $sram_nets]
  puts $handle [format "nets_rerouted   %6d" [dict size $touched]]
  flush $handle
  return $touched
}

proc reroute {block touched output} {
  global reports router_iterations build_dir eco_dir
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt

  # Flavor swaps alone keep every wire
  if {![dict size $touched]} {
    return
  }

  # A router error leaves the repaired database for a look at its cause
  if {![catch {
    detailed_route \
      -output_drc $reports/${output}_drc.rpt \
      -droute_end_iter $router_iterations \
      -or_seed 42 \
      -verbose 1
  } message]} {
    return
  }
  write_db $eco_dir/${output}_failed.odb
  error "eco: detailed route of $output: $message"
}

# Start cells keep their footprint, so no sizing may choose a cell larger
# than the one in place, and setup is repaired by flavor swaps alone. New
# cells come from repair_design and hold repair. Pin swaps are left out,
# because they change a cell's nets without moving it and touched_nets
# would not see them. The buffer move is left out too, because on the
# frozen bank it stops with RSZ-0074 (a global route that reaches 1 of 10
# pins). Buffers stay off every net on an SRAM pin, so that each pin keeps
# its frozen net.
proc repair {handle} {
  global eco_margin eco_setup_margin sram_name
  set test_pins [get_ports -quiet {scan_en test_mode}]
  set srams [get_cells -quiet -filter "ref_name == $sram_name" *]
  set sram_nets [get_nets -quiet -of_objects [get_pins -of_objects $srams]]
  puts $handle [format "sram_nets_held  %6d" [llength $sram_nets]]
  set_dont_touch $sram_nets
  set_opt_config -sizing_area_limit 1.0

  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -max_passes 10 \
    -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_size_down -skip_buffer_removal -skip_last_gasp
  unset_case_analysis $test_pins
  repair_timing -hold -hold_margin $eco_margin -max_buffer_percent 5 -skip_buffer_removal
  set_case_analysis 0 $test_pins

  reset_opt_config -sizing_area_limit
  return $sram_nets
}

proc extract_spef {spef} {
  global new_rcx
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $new_rcx
  write_spef $spef
}

# ============================================================================
# Steps
# ============================================================================

# check: the truth tables of the replacements alone
#
# extract: the frozen database on the updated rules, in a session that
# writes nothing else, since extraction drops the router's patches
#
# round1: swaps and replacements, then repair on those parasitics, routing
# of the touched nets (every signal net where the level asks for it), and
# the result's own extraction after it is written
#
# round2: repair again on the parasitics of round 1, and routing of the
# touched nets alone
#
# finish: fill, final database, netlist and parasitics, reports
#
# model, abstract: the bank's views for the top's ECO
proc run_step {step reroute_all} {
  global design frozen_dir eco_dir reports eco_margin banned_file new_rcx replacements vt_tags platform

  switch $step {
    check {
      # A recipe file of the test cases may stand in for the table above
      if {[info exists ::env(ECO_RECIPES)]} {
        source $::env(ECO_RECIPES)
      }
      open_corners
      check_replacements stdout
    }

    extract {
      read_db $frozen_dir/final.odb
      extract_spef $eco_dir/frozen.spef
    }

    round1 - round2 {
      set round [string index $step end]
      set database [dict get [list 1 $frozen_dir/final.odb 2 $eco_dir/eco1.odb] $round]
      set spef     [dict get [list 1 $eco_dir/frozen.spef 2 $eco_dir/eco1.spef] $round]
      set output   eco$round
      open_corners
      read_db $database
      if {$design eq "huqin_hag" && $round == 1} {
        use_bank_views
      }
      read_spef -corner SS $spef
      read_spef -corner FF $spef
      open_timing
      set block [ord::get_db_block]
      set handle [open $reports/$output.txt w]
      puts $handle "# written by eco/eco_common.tcl: round $round on [file tail $database], ps"
      timing_figures $handle before

      if {$round == 1} {
        check_replacements $handle
        set census [banned_census $block [read_banned $banned_file]]
        dict for {master count} $census {
          puts $handle [format "banned_before %-28s %5d" $master $count]
        }
      }

      if {$round == 1 || [repairs_needed]} {
        remove_fillers
        global_route -start_incremental
        # Swapped cells keep their pins and wires, so the snapshot is taken
        # after the edits, without the new cells
        set added {}
        if {$round == 1} {
          set edit_log [open $reports/edits.txt w]
          puts $edit_log "# written by eco/eco_common.tcl: banned cells swapped or replaced"
          lassign [apply_kit_update $block $edit_log] swapped replaced added
          close $edit_log
          puts $handle [format "swapped  %6d" $swapped]
          puts $handle [format "replaced %6d" $replaced]
        }
        set before [dict remove [placement_snapshot $block] {*}$added]
        set sram_nets [repair $handle]

        # The top's own repairs at its long nets and stream ports, as in the
        # frozen flow's ECO. The SRAM pin nets stay held through them, and
        # kit_eco tells eco_top.tcl to buffer a slow net rather than size
        # its driver, since a start cell that grows can move in legalization.
        if {$design eq "huqin_hag"} {
          set test_pins [get_ports -quiet {scan_en test_mode}]
          set kit_eco 1
          source flow/eco_top.tcl
        }
        unset_dont_touch $sram_nets
        legalize $block $before $handle
        set touched [touched_nets $block $before [expr {$reroute_all && $round == 1}] $handle]
        reroute $block $touched $output
      } else {
        puts $handle "nothing to repair"
      }
      close $handle
      global_connect
      write_db $eco_dir/$output.odb
      if {$round == 1} {
        extract_spef $eco_dir/eco1.spef
      }
    }

    finish {
      open_corners
      read_db $eco_dir/eco2.odb
      set block [ord::get_db_block]

      # Each threshold flavor has its own implant, so the fill comes in all three
      set fill_masters {}
      foreach tag $vt_tags {
        foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
          lappend fill_masters ${cell}_ASAP7_75t_$tag
        }
      }
      filler_placement $fill_masters
      global_connect
      check_placement -verbose

      set census [banned_census $block [read_banned $banned_file]]
      if {[dict size $census]} {
        error "eco: banned cells remain: $census"
      }

      # The database is written ahead of extraction, which drops the router's patches
      write_db $eco_dir/final.odb
      write_def $eco_dir/final.def
      write_verilog $eco_dir/final.v
      extract_spef $eco_dir/final.spef
      read_spef -corner SS $eco_dir/final.spef
      read_spef -corner FF $eco_dir/final.spef
      open_timing

      set handle [open $reports/final.txt w]
      puts $handle "# written by eco/eco_common.tcl: final database, ps"
      puts $handle "banned cells remaining 0"
      timing_figures $handle final
      compare_frozen $block $handle
      close $handle

      report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1 > $reports/final_setup.txt
      report_checks -path_delay min -scenes FF -digits 1 > $reports/final_hold.txt
      report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
      report_design_area >> $reports/final.txt
    }

    model {
      # One corner in each session: with several, every view takes the
      # slow corner's clock-to-output
      global corner_libs sram_lib sdc_func
      set corner $::env(MODEL_CORNER)
      foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
      }
      read_liberty $sram_lib
      read_db $eco_dir/final.odb
      set ::timing_view 1
      set ::clock_tree_built 1
      read_sdc $sdc_func
      set_propagated_clock [all_clocks]

      # scan_en is freed so that the view carries its setup and hold for the
      # shift mode above. In function mode the level above holds it low.
      unset_case_analysis [get_ports scan_en]

      set_timing_derate -early 1.0 -cell_delay
      set_timing_derate -late  1.0 -cell_delay
      set_timing_derate -early 1.0 -net_delay
      set_timing_derate -late  1.0 -net_delay
      read_spef $eco_dir/final.spef
      file mkdir $eco_dir/views
      write_timing_model -library_name ${design}_$corner -cell_name $design $eco_dir/views/${design}_$corner.lib
    }

    abstract {
      read_db $eco_dir/final.odb
      file mkdir $eco_dir/views
      set lef_file $eco_dir/views/$design.lef
      write_abstract_lef -bloat_occupied_layers $lef_file

      # The blanket M6 obstruction is dropped as in the frozen abstract, so
      # that the top keeps routing on M6 between the bank's straps
      set handle [open $lef_file]
      set text [read $handle]
      close $handle
      set dropped [regsub {\n    LAYER M6 ;\n     RECT[^\n]*;} $text "" text]
      if {$dropped != 1} {
        error "eco: expected one M6 obstruction in $lef_file, found $dropped"
      }
      set handle [open $lef_file w]
      puts -nonewline $handle $text
      close $handle
    }

    default {
      error "eco: unknown step $step"
    }
  }
}

# Cells added, removed and resized against the frozen database
proc compare_frozen {block handle} {
  global frozen_dir
  set frozen_db [odb::dbDatabase_create]
  odb::read_db $frozen_db $frozen_dir/final.odb
  set was [dict create]
  foreach inst [[[$frozen_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      dict set was [$inst getName] [$master getName]
    }
  }
  set added 0
  set resized 0
  set now [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set name [$inst getName]
    dict set now $name 1
    if {![dict exists $was $name]} {
      incr added
    } elseif {[dict get $was $name] ne [$master getName]} {
      incr resized
    }
  }
  set removed 0
  foreach name [dict keys $was] {
    if {![dict exists $now $name]} {
      incr removed
    }
  }
  puts $handle [format "cells_added   %6d" $added]
  puts $handle [format "cells_removed %6d" $removed]
  puts $handle [format "cells_resized %6d" $resized]
  odb::dbDatabase_destroy $frozen_db
}
