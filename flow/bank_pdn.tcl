# ============================================================================
# bank_pdn.tcl : bank rails, SRAM straps and M6 power pins
# ============================================================================

source flow/open.tcl
read_db $build_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard-cell grid, with the M6 straps as the bank's power pins
# ---------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# SRAMs: M5 straps across their M4 supply pins
# ---------------------------------------------------------------------------

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_name \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width $m5_strap_width -spacing 0.072 -pitch 2.160 -offset 0.540
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ---------------------------------------------------------------------------
# Pin channels: copies of their strap pairs over the upper SRAM row
# ---------------------------------------------------------------------------

# The SRAM clock buffers stand in the pin channels' top rows, where one or
# two M5 pairs fed each rail and bank run 13 read 0.64% of drop. Each
# channel's first pair is copied with its via stacks into free tracks beside
# it, over the upper part of the SRAM row only: full-length pairs overflowed
# the channels' mouths in global route.
set block [ord::get_db_block]
set pin_edges {}
set sram_bottom 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_name} {
    continue
  }
  set box [$inst getBBox]
  set sram_bottom [expr {min($sram_bottom, [$box yMin])}]
  switch [$inst getOrient] {
    R0 - MX   { lappend pin_edges [list [$box xMin] left] }
    MY - R180 { lappend pin_edges [list [$box xMax] right] }
  }
}
set pin_edges [lsort -integer -index 0 $pin_edges]
set cut_y     [expr {$sram_bottom + [ord::microns_to_dbu $channel_strap_reach]}]
set halo      [ord::microns_to_dbu $sram_halo]
set clearance [ord::microns_to_dbu 0.200]
set step      [ord::microns_to_dbu 0.048]

set channels 0
set copies   0
foreach edge [lrange $pin_edges 0 end-1] next [lrange $pin_edges 1 end] {
  if {[lindex $edge 1] ne "right" || [lindex $next 1] ne "left"} {
    continue
  }
  set left  [expr {[lindex $edge 0] + $halo}]
  set right [expr {[lindex $next 0] - $halo}]

  # Straps and stacks of the channel above the cut
  set straps {}
  set shapes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] < $left || [$box xMax] > $right || [$box yMax] <= $cut_y} {
          continue
        }
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
        lappend shapes [list $swire $box]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  if {[llength $straps] < 2} {
    error "pin channel at [ord::dbu_to_microns $left] um holds no M5 pair"
  }
  set pair_left  [lindex $straps 0 0]
  set pair_right [lindex $straps 1 1]

  # Copies of the first pair, each placed as far as it can be from the pairs
  # already there, so that the rows between them get the shortest rails
  set width   [expr {$pair_right - $pair_left}]
  set centers {}
  foreach strap $straps {
    lappend centers [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
  }
  set shifts {}
  while {[llength $shifts] < $channel_strap_copies} {
    set best_dx   ""
    set best_room -1
    for {set dx [expr {$left - $pair_left}]} {$dx <= $right - $pair_right} {incr dx $step} {
      set center [expr {$pair_left + $dx + $width / 2}]
      set room 1e12
      foreach other $centers {
        set room [expr {min($room, abs($center - $other))}]
      }
      if {$room > $best_room} {
        set best_room $room
        set best_dx   $dx
      }
    }
    if {$best_room < $width + $clearance} {
      error "pin channel at [ord::dbu_to_microns $left] um has room for [llength $shifts] strap copies"
    }
    lappend shifts  $best_dx
    lappend centers [expr {$pair_left + $best_dx + $width / 2}]
  }

  # Copies: the straps from the cut up, and every stack above it
  foreach dx $shifts {
    foreach shape $shapes {
      lassign $shape swire box
      if {[$box xMin] < $pair_left || [$box xMax] > $pair_right} {
        continue
      }
      if {[$box isVia]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2 + $dx}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y <= $cut_y} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {max([$box yMin], $cut_y)}] \
          [expr {[$box xMax] + $dx}] [$box yMax] STRIPE
      }
      incr copies
    }
  }
  incr channels
}
puts "pin channels $channels, strap shapes copied $copies"

# ---------------------------------------------------------------------------
# Checks and save
# ---------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_db $build_dir/pdn.odb
