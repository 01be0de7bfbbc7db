# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

source flow/open.tcl
read_db $build_dir/place.odb

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Chains by clock domain
# ---------------------------------------------------------------------------

# Chain numbers are those of the scan ports. The top's chains 0 to 15 run
# through the banks and are already joined to their ports.
switch $design {
  hag_bank {
    set chain_domains [dict create clk {0 1 2 3}]
  }
  huqin_hag {
    set chain_domains [dict create clk {16 17 18} apb_clk {19}]
  }
}

# Synchronizer flops stay out of the chains, so that no chain passes through
# or ends on a first stage. Their SI stays on D.
set excluded_pattern {^u_cdc\.u_\w+_sync\.stage[12]_q}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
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
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set flops [dict create]
set skipped 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp $excluded_pattern [$inst getName]]} {
    incr skipped
    continue
  }
  set domain [clock_root [$inst findITerm CLK]]
  if {![dict exists $chain_domains $domain]} {
    error "scan stitch: [$inst getName] is clocked from '$domain', which has no chain"
  }
  dict lappend flops $domain $inst
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------

# Each domain's flops are cut into vertical stripes, one per chain, and each
# stripe is walked in rows of band_height, left to right and back
set band_height 4.32

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set chains [dict create]
dict for {domain members} $flops {
  set numbers [dict get $chain_domains $domain]
  set by_x {}
  foreach inst $members {
    lassign [location $inst] x y
    lappend by_x [list $x $y $inst]
  }
  set by_x [lsort -real -index 0 $by_x]
  set count [llength $by_x]
  set stripes [llength $numbers]
  for {set index 0} {$index < $stripes} {incr index} {
    set first [expr {$index * $count / $stripes}]
    set last  [expr {($index + 1) * $count / $stripes - 1}]
    set keyed {}
    foreach entry [lrange $by_x $first $last] {
      lassign $entry x y inst
      set band [expr {int($y / $band_height)}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
    dict set chains [lindex $numbers $index] $ordered
  }
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

# Scan input: the port's net, or the output of its input buffer
proc scan_input_net {bterm} {
  set net [$bterm getNet]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
      return [[[$pin getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Scan output: the input pin of the buffer that drives the port
proc scan_output_pin {bterm} {
  set net [$bterm getNet]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set inst [$pin getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        error "scan stitch: [$bterm getName] is driven by [$inst getName], not a port buffer"
      }
      return [$inst findITerm A]
    }
  }
  error "scan stitch: [$bterm getName] has no driver"
}

set report [open $build_dir/reports/scan_chains.txt w]
puts $report "# written by flow/scan_stitch.tcl: chain, ports, length, then the flops from scan_in to scan_out"
dict for {number members} $chains {
  set in_bterm  [$block findBTerm "scan_in\[$number\]"]
  set out_bterm [$block findBTerm "scan_out\[$number\]"]
  set previous [scan_input_net $in_bterm]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }
  set tail [scan_output_pin $out_bterm]
  set old_net [$tail getNet]
  $tail disconnect
  $tail connect $previous

  # A tie cell left without loads is removed
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }

  puts $report "chain $number [$in_bterm getName] [$out_bterm getName] [llength $members]"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
  puts "scan stitch: chain $number, [llength $members] flops"
}
close $report
puts "scan stitch: $skipped synchronizer flops left out"

# ---------------------------------------------------------------------------
# Repair of the new scan nets
# ---------------------------------------------------------------------------

read_sdc $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use]
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement

set test_pins [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_pins
repair_design
set_case_analysis 0 $test_pins
detailed_placement
check_placement -verbose

global_connect
write_db $build_dir/scan.odb
