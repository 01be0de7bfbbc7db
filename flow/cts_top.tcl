# ============================================================================
# cts_top.tcl : lone registers and wide leaves of the top's clock tree
# ============================================================================

# ---------------------------------------------------------------------------
# Lone registers moved onto leaves
# ---------------------------------------------------------------------------

# A register that finds no cluster within the diameter gets no leaf buffer
# from the tree builder, which hangs it on the branch net above. There it is
# clocked a buffer ahead of its neighbours and takes the branch's slew (top
# run 18: 111 ps at TT, and a port register 78 ps early at SS). Each one is
# moved onto the nearest leaf below its branch.

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# Net driven by a clock buffer, or NULL
proc buffer_output {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return NULL
  }
  return [[$inst findITerm Y] getNet]
}

# Nets driven by the clock buffers that a net feeds
proc nets_below {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set output_net [buffer_output [$iterm getInst]]
      if {$output_net ne "NULL"} {
        lappend nets $output_net
      }
    }
  }
  return $nets
}

proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_register [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# Nets below a net, through clock buffers, that clock registers and feed no
# further buffer
proc leaves_below {net} {
  set leaves {}
  set pending [nets_below $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set below [nets_below $current]
    if {[llength $below]} {
      lappend pending {*}$below
    } elseif {[clocks_registers $current]} {
      lappend leaves $current
    }
  }
  return $leaves
}

set moved_report {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  if {![llength [nets_below $net]]} {
    continue
  }
  set lone {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_register [$iterm getInst]]} {
      lappend lone $iterm
    }
  }
  set leaves [leaves_below $net]
  foreach iterm $lone {
    lassign [[$iterm getInst] getLocation] x y
    set best NULL
    set best_distance 1e30
    foreach leaf $leaves {
      foreach driver [$leaf getITerms] {
        if {[$driver isOutputSignal]} {
          lassign [[$driver getInst] getLocation] dx dy
          set distance [expr {abs($dx - $x) + abs($dy - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $leaf
          }
        }
      }
    }
    if {$best eq "NULL"} {
      continue
    }
    $iterm disconnect
    $iterm connect $best
    lappend moved_report [format "%-56s %-32s -> %-32s %6.1f um" [[$iterm getInst] getName] \
      [$net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}

# ---------------------------------------------------------------------------
# Wide leaves split
# ---------------------------------------------------------------------------

# Gated trees have too few sinks for the tree builder to cluster, so their
# leaves take whole H-tree regions, and one at the top ran round a bloom
# SRAM to three registers 77 um from its buffer (65 ps of slew at TT). A
# leaf whose sinks span more than twice the cluster diameter (half
# perimeter) is cut at the widest gap along its longer side. The far part
# gets a buffer of the same cell beside it, fed from the leaf's own parent
# net, so that it stays on the same level.

proc sink_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

set span_limit [ord::microns_to_dbu [expr {2 * $clock_cluster_diameter}]]
set pending {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![llength [nets_below $net]] && [clocks_registers $net]} {
    lappend pending $net
  }
}
set split_index 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    continue
  }
  set driver_inst [$driver getInst]
  if {[buffer_output $driver_inst] eq "NULL"} {
    continue
  }
  lassign [sink_span $sinks] span_x span_y
  if {$span_x + $span_y <= $span_limit} {
    continue
  }

  # Widest gap along the longer side
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set ordered {}
  foreach iterm $sinks {
    lappend ordered [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    set gap [expr {[lindex $ordered $index 0] - [lindex $ordered [expr {$index - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set low [lmap entry [lrange $ordered 0 [expr {$cut - 1}]] {lindex $entry 1}]
  set high [lmap entry [lrange $ordered $cut end] {lindex $entry 1}]

  # The part farther from the driver moves
  set driver_position [lindex [$driver_inst getLocation] $axis]
  set low_far [expr {abs($driver_position - [lindex $ordered 0 0])}]
  set high_far [expr {abs([lindex $ordered end 0] - $driver_position)}]
  set moving [expr {$low_far > $high_far ? $low : $high}]
  set sum_x 0
  set sum_y 0
  foreach iterm $moving {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $moving]

  set buffer [odb::dbInst_create $block [$driver_inst getMaster] "clkbuf_split_$split_index"]
  set split_net [odb::dbNet_create $block "clknet_split_$split_index"]
  $split_net setSigType CLOCK
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$driver_inst findITerm A] getNet]
  [$buffer findITerm Y] connect $split_net
  foreach iterm $moving {
    $iterm disconnect
    $iterm connect $split_net
  }
  lappend moved_report [format "%-56s split %3d of %3d sinks to %-20s span %6.1f um" [$net getName] \
    $count [llength $sinks] [$split_net getName] [ord::dbu_to_microns [expr {$span_x + $span_y}]]]
  lappend pending $net $split_net
  incr split_index
}
set handle [open $build_dir/reports/cts_leaf_repair.txt w]
puts $handle [join $moved_report \n]
close $handle
