# ============================================================================
# check_sram_match.tcl : SRAM places and pins, ECO against frozen
# ============================================================================

# Seen failing on tests/cases/sram_moved.tcl, which moves one SRAM of the
# frozen database by 1 um (make sram-check-case).

set sram_master fakeregfile_128x64
if {[info exists ::env(SRAM_MASTER)]} {
  set sram_master $::env(SRAM_MASTER)
}

proc stop {text} {
  puts "FAIL check_sram_match: $text"
  exit 1
}

proc read_srams {path} {
  global sram_master
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    stop "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    stop "$path holds no block"
  }
  set block [$chip getBlock]
  set microns [$block getDbUnitsPerMicron]
  set srams [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set pins [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "(none)" : [$net getName]}]
      dict set pins [[$iterm getMTerm] getName] $net_name
    }
    lassign [$inst getLocation] x y
    set place [format "(%.3f, %.3f)" [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
    dict set srams [$inst getName] [list $place [$inst getOrient] $pins]
  }
  return $srams
}

# ---------------------------------------------------------------------------
# Both databases
# ---------------------------------------------------------------------------

foreach name {FROZEN_ODB ECO_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  if {![file isfile $::env($name)]} {
    stop "missing $name $::env($name)"
  }
}
set frozen [read_srams $::env(FROZEN_ODB)]
set eco    [read_srams $::env(ECO_ODB)]
puts "note: frozen $::env(FROZEN_ODB), [dict size $frozen] instances of $sram_master"
puts "note: eco    $::env(ECO_ODB), [dict size $eco] instances of $sram_master"
if {[dict size $frozen] == 0} {
  stop "the frozen database holds no $sram_master"
}

# ---------------------------------------------------------------------------
# Instance by instance
# ---------------------------------------------------------------------------

set failed 0
foreach name [lsort [dict keys $frozen]] {
  lassign [dict get $frozen $name] place orient pins
  if {![dict exists $eco $name]} {
    puts "FAIL sram $name is missing from the ECO database"
    incr failed
    continue
  }
  lassign [dict get $eco $name] eco_place eco_orient eco_pins
  set faults {}
  if {$eco_place ne $place} {
    lappend faults "moved from $place to $eco_place"
  }
  if {$eco_orient ne $orient} {
    lappend faults "turned from $orient to $eco_orient"
  }
  set changed {}
  dict for {pin net} $pins {
    set eco_net [expr {[dict exists $eco_pins $pin] ? [dict get $eco_pins $pin] : "(no pin)"}]
    if {$eco_net ne $net} {
      lappend changed "$pin $net to $eco_net"
    }
  }
  if {[llength $changed] > 0} {
    lappend faults "[llength $changed] pins on other nets ([join [lrange $changed 0 4] {, }])"
  }
  if {[llength $faults] > 0} {
    puts "FAIL sram $name [join $faults {; }]"
    incr failed
  } else {
    puts "PASS sram $name $place $orient, [dict size $pins] pins"
  }
}
foreach name [lsort [dict keys $eco]] {
  if {![dict exists $frozen $name]} {
    puts "FAIL sram $name is not in the frozen database"
    incr failed
  }
}

if {$failed > 0} {
  puts "FAIL check_sram_match: $failed of [dict size $frozen] SRAMs differ"
  exit 1
}
puts "PASS check_sram_match [dict size $frozen] SRAMs"
