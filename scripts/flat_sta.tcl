# ============================================================================
# flat_sta.tcl : flat timing across the hierarchy, one corner
# ============================================================================

# Seen failing on tests/cases/flat_sta_spefs_without_u_bank3.txt, a bank
# SPEF list without u_bank3, which stops the run before any SPEF is read,
# and on tests/cases/hag_bank_shift_scan_en_held.sdc, whose shift mode
# times no path from scan_en.

sta::set_thread_count 4
suppress_msg 1212

if {![info exists run_name]} {
  set run_name flat_sta
}

# A setting from the environment, or its default when unset or empty
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc figure {name value} {
  puts [format "FIGURE %-44s %s" $name $value]
}

set misses 0
proc expect {condition text} {
  global misses
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $text"
  } else {
    puts "MISS $text"
    incr misses
  }
}

# An input that cannot be read ends the run at once
proc stop {text} {
  puts "FAIL $::run_name $::level $::mode $::corner: $text"
  exit 1
}

# ============================================================================
# Level, mode and corner
# ============================================================================

set level  [setting STA_LEVEL huqin_hag]
set mode   [setting STA_MODE func]
set corner [setting STA_CORNER SS]
if {$level ni {hag_bank huqin_hag}} {
  stop "STA_LEVEL must be hag_bank or huqin_hag"
}
if {$mode ni {func shift}} {
  stop "STA_MODE must be func or shift"
}

set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3}

set report_dir [setting STA_OUT build/$run_name]/${level}_${mode}_$corner
file mkdir $report_dir

# ============================================================================
# Kit
# ============================================================================

# The Liberty list is the flow's own. Its settings are read as the bank's,
# since the top's settings need the bank's clock report, and they reuse the
# name corner, so the chosen corner is kept aside while they are read.
set chosen_corner $corner
set ::env(DESIGN)       hag_bank
set ::env(BUILD_DIR)    build/$level
set ::env(RTL_FILES)    ""
set ::env(FLOW_THREADS) 4
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/settings.tcl
set corner $chosen_corner

if {![dict exists $corner_libs $corner]} {
  stop "no Liberty for corner $corner (flow/settings.tcl has [dict keys $corner_libs])"
}

# Standard cells first: they set the session's units (ps, fF), and the
# SRAM's Liberty is in ns and pF
set liberty_files [concat [dict get $corner_libs $corner] [list $sram_lib]]
foreach lib $liberty_files {
  if {![file readable $lib]} {
    stop "Liberty $lib is missing"
  }
  read_liberty $lib
}
set read_files $liberty_files

# ============================================================================
# Layout files
# ============================================================================

# The sign-off run's export and extraction where they exist for this
# corner, otherwise the flow's routed netlist and its one RC set. A flow
# result written after the sign-off run is newer layout, so it wins.
proc layout_files {name} {
  set signoff_dir build/signoff/$name
  set netlist $signoff_dir/layout/final.v
  set spef    $signoff_dir/parasitics/$::corner.spef
  set flow    [list build/$name/final.v build/$name/final.spef]
  if {![file exists $netlist] || ![file exists $spef]} {
    return $flow
  }
  if {[file exists [lindex $flow 0]] && [file mtime [lindex $flow 0]] > [file mtime $netlist]} {
    puts "note: [lindex $flow 0] is newer than $netlist, so the flow's files are read"
    return $flow
  }
  return [list $netlist $spef]
}

lassign [layout_files hag_bank] bank_netlist bank_spef
set bank_netlist [setting BANK_NETLIST $bank_netlist]
set bank_spef    [setting BANK_SPEF $bank_spef]
set inputs [list $bank_netlist]
if {$level eq "huqin_hag"} {
  lassign [layout_files huqin_hag] top_netlist top_spef
  set top_netlist [setting TOP_NETLIST $top_netlist]
  set top_spef    [setting TOP_SPEF $top_spef]
  lappend inputs $top_netlist
}
set sdc [setting STA_SDC constraints/${level}_$mode.sdc]
lappend inputs $sdc
foreach path $inputs {
  if {![file readable $path]} {
    stop "$path is missing"
  }
}

# ============================================================================
# Netlists
# ============================================================================

read_verilog $bank_netlist
lappend read_files $bank_netlist
if {$level eq "hag_bank"} {
  link_design hag_bank
} else {
  read_verilog $top_netlist
  lappend read_files $top_netlist
  link_design huqin_hag

  set linked {}
  foreach instance [get_cells *] {
    if {[get_property $instance ref_name] ne "hag_bank"} {
      continue
    }
    lappend linked [get_full_name $instance]
    if {![get_property $instance is_hierarchical]} {
      stop "[get_full_name $instance] is a black box, not the bank's netlist"
    }
  }
  if {[lsort $linked] ne $bank_instances} {
    stop "the top holds hag_bank as {[lsort $linked]}, not {$bank_instances}"
  }
}

# Cells that link without Liberty become black boxes and drop out of timing.
# Only the kit's physical cells, which have no signal pins, may do so.
set masters [dict create]
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical]} {
    dict set masters [get_property $instance ref_name] 1
  }
}
foreach master [dict keys $masters] {
  if {![llength [get_lib_cells -quiet */$master]] && ![string match {TAPCELL_*} $master]
      && ![string match {FILLER*} $master] && ![string match {DECAP*} $master]} {
    stop "$master has no Liberty in the $corner kit and would be a black box"
  }
}

# ============================================================================
# Parasitics
# ============================================================================

# Bank copies and their SPEF files: every copy takes the bank's SPEF, unless
# BANK_SPEF_LIST names a file of lines "instance spef"
set bank_spefs [dict create]
if {$level eq "huqin_hag"} {
  set spef_list [setting BANK_SPEF_LIST ""]
  if {$spef_list eq ""} {
    foreach instance $bank_instances {
      dict set bank_spefs $instance $bank_spef
    }
  } else {
    if {![file readable $spef_list]} {
      stop "SPEF list $spef_list is missing"
    }
    set handle [open $spef_list]
    foreach line [split [read $handle] "\n"] {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      if {[llength $line] != 2} {
        stop "$spef_list: unparsed line '$line'"
      }
      lassign $line instance path
      if {$instance ni $bank_instances} {
        stop "$spef_list names $instance, which is no bank copy"
      }
      if {[dict exists $bank_spefs $instance]} {
        stop "$spef_list names $instance twice"
      }
      dict set bank_spefs $instance $path
    }
    close $handle
  }
  foreach instance $bank_instances {
    if {![dict exists $bank_spefs $instance]} {
      stop "no SPEF for $instance in [setting BANK_SPEF_LIST {the default list}]"
    }
  }
}

set spef_files [expr {$level eq "huqin_hag" ? [concat [list $top_spef] [dict values $bank_spefs]] : [list $bank_spef]}]
foreach path $spef_files {
  if {![file readable $path]} {
    stop "SPEF $path is missing"
  }
}

# The top's SPEF is read first. Each bank's reader adds the inner part of a
# boundary net to the network of the top's net, and a later read of the top
# would start those networks anew.
if {$level eq "hag_bank"} {
  if {[catch {read_spef $bank_spef} message]} {
    stop "$bank_spef: $message"
  }
  lappend read_files $bank_spef
} else {
  if {[catch {read_spef $top_spef} message]} {
    stop "$top_spef: $message"
  }
  lappend read_files $top_spef
  dict for {instance path} $bank_spefs {
    if {[catch {read_spef -path $instance $path} message]} {
      stop "$path for $instance: $message"
    }
    lappend read_files "$path -path $instance"
  }
}

# ============================================================================
# Annotation
# ============================================================================

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set section ""
set unannotated {}
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    set unannotated_count $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    set partial_count $count
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    lappend $section $name
  } elseif {[regexp {^  \S} $line] || [string trim $line] eq ""} {
    continue
  } else {
    stop "report_parasitic_annotation: unparsed line '$line'"
  }
}
if {![info exists unannotated_count] || ![info exists partial_count]} {
  stop "report_parasitic_annotation gave no driver counts"
}
if {[llength $unannotated] != $unannotated_count || [llength $partial] != $partial_count} {
  stop "report_parasitic_annotation listed other drivers than it counted"
}

# Region of a pin: the top or the bank copy that holds it
proc region {name} {
  if {$::level eq "hag_bank"} {
    return bank
  }
  set head [lindex [split $name /] 0]
  if {$head in $::bank_instances} {
    return $head
  }
  return top
}

# Leaf loads on the driver's net, across the hierarchy
proc load_count {driver} {
  set count 0
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && [$pin is_leaf]} {
      incr count
    }
  }
  $pins finish
  return $count
}

set regions [expr {$level eq "huqin_hag" ? [concat top $bank_instances] : {bank}}]
foreach region $regions {
  dict set missing $region 0
}
# Ports and outputs that drive nothing have no wire to extract. Every other
# driver counts against the SPEF of its region.
set handle [open $report_dir/annotation.txt w]
puts $handle "# written by scripts/$run_name.tcl from report_parasitic_annotation"
set exempt 0
foreach name $unannotated {
  if {[llength [get_ports -quiet $name]]} {
    incr exempt
    continue
  }
  if {[load_count [get_pins $name]] == 0} {
    incr exempt
    continue
  }
  dict incr missing [region $name]
  puts $handle "unannotated $name"
}
foreach name $partial {
  dict incr missing [region $name]
  puts $handle "partial     $name"
}
close $handle

figure flat_unannotated_exempt_$corner $exempt
foreach region $regions {
  set count [dict get $missing $region]
  if {$level eq "hag_bank"} {
    figure flat_unannotated_drivers_$corner $count
    expect {$count == 0} "every loaded net of $bank_spef is annotated ($count drivers not)"
  } else {
    figure flat_unannotated_drivers_${region}_$corner $count
    set source [expr {$region eq "top" ? $top_spef : [dict get $bank_spefs $region]}]
    expect {$count == 0} "every loaded net of $region is annotated from $source ($count drivers not)"
  }
}

# ============================================================================
# Constraints
# ============================================================================

# The SDC's port budgets count from the mean register arrival of the tree,
# which it measures with propagated clocks once the tree is built
# (at_mean_arrival). Each level's own timing reads its layout with the
# SRAMs and, at the top, the banks as macros, whose clock pins the mean
# leaves out. Read flat, the SRAMs' and the banks' registers would join the
# mean and move the reference register: on top run 26 the flat mean took
# u_bloom3.stage1_q[74] at 468.1 ps at SS where the top's own timing takes
# a register at 489.1 ps, and two output ports then missed by 8.2 ps that
# meet by 12.8 ps on the top's reference. So the SDC is read from a copy
# in which at_mean_arrival gives way to top_mean_arrival below, which ranks
# the same registers as the level's own timing does: every register but
# the SRAMs and, at the top, those inside the bank instances.
set ::clock_tree_built 1
proc top_mean_arrival {clock} {
  set skip [list $::sram_name]
  set prefixes {}
  if {$::level eq "huqin_hag"} {
    foreach instance $::bank_instances {
      lappend prefixes $instance/
    }
  }
  # measure propagates the clocks as the SDC's own proc does, and names the clock
  set name [lindex [::clock_arrival::measure $clock] 0]
  set all [::clock_arrival::latencies $skip]
  if {![dict exists $all $name]} {
    stop "top_mean_arrival: clock $name reaches no register"
  }
  set pins {}
  set sums {}
  dict for {pin corners} [dict get $all $name] {
    set label [get_full_name $pin]
    set inside 0
    foreach prefix $prefixes {
      if {[string first $prefix $label] == 0} {
        set inside 1
      }
    }
    if {$inside} {
      continue
    }
    dict set pins $pin $corners
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  if {![dict size $pins]} {
    stop "top_mean_arrival: clock $name reaches no register outside the macros"
  }
  set means [dict map {corner values} $sums {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    stop "top_mean_arrival: $name reaches every register inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts "note: $name's port budgets count from $label"
  return [list -clock $name -reference_pin $pin]
}

set handle [open $sdc]
set text [read $handle]
close $handle
set taken [regsub -all {\[at_mean_arrival } $text {[top_mean_arrival } text]
if {$taken == 0} {
  stop "$sdc has no at_mean_arrival to take the level's reference from"
}
set sdc_copy $report_dir/[file tail $sdc]
set handle [open $sdc_copy w]
puts -nonewline $handle $text
close $handle
if {[catch {read_sdc $sdc_copy} message]} {
  stop "$sdc: $message"
}
set_propagated_clock [all_clocks]
lappend read_files $sdc

set handle [open $report_dir/inputs.txt w]
puts $handle "# written by scripts/$run_name.tcl"
foreach line $read_files {
  puts $handle "read $line"
}
close $handle
foreach line [lrange $read_files [llength $liberty_files] end] {
  puts "note: read $line"
}

if {[info exists load_only]} {
  return
}

# ============================================================================
# Setup and hold
# ============================================================================

set ns [sta::time_sta_ui 1e-9]
proc in_ns {value} {
  return [format %.4f [expr {$value / $::ns}]]
}

foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e6 * $ns} {
    stop "no constrained $check path"
  }
  set tns        [total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  figure flat_${check}_slack_${mode}_${corner}_ns [in_ns $worst]
  figure flat_${check}_tns_${mode}_${corner}_ns   [in_ns $tns]
  figure flat_${check}_violations_${mode}_$corner $violations
  expect {$worst >= 0} "$check slack at $corner in $mode is not negative ([in_ns $worst] ns, $violations endpoints)"

  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/$check.txt
}

# ============================================================================
# Slew at every pin, inside the banks too
# ============================================================================

# The bank's Liberty view gives its input pins no slew limit and its
# outputs a modelled slew, so neither the top's flow nor a sign-off run on
# the view sees a slow net that crosses the boundary. Flat, each pin is
# judged against its own cell's limit.
set slew_violations [sta::max_slew_violation_count]
figure flat_slew_violations_${mode}_$corner $slew_violations
expect {$slew_violations == 0} "no pin over its slew limit at $corner in $mode ($slew_violations pins)"
report_check_types -max_slew -violators > $report_dir/slew.txt

# ============================================================================
# Paths across the bank boundary
# ============================================================================

if {$level eq "hag_bank"} {
  puts "note: the bank alone has no bank boundary inside it, so no crossing paths are reported"
} else {
  set boundary {}
  foreach instance $bank_instances {
    lappend boundary {*}[get_pins $instance/*]
  }
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      stop "no $check path crosses a bank boundary"
    }
    set worst ""
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set start_pin [get_full_name [get_property $end startpoint]]
        set end_pin   [get_full_name [get_property $end endpoint]]
      }
    }
    figure flat_cross_${check}_slack_${mode}_${corner}_ns [in_ns $worst]
    puts "note: worst $check path across a bank boundary runs from $start_pin to $end_pin"
    report_checks -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $report_dir/cross_$check.txt
  }
}

# ============================================================================
# Scan enable in shift mode
# ============================================================================

# scan_en is a timed input in shift mode, so its paths must reach the scan
# enables and clock-gate test pins. A case analysis left on it would time
# none of them.
if {$mode eq "shift"} {
  set scan_en [get_ports scan_en]
  set enable_pins [llength [get_pins -hierarchical -quiet */SE]]
  figure flat_scan_en_enable_pins_$corner $enable_pins
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -from $scan_en -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} {
      stop "no $check path from scan_en in shift mode"
    }
    # At the top the pin has a budget on each clock, so an endpoint can
    # close more than one path
    set worst ""
    set reached {}
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      set pin [get_property $end endpoint]
      if {[get_property $pin lib_pin_name] eq "SE"} {
        dict set reached [get_full_name $pin] 1
      }
    }
    set enables [dict size $reached]
    figure flat_scan_en_${check}_slack_shift_${corner}_ns [in_ns $worst]
    figure flat_scan_en_${check}_paths_shift_$corner [llength $ends]
    figure flat_scan_en_${check}_enable_pins_shift_$corner $enables
    expect {$enables == $enable_pins} "scan_en times its $check path to every SE pin ($enables of $enable_pins)"
    report_checks -path_delay $side -from $scan_en -group_path_count 1 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $report_dir/scan_en_$check.txt
  }
}

# ============================================================================
# Verdict
# ============================================================================

figure flat_misses_${mode}_$corner $misses
puts "note: reports in $report_dir"
if {$misses > 0} {
  puts "FAIL $run_name $level $mode $corner: $misses misses"
  exit 1
}
puts "PASS $run_name $level $mode $corner"
