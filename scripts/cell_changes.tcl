# ============================================================================
# cell_changes.tcl : cells added, removed and resized by an ECO
# ============================================================================

proc stop {text} {
  puts "FAIL cell_changes: $text"
  exit 1
}

proc read_masters {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    stop "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    stop "$path holds no block"
  }
  set masters [dict create]
  foreach inst [[$chip getBlock] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

foreach name {FROZEN_ODB ECO_ODB CHANGES_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {FROZEN_ODB ECO_ODB} {
  if {![file isfile $::env($name)]} {
    stop "missing $name $::env($name)"
  }
}
set frozen [read_masters $::env(FROZEN_ODB)]
set eco    [read_masters $::env(ECO_ODB)]

# ---------------------------------------------------------------------------
# Changes by master
# ---------------------------------------------------------------------------

# Columns: added, removed, resized away from the master, resized to it
set table [dict create]
proc count {master column} {
  global table
  if {![dict exists $table $master]} {
    dict set table $master {0 0 0 0}
  }
  set row [dict get $table $master]
  lset row $column [expr {[lindex $row $column] + 1}]
  dict set table $master $row
}

dict for {name master} $frozen {
  if {![dict exists $eco $name]} {
    count $master 1
  } elseif {[dict get $eco $name] ne $master} {
    count $master 2
    count [dict get $eco $name] 3
  }
}
dict for {name master} $eco {
  if {![dict exists $frozen $name]} {
    count $master 0
  }
}

set totals {0 0 0 0}
set lines {}
lappend lines "# [string repeat = 76]"
lappend lines "# [file tail $::env(CHANGES_REPORT)] : cells added, removed and resized by the ECO"
lappend lines "# [string repeat = 76]"
lappend lines "# Written by scripts/cell_changes.tcl"
lappend lines "# frozen $::env(FROZEN_ODB), [dict size $frozen] instances"
lappend lines "# eco    $::env(ECO_ODB), [dict size $eco] instances"
lappend lines ""
lappend lines [format "%-32s %8s %8s %12s %10s" master added removed resized_from resized_to]
foreach master [lsort [dict keys $table]] {
  set row [dict get $table $master]
  lappend lines [format "%-32s %8d %8d %12d %10d" $master {*}$row]
  foreach column {0 1 2 3} {
    lset totals $column [expr {[lindex $totals $column] + [lindex $row $column]}]
  }
}
lappend lines [format "%-32s %8d %8d %12d %10d" total {*}$totals]

file mkdir [file dirname $::env(CHANGES_REPORT)]
set handle [open $::env(CHANGES_REPORT) w]
puts $handle [join $lines "\n"]
close $handle

puts [join [lrange $lines 7 end] "\n"]
puts "PASS cell_changes wrote $::env(CHANGES_REPORT)"
