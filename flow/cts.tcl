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
  -apply_ndr $clock_ndr \
  -repair_clock_nets

# The top's tree leaves registers on branch nets and wide gated leaves
if {$design eq "huqin_hag"} {
  source flow/cts_top.tcl
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Gated branches balanced
# ---------------------------------------------------------------------------

# The tree builder sizes each gated branch on its own, and at the top their
# registers' median arrivals spread over 60 ps at SS, which the paths from
# late to early branches pay in setup (WNS -91 ps against -70 ps balanced,
# before repair). Each early gate gets clock buffers ahead of its clock pin,
# one per round, until its registers' median arrival is within a buffer's
# delay of the late gates'.

# Clock pins below a net, through clock buffers, as STA names
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output_net [[$inst findITerm Y] getNet]
        if {$output_net ne "NULL"} {
          lappend pending $output_net
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc median_arrival {sinks} {
  set arrivals {}
  foreach name $sinks {
    lappend arrivals [get_property [get_pins $name] arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set gate_sinks [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated_pin [$inst findITerm GCLK]
    if {$gated_pin eq "NULL" || [$gated_pin getNet] eq "NULL"} {
      puts "cts: clock gate [$inst getName] ([[$inst getMaster] getName]) has no gated clock net"
      continue
    }
    set gated_net [$gated_pin getNet]
    set sinks [clock_sinks $gated_net]
    if {[llength $sinks] > 0} {
      dict set gate_sinks $inst $sinks
    }
  }
}

# Target by clock: the median arrival of the gate at nine tenths of that
# clock's gates, taken once from the tree as built
set gate_clock [dict create]
set clock_medians [dict create]
dict for {inst sinks} $gate_sinks {
  set clock_name [get_name [lindex [get_property [get_pins "[$inst getName]/CLK"] clocks] 0]]
  dict set gate_clock $inst $clock_name
  dict lappend clock_medians $clock_name [median_arrival $sinks]
}
set clock_targets [dict create]
dict for {clock_name medians} $clock_medians {
  set sorted [lsort -real $medians]
  dict set clock_targets $clock_name [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
}

set delay_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set balance_report {}
set delay_index 0
for {set round 1} {$round <= $gate_balance_rounds} {incr round} {
  set added 0
  set worst 0.0
  dict for {inst sinks} $gate_sinks {
    set target [dict get $clock_targets [dict get $gate_clock $inst]]
    set deficit [expr {$target - [median_arrival $sinks]}]
    set worst [expr {max($worst, $deficit)}]
    if {$deficit <= $gate_balance_tolerance} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set feed_net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $delay_master "clkbuf_gate_$delay_index"]
    set delayed_net [odb::dbNet_create $block "clknet_gate_$delay_index"]
    $delayed_net setSigType CLOCK
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    $clock_pin disconnect
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm Y] connect $delayed_net
    $clock_pin connect $delayed_net
    incr delay_index
    incr added
  }
  lappend balance_report [format "round %d  gates %3d  most behind %6.1f ps  buffers added %3d" \
    $round [dict size $gate_sinks] $worst $added]
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
dict for {clock_name target} $clock_targets {
  lappend balance_report [format "clock %-8s target %6.1f ps" $clock_name $target]
}
set handle [open $build_dir/reports/cts_gate_balance.txt w]
puts $handle [join $balance_report \n]
close $handle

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
# Scan chains ordered by clock arrival
# ---------------------------------------------------------------------------

# A scan hop has no logic between its flops, so a hop whose capture flop is
# clocked later than its launch flop fails hold at FF. At the top such hops
# took most of 10,000 hold buffers. Each chain keeps its flops and is walked
# again by leaf clock net: leaves in falling order of arrival, in bins of
# scan_arrival_bin ps, each bin and each leaf by nearest neighbour.

proc inst_xy {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Nearest-neighbour walk over {x y item} entries from a start point
proc nearest_walk {entries start_x start_y} {
  set walk {}
  set x $start_x
  set y $start_y
  while {[llength $entries]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lassign $entry x y item
    lappend walk $item
  }
  return $walk
}

# Hops that capture later than they launch by more than 5 ps, and the
# chain's length in um, in the order of the chain list read
proc chain_figures {members arrivals} {
  set late 0
  set length 0.0
  set previous ""
  foreach inst $members {
    if {$previous ne ""} {
      if {[dict get $arrivals $inst] > [dict get $arrivals $previous] + 5.0} {
        incr late
      }
      lassign [inst_xy $inst] x y
      lassign [inst_xy $previous] px py
      set length [expr {$length + abs($x - $px) + abs($y - $py)}]
    }
    set previous $inst
  }
  return [list $late $length]
}

# Flop nearest an anchor flop whose arrival is within a bin of a target,
# or the anchor itself
proc middle_flop {members arrivals target anchor} {
  lassign [inst_xy $anchor] ax ay
  set best $anchor
  set best_distance 1e30
  foreach inst $members {
    if {abs([dict get $arrivals $inst] - $target) > $::scan_arrival_bin} {
      continue
    }
    lassign [inst_xy $inst] x y
    set distance [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  return $best
}

if {$scan_reorder} {
  set handle [open $build_dir/reports/scan_chains.txt]
  set chain_lines [split [read $handle] \n]
  close $handle
  set chain_order {}
  set chain_members [dict create]
  foreach line $chain_lines {
    if {[regexp {^chain (\d+) (\S+) (\S+) \d+$} $line -> number in_name out_name]} {
      lappend chain_order [list $number $in_name $out_name]
      dict set chain_members $number {}
    } elseif {[string match "  *" $line]} {
      set inst [$block findInst [string trim $line]]
      if {$inst eq "NULL"} {
        error "cts: scan flop [string trim $line] is not in the database"
      }
      dict lappend chain_members $number $inst
    }
  }

  set order_report {}
  set new_report [list "# written by flow/cts.tcl: chain, ports, length, then the flops from scan_in to scan_out"]
  foreach chain $chain_order {
    lassign $chain number in_name out_name
    set members [dict get $chain_members $number]

    set arrivals [dict create]
    set leaves [dict create]
    foreach inst $members {
      set clock_pin [$inst findITerm CLK]
      dict set arrivals $inst [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      dict lappend leaves [[$clock_pin getNet] getName] $inst
    }
    set latest -1e30
    dict for {inst arrival} $arrivals {
      set latest [expr {max($latest, $arrival)}]
    }

    # Leaves by bin, each with its mean arrival and centre
    set bins [dict create]
    dict for {leaf insts} $leaves {
      set total 0.0
      set sum_x 0.0
      set sum_y 0.0
      foreach inst $insts {
        set total [expr {$total + [dict get $arrivals $inst]}]
        lassign [inst_xy $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $insts]
      set bin [expr {int(($latest - $total / $count) / $scan_arrival_bin)}]
      dict lappend bins $bin [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf]
    }

    lassign [inst_xy [lindex $members 0]] x y
    set ordered {}
    foreach bin [lsort -integer [dict keys $bins]] {
      foreach leaf [nearest_walk [dict get $bins $bin] $x $y] {
        set entries {}
        foreach inst [dict get $leaves $leaf] {
          lappend entries [list {*}[inst_xy $inst] $inst]
        }
        foreach inst [nearest_walk $entries $x $y] {
          lappend ordered $inst
          lassign [inst_xy $inst] x y
        }
      }
    }

    # Both end flops are port registers, held to 50 ps of the port
    # registers' mean, and the walk would end each chain at its earliest
    # flop (top run 18: a tail 78 ps early). The ends go to the flops nearest
    # the old ends that are clocked within a bin of the chain's median. Hold
    # repair takes the two hops beside them.
    if {[llength $ordered] > 2} {
      set sorted [lsort -real [dict values $arrivals]]
      set median [lindex $sorted [expr {[llength $sorted] / 2}]]
      set head [middle_flop $ordered $arrivals $median [lindex $ordered 0]]
      set ordered [lsearch -all -inline -not -exact $ordered $head]
      set tail [middle_flop $ordered $arrivals $median [lindex $ordered end]]
      set ordered [list $head {*}[lsearch -all -inline -not -exact $ordered $tail] $tail]
    }

    # Rewiring: the first SI goes to the scan input port's buffer, and the
    # buffer that drives the scan output port takes the new last QN
    set input_net [[$block findBTerm $in_name] getNet]
    foreach iterm [$input_net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set input_net [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set tail_pin ""
    foreach iterm [[[$block findBTerm $out_name] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set tail_pin [[$iterm getInst] findITerm A]
      }
    }
    if {$tail_pin eq "" || $tail_pin eq "NULL"} {
      error "cts: no buffer drives $out_name"
    }
    set previous $input_net
    foreach inst $ordered {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $tail_pin disconnect
    $tail_pin connect $previous

    lassign [chain_figures $members $arrivals] late_before length_before
    lassign [chain_figures $ordered $arrivals] late_after length_after
    lappend order_report [format "chain %-3d flops %5d  late hops %5d -> %5d  length %8.0f -> %8.0f um" \
      $number [llength $ordered] $late_before $late_after $length_before $length_after]
    lappend new_report "chain $number $in_name $out_name [llength $ordered]"
    foreach inst $ordered {
      lappend new_report "  [$inst getName]"
    }
  }
  # Buffers that served only the old scan hops are removed
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net eq "NULL" || [$output_net getSigType] eq "CLOCK"} {
        continue
      }
      if {[llength [$output_net getITerms]] == 1 && [llength [$output_net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        incr removed
        set found 1
      }
    }
  }
  lappend order_report "buffers left without loads and removed: $removed"

  set handle [open $build_dir/reports/cts_scan_order.txt w]
  puts $handle [join $order_report \n]
  close $handle
  set handle [open $build_dir/reports/scan_chains.txt w]
  puts $handle [join $new_report \n]
  close $handle
}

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
