# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed level
# ============================================================================

# Seen failing on tests/cases/floorplan_turned_sram.tcl, which turns one bank
# SRAM to R0: the orientation and pin-edge figures then miss. Seen failing on
# tests/cases/floorplan_turned_bank.tcl, which turns the top's bank 0 so that
# its pins face the south edge: the partition orientation figure then misses.

source flow/settings.tcl
suppress_message STA 1212

set stage $::env(CHECK_STAGE)
set database $build_dir/$stage.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database

# Open items of the project's own checks, by the first word of each row
set pending_keys {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend pending_keys $key
    }
  }
  close $handle
}

set misses 0
proc figure {name value} {
  puts [format "FIGURE %-32s %s" $name $value]
}

# A miss whose key stands in signoff/pending is reported as open and is not
# counted, so a listed miss stays visible without stopping the check
proc expect {condition text {key ""}} {
  global misses pending_keys
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $text"
  } elseif {$key ne "" && [lsearch -exact $pending_keys $key] >= 0} {
    puts "OPEN $text (signoff/pending: $key)"
  } else {
    puts "MISS $text"
    incr misses
  }
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}
proc box_area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

# ============================================================================
# Targets of the specification
# ============================================================================

switch $design {
  hag_bank {
    set spec_aspect  2.0
    set spec_util    53.0
    set spec_top     M5
  }
  huqin_hag {
    set spec_aspect  1.5
    set spec_util    52.0
    set spec_top     M7
    set spec_channel 12.0
  }
}
set util_tolerance 1.0
set slvt_limit     28.0

set limits [read [open signoff/$design.limits.toml]]
if {![regexp {top_layer\s*=\s*"(M\d)"} $limits -> locked_top]} {
  error "signoff/$design.limits.toml: no routing top_layer"
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ============================================================================
# Settings
# ============================================================================

expect {[lindex $signal_layers 1] eq $locked_top} "signal layers end at $locked_top (flow: [lindex $signal_layers 1])"
expect {[lindex $clock_layers 1] eq $locked_top} "clock layers end at $locked_top (flow: [lindex $clock_layers 1])"
expect {$locked_top eq $spec_top} "locked top layer is $spec_top"
expect {abs($spec_util - 100.0 * $target_util) < 0.01} "flow utilization target is $spec_util%" \
  floorplan_utilization_$design
expect {abs($aspect_ratio - $spec_aspect) < 0.001} "flow aspect ratio is $spec_aspect"

# ============================================================================
# Outline
# ============================================================================

set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect     [expr {$die_width / $die_height}]
figure die_um [format "%.3f x %.3f" $die_width $die_height]
figure aspect_ratio [format "%.4f" $aspect]
expect {abs($aspect - $spec_aspect) < 0.01} "outline is $spec_aspect:1"

# ============================================================================
# Cells, flavors and scan
# ============================================================================

set cell_area 0.0
set cells 0
set slvt 0
set scan_flops 0
set plain_flops 0
set async_flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  # Taps, fill and decap are no logic and stay out of the counts
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[string match DFFASRHQN* $name]} {
    incr async_flops
  } elseif {[string match DFF* $name]} {
    incr plain_flops
  }
}
set slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]
figure cells $cells
figure cell_area_um2 [format "%.2f" $cell_area]
figure slvt_pct [format "%.1f" $slvt_pct]
figure scan_flops $scan_flops
figure plain_flops $plain_flops
figure async_reset_flops $async_flops
expect {$slvt_pct <= $slvt_limit} "SLVT at most $slvt_limit% of cells"
expect {$scan_flops > 0 && $plain_flops == 0} "every flop without an asynchronous reset is a scan flop"

# The chains are stitched after placement, so until then each SI still joins
# its own D and the chain figure is the flop count
set unstitched 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm D] getNet]} {
    incr unstitched
  }
}
figure scan_flops_unstitched $unstitched

# ============================================================================
# Pins
# ============================================================================

set sides [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    dict lappend sides unplaced $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {[string compare -length 1 $layer M] == 0 && [string range $layer 1 end] > [string range $locked_top 1 end]} {
    dict lappend sides above_top_layer $name
  }
  if {[$box yMin] <= [$die yMin]} {
    dict lappend sides south $name
  } elseif {[$box yMax] >= [$die yMax]} {
    dict lappend sides north $name
  } elseif {[$box xMin] <= [$die xMin]} {
    dict lappend sides west $name
  } elseif {[$box xMax] >= [$die xMax]} {
    dict lappend sides east $name
  } else {
    dict lappend sides inside $name
  }
}
foreach side {south north west east inside unplaced above_top_layer} {
  figure pins_$side [expr {[dict exists $sides $side] ? [llength [dict get $sides $side]] : 0}]
}
expect {![dict exists $sides unplaced] && ![dict exists $sides inside]} "every signal pin lies on the die edge"
expect {![dict exists $sides above_top_layer]} "no pin above $locked_top"

# ============================================================================
# SRAMs, partitions and their keep-outs
# ============================================================================

set srams {}
set banks {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend srams $inst }
    hag_bank           { lappend banks $inst }
  }
}
figure srams [llength $srams]
figure partitions [llength $banks]

# Keep-outs: no row may reach into an SRAM grown by its halo, and once the
# cells are legal none may touch it either
set halo [ord::microns_to_dbu $sram_halo]
proc in_keepout {box srams halo} {
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      return 1
    }
  }
  return 0
}
set row_intruders 0
foreach row [$block getRows] {
  incr row_intruders [in_keepout [$row getBBox] $srams [expr {$halo - 1}]]
}
figure rows_in_sram_keepouts $row_intruders
expect {$row_intruders == 0} "no row within $sram_halo um of an SRAM"
if {$stage ne "place_global"} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    incr intruders [in_keepout [$inst getBBox] $srams $halo]
  }
  figure cells_in_sram_keepouts $intruders
  expect {$intruders == 0} "no standard cell within $sram_halo um of an SRAM"
}

# ============================================================================
# Level-specific floorplan
# ============================================================================

set core_area [box_area $core]
switch $design {
  hag_bank {
    # Utilization: scan-inserted standard cells over the core less the SRAMs
    # and their halos, measured at the floorplan before any repair
    set blocked 0.0
    set spans {}
    foreach sram $srams {
      set box [$sram getBBox]
      lappend spans [list [microns [$box xMin]] [microns [$box xMax]] [$sram getOrient]]
    }
    set spans [lsort -real -index 0 $spans]
    set sram_band [expr {$sram_height + $sram_halo}]
    foreach span $spans {
      set blocked [expr {$blocked + ($sram_width + $sram_halo) * $sram_band}]
    }
    set report [read [open $build_dir/reports/floorplan.txt]]
    regexp {cell_area_um2\s+([\d.]+)} $report -> start_area
    set start_util [expr {100.0 * $start_area / ($core_area - $blocked)}]
    set placed_util [expr {100.0 * $cell_area / ($core_area - $blocked)}]
    figure starting_utilization_pct [format "%.2f" $start_util]
    figure placed_utilization_pct [format "%.2f" $placed_util]
    expect {abs($start_util - $spec_util) <= $util_tolerance} "starting utilization within $util_tolerance of $spec_util%" \
      floorplan_utilization_$design

    # One row along the north edge, pairs of one type facing across a channel
    set top_edge [microns [$core yMax]]
    set in_row 1
    foreach sram $srams {
      if {$top_edge - [microns [[$sram getBBox] yMax]] > 0.1} {
        set in_row 0
      }
    }
    expect {$in_row} "SRAMs stand in one row along the north core edge"
    set faced 1
    set typed 1
    set channels {}
    set order {}
    foreach {west east} [lsort -real -index 0 [lmap sram $srams {list [microns [[$sram getBBox] xMin]] $sram}]] {
      set west_sram [lindex $west 1]
      set east_sram [lindex $east 1]
      if {[$west_sram getOrient] ne "MY" || [$east_sram getOrient] ne "R0"} {
        set faced 0
      }
      regexp -nocase {(key|sum|count)} [$west_sram getName] -> west_type
      regexp -nocase {(key|sum|count)} [$east_sram getName] -> east_type
      if {$west_type ne $east_type} {
        set typed 0
      }
      lappend order [string tolower $west_type]
      lappend channels [expr {[microns [[$east_sram getBBox] xMin]] - [microns [[$west_sram getBBox] xMax]]}]
    }
    figure sram_pairs [join $order ,]
    figure pin_channel_um [format "%.3f" [tcl::mathfunc::min {*}$channels]]
    expect {$faced} "each pair is MY then R0, pin edges facing"
    expect {$typed} "each pair holds one SRAM type"
    expect {$order eq [lsort -command {apply {{a b} {expr {[lsearch {key sum count} $a] - [lsearch {key sum count} $b]}}}} $order]} "key pairs west of SUM pairs west of COUNT pairs"
    expect {[tcl::mathfunc::min {*}$channels] >= $min_channel} "pin channels at least $min_channel um"

    expect {[llength [dict keys $sides]] == 1 && [dict exists $sides south]} "all signal pins on the south edge"
    set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
    set clock_x [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
    figure clock_pin_x_um [format "%.3f" $clock_x]
    expect {abs($clock_x - $die_width / 2.0) < 0.1 * $die_width} "clock pin near the middle of the pin edge"
  }

  huqin_hag {
    # Utilization: everything the top core holds, flat, over the top core
    set bank_report [read [open build/hag_bank/reports/floorplan.txt]]
    regexp {cell_area_um2\s+([\d.]+)} $bank_report -> bank_cells
    set report [read [open $build_dir/reports/floorplan.txt]]
    regexp {cell_area_um2\s+([\d.]+)} $report -> start_area
    set bank_srams [expr {12 * [llength $banks]}]
    set sram_area [expr {($bank_srams + [llength $srams]) * $sram_width * $sram_height}]
    set flat [expr {$start_area + [llength $banks] * $bank_cells + $sram_area}]
    set start_util [expr {100.0 * $flat / $core_area}]
    figure starting_utilization_pct [format "%.2f" $start_util]
    figure top_cells_over_core_pct [format "%.2f" [expr {100.0 * $start_area / $core_area}]]
    figure srams_flat [expr {$bank_srams + [llength $srams]}]
    expect {abs($start_util - $spec_util) <= $util_tolerance} "flat starting utilization within $util_tolerance of $spec_util%" \
      floorplan_utilization_$design

    # Partitions: two rows facing the strip, channels at most 12 um
    set named [dict create]
    foreach bank $banks {
      regexp {(\d+)} [$bank getName] -> index
      dict set named $index $bank
    }
    # A south bank's pins face north when it is flipped about the x axis
    # (MX, or R180 when also mirrored about the y axis); a north bank keeps
    # its pins south (R0, or MY when mirrored)
    set oriented 1
    foreach index {0 1} {
      if {[[dict get $named $index] getOrient] ni {MX R180}} { set oriented 0 }
    }
    foreach index {2 3} {
      if {[[dict get $named $index] getOrient] ni {R0 MY}} { set oriented 0 }
    }
    expect {$oriented} "banks 0 and 1 (MX or R180) on the south and banks 2 and 3 (R0 or MY) on the north, pin edges facing the strip"
    set gap_south [expr {[microns [[[dict get $named 1] getBBox] xMin]] - [microns [[[dict get $named 0] getBBox] xMax]]}]
    set gap_north [expr {[microns [[[dict get $named 3] getBBox] xMin]] - [microns [[[dict get $named 2] getBBox] xMax]]}]
    figure partition_channel_um [format "%.3f %.3f" $gap_south $gap_north]
    expect {max($gap_south, $gap_north) <= $spec_channel} "channels between partitions at most $spec_channel um"
    set strip_bottom [microns [[[dict get $named 0] getBBox] yMax]]
    set strip_top    [microns [[[dict get $named 2] getBBox] yMin]]
    figure strip_um [format "%.3f to %.3f" $strip_bottom $strip_top]
    set in_strip 1
    foreach sram $srams {
      set box [$sram getBBox]
      if {[microns [$box yMin]] < $strip_bottom || [microns [$box yMax]] > $strip_top} {
        set in_strip 0
      }
    }
    expect {$in_strip} "bloom SRAMs inside the strip"

    set stream_side 1
    set west_side 1
    foreach {side names} $sides {
      foreach name $names {
        set stream [regexp {^(s_axis|m_axis)_} $name]
        if {$stream && $side ne "south"} { set stream_side 0 }
        if {!$stream && $side ne "west"} { set west_side 0 }
      }
    }
    expect {$stream_side} "both streams on the south edge"
    expect {$west_side} "APB, clock, reset, interrupt and scan on the west edge"
  }
}

# ============================================================================
# Power grid layers
# ============================================================================

set limits_supply ""
regexp {top_supply_layer\s*=\s*"(M\d)"} $limits -> limits_supply
set highest 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
  }
}
figure highest_supply_layer M$highest
expect {"M$highest" eq $limits_supply} "supply grid ends on $limits_supply"

puts "FIGURE misses $misses"
if {$misses} {
  puts "FAIL $design floorplan check: $misses misses"
  exit 1
}
puts "PASS $design floorplan check"
