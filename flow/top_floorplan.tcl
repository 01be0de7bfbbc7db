# ============================================================================
# top_floorplan.tcl : top outline, partitions, bloom SRAMs, pins and taps
# ============================================================================

source flow/open.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_lef build/hag_bank/views/hag_bank.lef
read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_func

source flow/scan_swap.tcl

# ============================================================================
# Outline from the flat starting utilization
# ============================================================================

set block [ord::get_db_block]
set banks {}
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    hag_bank           { lappend banks $inst }
    fakeregfile_128x64 { lappend srams $inst }
    default {
      set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width  [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# The top core holds its own cells, every partition's cells and all SRAMs
set bank_report [read [open build/hag_bank/reports/floorplan.txt]]
regexp {cell_area_um2\s+([\d.]+)} $bank_report -> bank_cells
set sram_total [expr {[llength $srams] + 12 * [llength $banks]}]
set flat_area  [expr {$cell_area + [llength $banks] * $bank_cells + $sram_total * $sram_width * $sram_height}]
set core_needed [expr {$flat_area / $target_util}]

# Die width is 1.5 times die height; solve for the core height
set a $aspect_ratio
set b [expr {-2.0 * $core_margin * ($aspect_ratio + 1.0)}]
set c [expr {4.0 * $core_margin * $core_margin - $core_needed}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_height [expr {ceil(($die_height - 2.0 * $core_margin) / $row_height) * $row_height}]

# The partitions and a strip that holds a bloom SRAM must fit
set min_strip [expr {$sram_height + 2.0 * $strip_margin}]
while {1} {
  set die_height [expr {$core_height + 2.0 * $core_margin}]
  set die_width  [expr {round($aspect_ratio * $die_height * 1000.0) / 1000.0}]
  set core_width [expr {$die_width - 2.0 * $core_margin}]
  if {$core_width >= 2.0 * $bank_width + $bank_gap + 1.0 && $core_height >= 2.0 * $bank_height + $min_strip} {
    break
  }
  set core_height [expr {$core_height + $row_height}]
}
set core_right [expr {$core_margin + $core_width}]
set core_top   [expr {$core_margin + $core_height}]
set utilization [expr {$flat_area / ($core_width * $core_height)}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# The core edges as snapped to the site grid
set core_box   [$block getCoreArea]
set core_right [ord::dbu_to_microns [$core_box xMax]]
set core_top   [ord::dbu_to_microns [$core_box yMax]]

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: top cells %.1f um2, flat %.1f um2, utilization %.2f%%" \
  $cell_area $flat_area [expr {100.0 * $utilization}]]

# ============================================================================
# Partitions
# ============================================================================

# Two rows with the strip between them, each row centred on the core with
# the channel between its banks in the middle, and each bank flush with the
# core's north or south edge. Every pin edge faces the strip: banks 0 and 1
# are flipped about the x axis (pins north), banks 2 and 3 keep R0 (pins
# south). Banks 0 and 2 on the west are also mirrored about the y axis, so
# that their bloom pin fields, and with them their bloom SRAMs, lie at the
# west end of the strip as those of banks 1 and 3 lie at its east end. The
# middle of the strip then keeps its full height for the traffic between
# its halves (top run 13 overflowed where that traffic passed a column of
# SRAMs there). Origins of unmirrored banks are kept on a 0.432 um grid,
# the common multiple of the site and the M4 and M5 pitches; a mirrored
# bank's pins lie at its origin plus its width less their own offset, so
# its origin is moved onto the M5 track grid instead. Either way every copy
# has its pins on the top's tracks.
set grid 0.432
set m5_pitch  0.048
set m5_offset 0.012
proc mirrored_origin {x width} {
  global m5_pitch m5_offset
  # Pins at local offset + k * pitch land at x + width - offset - k * pitch
  set shift [expr {fmod($width - 2.0 * $m5_offset, $m5_pitch)}]
  return [expr {round(($x + $shift) / $m5_pitch) * $m5_pitch - $shift}]
}
set core_middle [expr {($core_margin + $core_right) / 2.0}]
set west_x  [expr {floor(($core_middle - $bank_gap / 2.0 - $bank_width) / $grid + 1e-6) * $grid}]
set west_x  [mirrored_origin $west_x $bank_width]
set east_x  [expr {ceil(($core_middle + $bank_gap / 2.0) / $grid - 1e-6) * $grid}]
set south_y [expr {ceil($core_margin / $grid - 1e-6) * $grid}]
set north_y [expr {floor(($core_top - $bank_height) / $grid + 1e-6) * $grid}]
set bank_places [dict create \
  0 [list $west_x $south_y R180] \
  1 [list $east_x $south_y MX] \
  2 [list $west_x $north_y MY] \
  3 [list $east_x $north_y R0]]
foreach bank $banks {
  regexp {(\d+)} [$bank getName] -> index
  lassign [dict get $bank_places $index] x y orient
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient -exact
  $bank setPlacementStatus FIRM
}
set channel [expr {$east_x - $west_x - $bank_width}]
if {$channel > $max_channel} {
  error "partition channel $channel um is wider than $max_channel um"
}
set strip_bottom [expr {$south_y + $bank_height}]
set strip_top    $north_y
puts [format "floorplan: partition channel %.3f um, strip %.3f to %.3f um" $channel $strip_bottom $strip_top]

# ============================================================================
# Bloom SRAMs
# ============================================================================

# Each bank's pair stands in the strip in front of that bank's out_bloom
# pins, where its spilled keys and flushed groups leave. Banks 0 and 2 share
# a column of the die, so bank 0's pair goes west of bank 2's, and likewise
# banks 1 and 3. The column of two pairs is centred on the pin field and
# kept 2 um inside the core edges.
set bloom_sum 0.0
set bloom_pins 0
foreach mterm [$bank_master getMTerms] {
  if {[string match out_bloom* [$mterm getName]]} {
    set box [$mterm getBBox]
    set bloom_sum [expr {$bloom_sum + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    incr bloom_pins
  }
}
set bloom_field [expr {$bloom_sum / $bloom_pins}]
set bloom_channel $min_channel
set pair_width [expr {2.0 * $sram_width + $bloom_channel}]
set sram_y [expr {floor((($strip_bottom + $strip_top - $sram_height) / 2.0) / 0.048) * 0.048}]

set by_bank [dict create]
foreach sram $srams {
  if {![regexp {bloom(\d+)} [$sram getName] -> index]} {
    error "SRAM [$sram getName]: not a bloom array of a bank"
  }
  dict lappend by_bank $index $sram
}
dict for {index pair} $by_bank {
  lassign [dict get $bank_places $index] bank_x bank_y orient
  if {$orient in {R180 MY}} {
    set field_x [expr {$bank_x + $bank_width - $bloom_field}]
  } else {
    set field_x [expr {$bank_x + $bloom_field}]
  }
  set column_left [expr {max($core_margin + 2.0, min($field_x - $pair_width - 1.0, $core_right - 2.0 * $pair_width - 2.0))}]
  if {$index < 2} {
    set pair_left $column_left
  } else {
    set pair_left [expr {$column_left + $pair_width + 2.0}]
  }
  lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pair] west east
  place_macro -macro_name [$west getName] -location [list [expr {floor($pair_left / 0.002) * 0.002}] $sram_y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list [expr {floor(($pair_left + $sram_width + $bloom_channel) / 0.002) * 0.002}] $sram_y] -orientation R0 -exact
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
}

# ============================================================================
# Pins
# ============================================================================

# Streams on the south edge in the stream fabric's order, on M7 so that they
# cross banks 0 and 1 without touching the partitions' layers
set stream_pins {}
set handle [open $stream_order]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend stream_pins "$bus\[$bit\]"
    }
  } else {
    lappend stream_pins $line
  }
}
close $handle

# A stream net runs north over a partition on M7 alone, so no pin may sit
# under one of the top's M7 strap pairs or feed pairs, whose edges are taken
# from the power grid's settings. A pin that would is moved east past the
# pair.
set m7_first [expr {$core_margin + 1.0 - $m7_strap_width / 2.0}]
set m7_pair  [expr {2.0 * $m7_strap_width + 0.128}]
set m7_keep  0.080
set feed_pairs {}
foreach bank $banks {
  lappend feed_pairs [expr {([[$bank getBBox] xMin] + [[$bank getBBox] xMax]) / 2000.0}]
}
set feed_pairs [lsort -real -unique $feed_pairs]
set feed_half  [expr {$feed_width + $feed_spacing / 2.0 + $m7_keep}]
proc stream_slot {x} {
  global m7_first m7_pair m7_keep m7_strap_pitch feed_pairs feed_half
  set x [expr {0.016 + round(($x - 0.016) / 0.064) * 0.064}]
  set offset [expr {fmod($x - $m7_first + $m7_keep, $m7_strap_pitch)}]
  if {$offset < 0.0} {
    set offset [expr {$offset + $m7_strap_pitch}]
  }
  if {$offset < $m7_pair + 2.0 * $m7_keep} {
    set x [expr {$x + $m7_pair + 2.0 * $m7_keep - $offset}]
    set x [expr {0.016 + ceil(($x - 0.016) / 0.064 - 1e-6) * 0.064}]
  }
  foreach centre $feed_pairs {
    if {$x > $centre - $feed_half && $x < $centre + $feed_half} {
      set x [expr {0.016 + ceil(($centre + $feed_half - 0.016) / 0.064 - 1e-6) * 0.064}]
      return [stream_slot $x]
    }
  }
  return $x
}

# The span with pairs skipped sets the start, so that the field is centred
set x 0.0
foreach name $stream_pins {
  set x [expr {[stream_slot $x] + $pin_pitch_ns}]
}
set x [expr {($die_width - $x) / 2.0}]
foreach name $stream_pins {
  if {[$block findBTerm $name] eq "NULL"} {
    error "stream order: no port $name"
  }
  set x [stream_slot $x]
  place_pin -pin_name $name -layer $pin_layer_ns -location [list $x [expr {$pin_length / 2.0}]] \
    -pin_size [list 0.032 $pin_length] -force_to_die_boundary
  set x [expr {$x + $pin_pitch_ns}]
}

# APB, clocks, resets, interrupt and scan on the west edge, facing the strip.
# The clocks and resets sit at the strip's middle, where the trees start.
set west_pins {}
foreach pattern {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_prdata* apb_pready apb_pslverr irq
                 apb_clk apb_rst_n clk rst_n test_mode scan_en scan_in* scan_out*} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && $name ni $west_pins} {
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend bits [list $bit $name]
    }
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend west_pins [lindex $bit 1]
  }
}
set strip_middle [expr {($strip_bottom + $strip_top) / 2.0}]
set y [expr {$strip_middle - [lsearch $west_pins clk] * $pin_pitch_we}]
set y [expr {max($y, $strip_bottom + 1.0)}]
foreach name $west_pins {
  set y [expr {0.016 + round(($y - 0.016) / 0.064) * 0.064}]
  place_pin -pin_name $name -layer $pin_layer_we -location [list [expr {$pin_length / 2.0}] $y] \
    -pin_size [list $pin_length 0.032] -force_to_die_boundary
  set y [expr {$y + $pin_pitch_we}]
}
if {$y > $strip_top} {
  error "west pins run past the strip at y = $y"
}

# ============================================================================
# Rows, taps and keep-outs
# ============================================================================

# No top cell can sit over or beside a partition, so only the strip keeps
# its rows, one halo away from the partitions' pin edges
set row_bottom [expr {$strip_bottom + $sram_halo}]
set row_top    [expr {$strip_top - $sram_halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y1 [ord::dbu_to_microns [$box yMin]]
  set y2 [ord::dbu_to_microns [$box yMax]]
  if {$y1 < $row_bottom || $y2 > $row_top} {
    odb::dbRow_destroy $row
  }
}
create_blockage -region [list $core_margin $core_margin $core_right $row_bottom]
create_blockage -region [list $core_margin $row_top $core_right $core_top]

tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# Soft blockages keep the global placer out of the bloom pin channels
foreach sram $srams {
  if {[$sram getOrient] ne "MY"} {
    continue
  }
  set box [$sram getBBox]
  set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $sram_halo}]
  set x2 [expr {$x1 + $bloom_channel - 2.0 * $sram_halo}]
  create_blockage -region [list $x1 [ord::dbu_to_microns [$box yMin]] $x2 [ord::dbu_to_microns [$box yMax]]] -soft
}

# ============================================================================
# Save
# ============================================================================

set strip_area [expr {$core_width * ($row_top - $row_bottom) - [llength $srams] * ($sram_width + $sram_halo) * ($sram_height + 2.0 * $sram_halo)}]
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "die_um              %.3f %.3f" $die_width $die_height]
puts $report [format "core_um             %.3f %.3f" $core_width $core_height]
puts $report [format "cell_area_um2       %.2f" $cell_area]
puts $report [format "flat_area_um2       %.2f" $flat_area]
puts $report [format "utilization_pct     %.2f" [expr {100.0 * $utilization}]]
puts $report [format "strip_density_pct   %.2f" [expr {100.0 * $cell_area / $strip_area}]]
puts $report [format "partition_gap_um    %.3f" $channel]
close $report

write_db $build_dir/floorplan.odb
