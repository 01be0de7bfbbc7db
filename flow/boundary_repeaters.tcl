# ============================================================================
# boundary_repeaters.tcl : repeater chains to the banks' pins and the ports
# ============================================================================

# Sourced by the top's boundary stage (flow/eco_top_boundary.tcl).
#
# Why: the bank's Liberty view carries no max_transition, and a port has no
# cell, so neither the flow's repairs nor sign-off's slew check judge the
# slew at a bank pin or at an output port. Flat timing (scripts/flat_sta.tcl)
# reads it behind the bank pin, at the bank's input buffer, and found 14
# such pins over 320 ps at SS on the frozen top, worst 757 ps. The nets
# into ctl_flush and ctl_occ_part[1..3] of banks 0 and 2 each run from one
# driver at x = 210 to 254 um some 170 to 213 um west to a pair of bank
# pins at x = 40 um, one on each bank of the column; the APB and scan
# outputs run up to 340 um (x and y) from their output buffers to the west
# edge. Their wires, not their drivers, set the slew: a BUFx24 reads 35 ps
# at its output and 708 ps at the bank pin.
#
# A chain of repeaters fixes a wire's length. For each net, the pins over
# the target are grouped (pins within $bnd_cluster um of the farthest one
# go together); each group gets a repeater at its centre and one every
# $bnd_segment um back towards the driver, each placed at the nearest spot
# outside the banks and SRAMs. The chain is built from the load end, so
# each new repeater drives the one after it.

# Segment between repeaters, um. The worst net runs 235 ps of wire delay
# over about 250 um; a wire's delay grows with the square of its length, so
# 80 um segments take it to about 25 ps each.
set bnd_segment 80.0
# Pins this close to the farthest pin of a group share its repeater, um.
# The two bank pins of a column lie 85 um apart, 42 um from their centre.
set bnd_cluster 50.0
set bnd_cell    BUFx6f_ASAP7_75t_L

# Every macro's box (banks and SRAMs), in database units
proc bnd_macro_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The nearest point to X Y (database units) inside the core and outside
# every macro, by a margin of one micron
proc bnd_free_spot {block boxes x y} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
  set y [expr {min(max($y, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  for {set try 0} {$try < 4} {incr try} {
    set inside 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 - $dbu && $x < $x1 + $dbu && $y > $y0 - $dbu && $y < $y1 + $dbu} {
        set inside 1
        set moves [list [list [expr {$x - $x0 + $dbu}] [expr {$x0 - $dbu}] $y] \
                        [list [expr {$x1 + $dbu - $x}] [expr {$x1 + $dbu}] $y] \
                        [list [expr {$y - $y0 + $dbu}] $x [expr {$y0 - $dbu}]] \
                        [list [expr {$y1 + $dbu - $y}] $x [expr {$y1 + $dbu}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        break
      }
    }
    if {!$inside} {
      return [list $x $y]
    }
  }
  error "boundary_repeaters.tcl: no free spot near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
}

# A pin's or port's place, database units
proc bnd_pin_xy {block object} {
  set name [get_full_name $object]
  if {[string first / $name] < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "boundary_repeaters.tcl: no port $name"
    }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [[sta::sta_to_db_pin $object] getAvgXY] found x y
  if {!$found} {
    error "boundary_repeaters.tcl: pin [get_full_name $object] has no shape"
  }
  return [list $x $y]
}

# The pins and ports over the slew target, as {net_name {object ...}}: a
# bank's pins and output ports over TARGET, any other cell pin over its
# cell's own limit. The design-wide limit holds in this session alone;
# it is raised out of the way once the pins are read, so that cell pins
# keep their own limits. The test pins are freed as in shift mode.
proc bnd_pins_over {block target report} {
  set test_pins [get_ports -quiet {scan_en test_mode}]
  unset_case_analysis $test_pins
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set own [sta::redirect_string_end]
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set boundary [sta::redirect_string_end]
  set_max_transition 100000 [current_design]
  set_case_analysis 0 $test_pins

  set nets [dict create]
  foreach {text kind} [list $own cell $boundary boundary] {
    foreach line [split $text "\n"] {
      if {![string match "*(VIOLATED)*" $line]} {
        continue
      }
      if {[llength $line] != 5} {
        error "boundary_repeaters.tcl: unparsed slew line: $line"
      }
      set name [lindex $line 0]
      set object [get_pins -quiet $name]
      if {$object eq ""} {
        set object [get_ports -quiet $name]
        if {$object eq ""} {
          error "boundary_repeaters.tcl: no pin or port $name"
        }
        set net [get_nets $name]
      } else {
        set net [get_nets -of_objects $object]
        if {$kind eq "boundary" && ![[[[sta::sta_to_db_pin $object] getInst] getMaster] isBlock]} {
          continue
        }
      }
      set net_name [get_full_name $net]
      set objects [expr {[dict exists $nets $net_name] ? [dict get $nets $net_name] : {}}]
      if {[lsearch -exact [lmap o $objects {get_full_name $o}] $name] < 0} {
        lappend objects $object
      }
      dict set nets $net_name $objects
    }
  }
  return $nets
}

# The place of the cell or input port that drives NET_NAME, database units
proc bnd_driver_xy {block net_name} {
  set net [sta::sta_to_db_net [get_nets $net_name]]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    return [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      return [list [$box xMin] [$box yMin]]
    }
  }
  error "boundary_repeaters.tcl: net $net_name has no driver"
}

# Repeater chains for every net in NETS (from bnd_pins_over); returns the
# number of repeaters and writes one line a chain to HANDLE
proc bnd_insert_chains {block nets handle} {
  global bnd_segment bnd_cluster bnd_cell
  set dbu [$block getDbUnitsPerMicron]
  set boxes [bnd_macro_boxes $block]
  set count 0
  dict for {net_name objects} $nets {
    lassign [bnd_driver_xy $block $net_name] dx dy
    set loads {}
    foreach object $objects {
      lassign [bnd_pin_xy $block $object] x y
      lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $object]
    }
    set loads [lsort -integer -decreasing -index 0 $loads]
    while {[llength $loads]} {
      lassign [lindex $loads 0] far fx fy
      set group {}
      set rest {}
      foreach load $loads {
        lassign $load distance x y object
        if {abs($x - $fx) + abs($y - $fy) <= 2 * $bnd_cluster * $dbu} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set loads $rest
      set sx 0
      set sy 0
      set pins {}
      foreach load $group {
        lassign $load distance x y object
        incr sx $x
        incr sy $y
        lappend pins $object
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      set length [expr {double(abs($cx - $dx) + abs($cy - $dy)) / $dbu}]
      set stages [expr {max(1, int(ceil($length / $bnd_segment)))}]
      set names {}
      for {set k 0} {$k < $stages} {incr k} {
        set x [expr {round($cx + ($dx - $cx) * double($k) / $stages)}]
        set y [expr {round($cy + ($dy - $cy) * double($k) / $stages)}]
        lassign [bnd_free_spot $block $boxes $x $y] x y
        set repeater [insert_buffer -load_pins $pins -buffer_cell $bnd_cell \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name bndrep -net_name bndrep_net]
        set name [get_full_name $repeater]
        lappend names $name
        set pins [get_pins $name/A]
        incr count
      }
      puts $handle [format "chain %-24s %2d pins %6.1f um %d repeaters: %s" $net_name [llength $group] $length $stages [join $names " "]]
      flush $handle
    }
  }
  return $count
}
