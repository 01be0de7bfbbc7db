# ============================================================================
# bank_floorplan.tcl : bank outline, SRAM row, pins and taps
# ============================================================================

source flow/open.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_func

source flow/scan_swap.tcl

# ============================================================================
# Outline from the starting utilization
# ============================================================================

set block [ord::get_db_block]
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_name} {
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set sram_count [llength $srams]

# The SRAMs stand in one band along the north edge. In that band only the
# pin-side halos and the south halo add to the SRAMs themselves: the backs of
# neighboring pairs abut, and the row ends and the north side lie on the core
# edge.
set blocked_area [expr {$sram_count * ($sram_width + $sram_halo) * ($sram_height + $sram_halo)}]
set core_needed  [expr {$blocked_area + $cell_area / $target_util}]

# Core width is twice the core height plus one margin, so that the die is 2:1
set core_height [expr {(-$core_margin + sqrt($core_margin * $core_margin + 2.0 * $core_needed)) / 2.0}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width  [expr {2.0 * $core_height + 2.0 * $core_margin}]

set channel [expr {($core_width - $sram_count * $sram_width) / ($sram_count / 2)}]
while {$channel < $min_channel} {
  set core_height [expr {$core_height + $row_height}]
  set core_width  [expr {2.0 * $core_height + 2.0 * $core_margin}]
  set channel     [expr {($core_width - $sram_count * $sram_width) / ($sram_count / 2)}]
}

set die_width  [expr {$core_width + 2.0 * $core_margin}]
set die_height [expr {$core_height + 2.0 * $core_margin}]
set core_right [expr {$core_margin + $core_width}]
set core_top   [expr {$core_margin + $core_height}]
set utilization [expr {$cell_area / ($core_width * $core_height - $blocked_area)}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# The core edges as snapped to the site grid
set core_box   [$block getCoreArea]
set core_right [ord::dbu_to_microns [$core_box xMax]]
set core_top   [ord::dbu_to_microns [$core_box yMax]]

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: cells %.1f um2, SRAMs with halos %.1f um2, utilization %.2f%%, pin channel %.3f um" \
  $cell_area $blocked_area [expr {100.0 * $utilization}] $channel]

# ============================================================================
# SRAM row
# ============================================================================

# Type and way come from the instance name (key, sum or count SRAM of a way)
set by_type [dict create key {} sum {} count {}]
foreach inst $srams {
  set name [$inst getName]
  if {![regexp -nocase {(key|sum|count)} $name -> type]} {
    error "SRAM $name: no key, sum or count in its name"
  }
  if {![regexp {(\d+)} $name -> way]} {
    error "SRAM $name: no way index in its name"
  }
  dict lappend by_type [string tolower $type] [list $way $name]
}

# Pairs by type, west to east: key SRAMs where the compare sits, then SUM and
# COUNT where the adders sit. In each pair the west SRAM is mirrored so that
# both pin edges face the channel between them.
set pair_width [expr {2.0 * $sram_width + $channel}]
set sram_y     [expr {floor(($core_top - $sram_height) / 0.048) * 0.048}]
set pair_index 0
set region_x   [dict create]
foreach type {key sum count} {
  set ways [lsort -integer -index 0 [dict get $by_type $type]]
  if {[llength $ways] % 2 != 0} {
    error "$type SRAMs: [llength $ways], not an even count"
  }
  set type_left [expr {$core_margin + $pair_index * $pair_width}]
  foreach {west east} $ways {
    set pair_left [expr {$core_margin + $pair_index * $pair_width}]
    set west_x [expr {round($pair_left / 0.002) * 0.002}]
    set east_x [expr {min(round(($pair_left + $sram_width + $channel) / 0.002) * 0.002, $core_right - $sram_width)}]
    place_macro -macro_name [lindex $west 1] -location [list $west_x $sram_y] -orientation MY
    place_macro -macro_name [lindex $east 1] -location [list $east_x $sram_y] -orientation R0
    incr pair_index
  }
  set type_right [expr {$core_margin + $pair_index * $pair_width}]
  dict set region_x $type [expr {($type_left + $type_right) / 2.0}]
}
foreach inst $srams {
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Pins
# ============================================================================

# All signal pins on the south edge, ordered by data flow: each bus stands in
# front of the SRAMs that it feeds or reads, and the clock at the middle
set pin_fields [list \
  key   {row_valid row_ready row_bucket row_part row_key out_key} \
  sum   {row_value out_sum} \
  count {row_bloom out_count out_bloom out_part out_group out_valid out_ready} \
  east  {ctl_flush ctl_occ_part sts_busy sts_frozen sts_occ_count scan_en scan_in scan_out}]
dict set region_x east [expr {$core_right - 10.0}]

set field_pins [dict create]
foreach {field buses} $pin_fields {
  set names {}
  foreach bus $buses {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $bus} {
        lappend bits [list 0 $name]
      } elseif {[regexp "^${bus}\\\[(\\d+)\\\]$" $name -> bit]} {
        lappend bits [list $bit $name]
      }
    }
    if {![llength $bits]} {
      error "pin field $field: no port $bus"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  dict set field_pins $field $names
}

set pin_y    [expr {$pin_length / 2.0}]
set middle   [expr {0.012 + round(($die_width / 2.0 - 0.012) / 0.048) * 0.048}]
set next_x   [expr {$core_margin + 1.0}]
foreach {field buses} $pin_fields {
  set names [dict get $field_pins $field]
  set span  [expr {[llength $names] * $pin_pitch}]
  set x     [expr {max($next_x, [dict get $region_x $field] - $span / 2.0)}]
  foreach name $names {
    if {$x > $middle - 1.0 && $x < $middle + 3.0} {
      set x [expr {$middle + 3.0}]
    }
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $pin_y] \
      -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
  set next_x [expr {$x + 2.0}]
}
if {$next_x > $core_right} {
  error "pins run past the core edge at x = $next_x"
}

place_pin -pin_name clk   -layer $pin_layer -location [list $middle $pin_y] \
  -pin_size [list 0.024 $pin_length] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer -location [list [expr {$middle + 1.92}] $pin_y] \
  -pin_size [list 0.024 $pin_length] -force_to_die_boundary

# ============================================================================
# Rows, taps and channels
# ============================================================================

tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# The tap command skips rows shorter than its minimum, which leaves the pin
# channels without taps. Each such row gets one tap at its west end.
set tap_lib [[ord::get_db] findMaster $tap_master]
set tapped_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lappend tapped_rows [lindex [$inst getLocation] 1],[lindex [$inst getLocation] 0]
  }
}
set added_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [$box yMin]
  set has_tap 0
  foreach entry $tapped_rows {
    lassign [split $entry ,] tap_y tap_x
    if {$tap_y == $row_y && $tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
      set has_tap 1
      break
    }
  }
  if {!$has_tap} {
    set tap [odb::dbInst_create $block $tap_lib "TAP_CHANNEL_$added_taps"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] $row_y
    $tap setPlacementStatus LOCKED
    incr added_taps
  }
}
puts "floorplan: $added_taps taps added in short rows"

# Soft blockages keep the global placer out of the pin channels, so that the
# channel stays free for wiring and for hold buffers added later
foreach inst $srams {
  if {[$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $sram_halo}]
  set x2 [expr {$x1 + $channel - 2.0 * $sram_halo}]
  set y1 [ord::dbu_to_microns [$box yMin]]
  set y2 [ord::dbu_to_microns [$box yMax]]
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}

# ============================================================================
# Save
# ============================================================================

set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "die_um              %.3f %.3f" $die_width $die_height]
puts $report [format "core_um             %.3f %.3f" $core_width $core_height]
puts $report [format "cell_area_um2       %.2f" $cell_area]
puts $report [format "sram_halo_area_um2  %.2f" $blocked_area]
puts $report [format "utilization_pct     %.2f" [expr {100.0 * $utilization}]]
puts $report [format "pin_channel_um      %.3f" $channel]
close $report

write_db $build_dir/floorplan.odb
