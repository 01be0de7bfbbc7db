# ============================================================================
# cts.tcl : clock trees, timing repair and hold repair at FF
# ============================================================================

source flow/open_corners.tcl
read_db $build_dir/scan.odb
read_sdc $sdc_func

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use]

set block [ord::get_db_block]

set bank_clock_latency 0.0
if {$design eq "huqin_hag"} {
  set handle [open $bank_clock_report]
  if {![regexp {mean_register_latency_ps\s+clk\s+([\d.]+)} [read $handle] -> bank_clock_latency]} {
    error "cts: no clk latency in $bank_clock_report"
  }
  close $handle
}

# ---------------------------------------------------------------------------
# Macro clock pins taken off the tree builder
# ---------------------------------------------------------------------------

# The tree builder would put SRAMs and partitions on a macro tree of their
# own, clocked well before the registers. Their clock pins are hung on the
# register tree after it is built instead.
set hung_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $sram_name} {
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      lappend hung_pins [list $iterm [[$iterm getNet] getName] $sram_clock_lead 2.0]
      $iterm disconnect
    }
  }
  if {$master eq "hag_bank"} {
    set iterm [$inst findITerm clk]
    lappend hung_pins [list $iterm [[$iterm getNet] getName] $bank_clock_latency 0.5]
    $iterm disconnect
  }
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Macro clock pins on the register tree
# ---------------------------------------------------------------------------

# A net of the ungated tree, reached from its clock port through buffers only
proc ungated_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Latest arrival at SS of the clock edge at a tree net's driver, in ps
proc tree_arrival {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      return [get_property [get_pins $name] arrival_max_rise]
    }
  }
  foreach bterm [$net getBTerms] {
    return 0.0
  }
  return 0.0
}

# Candidate nets by clock port: every net of the ungated tree
set tree_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set root [ungated_root $net]
  if {$root ne ""} {
    dict lappend tree_nets $root $net
  }
}

# Mean register clock arrival at SS, from the registers on each tree
proc register_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# Leaf wire: the mean delay from a tree net's driver to the register clock
# pins that it reaches
proc leaf_wire {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        set total [expr {$total + [get_property $pin arrival_max_rise] - [get_property [get_pins $name] arrival_max_rise]}]
        incr count
      }
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# Macro clock pins that lie together get a buffer of their own beside them
proc group_pins {entries reach} {
  set groups {}
  foreach entry $entries {
    lassign [[lindex $entry 0] getAvgXY] found x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] gx gy members
      if {abs($gx - $x) + abs($gy - $y) <= $reach} {
        lappend members $entry
        lset groups $index [list $gx $gy $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $entry]]
    }
  }
  return $groups
}

# The buffer's input goes on the tree net whose driver switches nearest the
# target: the mean register arrival, less the leaf wire, the buffer and the
# SRAM's lead or the partition's own latency. A micron from that driver
# weighs as two ps for an SRAM, which keeps it on a nearby leaf, and as half
# a ps for a partition, whose pin is far from any net that switches early.
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set hang_report {}
set targets [dict create]
set group_index 0
foreach group [group_pins $hung_pins [ord::microns_to_dbu $macro_pin_reach]] {
  lassign $group x y members
  lassign [lindex $members 0] first_iterm old_net_name own_latency distance_weight
  set root_port ""
  foreach bterm [[$block findNet $old_net_name] getBTerms] {
    set root_port [$bterm getName]
  }
  if {![dict exists $tree_nets $root_port]} {
    error "cts: no tree found for the clock of [[$first_iterm getInst] getName]"
  }
  if {![dict exists $targets $root_port]} {
    set register_mean [register_arrival $root_port]
    set wire [leaf_wire $root_port]
    dict set targets $root_port [list $register_mean $wire]
    set candidates {}
    foreach net [dict get $tree_nets $root_port] {
      set driver_xy ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver_xy [lrange [$pin getAvgXY] 1 2]
        }
      }
      if {$driver_xy eq ""} {
        foreach bterm [$net getBTerms] {
          set driver_xy [lrange [$bterm getFirstPinLocation] 1 2]
        }
      }
      lappend candidates [list $net [tree_arrival $net] {*}$driver_xy]
    }
    dict set net_candidates $root_port $candidates
  }
  lassign [dict get $targets $root_port] register_mean wire
  set target [expr {$register_mean - $wire - $macro_buffer_delay - $own_latency}]

  set best ""
  set best_cost 1e30
  foreach candidate [dict get $net_candidates $root_port] {
    lassign $candidate net arrival dx dy
    set distance [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]
    set cost [expr {abs($arrival - $target) + $distance_weight * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival $distance]
    }
  }
  lassign $best feed_net feed_arrival feed_distance

  set buffer [odb::dbInst_create $block $macro_buffer_master "clkbuf_macro_$group_index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block "clknet_macro_$group_index"]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $output_net
  foreach entry $members {
    [lindex $entry 0] connect $output_net
    lappend hang_report [format "%-40s %-5s buffer %-16s on %-28s arrives %6.1f target %6.1f ps, %5.1f um" \
      [[[lindex $entry 0] getInst] getName] [[[lindex $entry 0] getMTerm] getName] [$buffer getName] \
      [$feed_net getName] $feed_arrival $target $feed_distance]
  }
  incr group_index
}
set handle [open $build_dir/reports/cts_hung_pins.txt w]
puts $handle [join $hang_report \n]
close $handle
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing repair against the tree
# ---------------------------------------------------------------------------

# The port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 20 -repair_tns 100

# Hold at FF, with the test pins freed so that shift paths are repaired too
set test_pins [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_pins
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_case_analysis 0 $test_pins

detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build_dir/reports
report_clock_skew -setup -scenes SS > $reports/cts_clock.txt
report_clock_skew -hold -scenes FF >> $reports/cts_clock.txt
report_clock_latency -scenes SS >> $reports/cts_clock.txt
report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -scenes FF -digits 1 > $reports/cts_hold.txt
report_wns -max > $reports/cts_summary.txt
report_tns -max >> $reports/cts_summary.txt
report_worst_slack -min >> $reports/cts_summary.txt
report_design_area >> $reports/cts_summary.txt

# Mean register latency, read by the level above
set handle [open $reports/clock_latency.txt w]
puts $handle "# written by flow/cts.tcl at SS with placement parasitics"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  puts $handle [format "%-28s %-8s %.1f" mean_register_latency_ps $clock_name [register_arrival $clock_name]]
}
close $handle

global_connect
write_db $build_dir/cts.odb
