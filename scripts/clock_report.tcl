# ============================================================================
# clock_report.tcl : clock insertion delay and skew, one corner
# ============================================================================

# Seen failing on tests/cases/hag_bank_clock_on_reset.sdc, which puts clk on
# rst_n, so that no register clock pin gets the clock and the run stops.

# The design is read as for flat timing, in function mode unless
# STA_MODE names another
set run_name clock_report
set load_only 1
source scripts/flat_sta.tcl

set ps [sta::time_sta_ui 1e-12]
proc in_ps {value} {
  return [format %.1f [expr {$value / $::ps}]]
}

# Latency at a clock pin: midway between the early and late arrival of the
# rising edge, so that the SDC's 5% derates cancel. Empty where no clock
# arrives.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6 * $::ps} {
      return ""
    }
  }
  return [expr {($early + $late) / 2.0}]
}

proc slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc summary {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc report_spread {prefix values} {
  lassign [summary $values] low mean high
  figure ${prefix}_latency_min_${::corner}_ps  [in_ps $low]
  figure ${prefix}_latency_mean_${::corner}_ps [in_ps $mean]
  figure ${prefix}_latency_max_${::corner}_ps  [in_ps $high]
  return $mean
}

# Clock-pin slew at TT is held to the kit's 60 ps on the flat view too. The
# port-register window is only reported here, since the sign-off command
# holds each level to it.
set slew_limit_ps  60.0

set table [open $report_dir/clock_pins.txt w]
puts $table "# written by scripts/clock_report.tcl, latency midway between early and late arrival"
puts $table [format "%-10s %-8s %-8s %10s %10s %10s %8s  %s" kind clock region early_ps late_ps latency_ps slew_ps pin]

proc record {kind clock pin value} {
  set name [get_full_name $pin]
  puts $::table [format "%-10s %-8s %-8s %10s %10s %10s %8s  %s" $kind $clock [region $name] \
    [in_ps [get_property $pin arrival_min_rise]] [in_ps [get_property $pin arrival_max_rise]] \
    [in_ps $value] [in_ps [slew $pin]] $name]
}

# ============================================================================
# Registers
# ============================================================================

set slews {}
set clock_names {}
set register_clock [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set unclocked 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[get_property $instance ref_name] eq $sram_name} {
      continue
    }
    set value [latency $pin]
    if {$value eq ""} {
      incr unclocked
      continue
    }
    lappend register_latencies($clock_name,all) $value
    lappend register_latencies($clock_name,[region [get_full_name $pin]]) $value
    dict set register_clock [get_full_name $instance] [list $clock_name $value]
    lappend slews [slew $pin]
    record register $clock_name $pin $value
  }
  if {![info exists register_latencies($clock_name,all)]} {
    stop "clock $clock_name reaches no register clock pin, so its insertion delay cannot be computed"
  }
  lappend clock_names $clock_name
  expect {$unclocked == 0} "every register of $clock_name gets a clock arrival ($unclocked do not)"

  set means($clock_name,all) [report_spread clock_${clock_name} $register_latencies($clock_name,all)]
  lassign [summary $register_latencies($clock_name,all)] low mean high
  figure clock_${clock_name}_skew_${corner}_ps [in_ps [expr {$high - $low}]]
  figure clock_${clock_name}_registers [llength $register_latencies($clock_name,all)]

  # Flat at the top: the top's own registers, then each bank copy's
  if {$level eq "huqin_hag"} {
    foreach region [concat top $bank_instances] {
      if {[info exists register_latencies($clock_name,$region)]} {
        set means($clock_name,$region) [report_spread clock_${clock_name}_$region $register_latencies($clock_name,$region)]
      }
    }
  } else {
    set means($clock_name,bank) $means($clock_name,all)
  }
}

# The level's own mean, against which its port registers are held: the
# top's registers alone at the top, as the top is signed off with the bank
# as a macro
set own_region [expr {$level eq "huqin_hag" ? "top" : "bank"}]
foreach clock_name $clock_names {
  if {![info exists means($clock_name,$own_region)]} {
    stop "the $level level has no register of its own on $clock_name"
  }
}

figure clock_skew_setup_${corner}_ps [in_ps [sta::worst_clock_skew -setup]]
figure clock_skew_hold_${corner}_ps  [in_ps [sta::worst_clock_skew -hold]]

# ============================================================================
# Banks at the top
# ============================================================================

if {$level eq "huqin_hag"} {
  foreach instance $bank_instances {
    if {![info exists means(clk,$instance)]} {
      stop "no register inside $instance gets clk"
    }
    figure clock_clk_${instance}_offset_${corner}_ps [in_ps [expr {$means(clk,$instance) - $means(clk,top)}]]

    # A hierarchical pin has no timing node, so the bank's clock pin is
    # taken at the cells that the bank's clk port drives
    set entry {}
    foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
        continue
      }
      set value [latency $pin]
      if {$value eq ""} {
        stop "no clock arrives at [get_full_name $pin]"
      }
      lappend entry $value
      record bank_pin clk $pin $value
    }
    if {![llength $entry]} {
      stop "the clk port of $instance drives no cell"
    }
    figure clock_clk_${instance}_pin_${corner}_ps [in_ps [tcl::mathfunc::max {*}$entry]]
  }
}

# ============================================================================
# SRAM clock pins
# ============================================================================

set sram_pins {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance ref_name] eq $sram_name} {
    foreach port {rclk wclk} {
      lappend sram_pins [get_pins [get_full_name $instance]/$port]
    }
  }
}
if {![llength $sram_pins]} {
  stop "no $sram_name in the $level netlist"
}
foreach pin $sram_pins {
  set value [latency $pin]
  if {$value eq ""} {
    stop "no clock arrives at [get_full_name $pin]"
  }
  lappend sram_latencies(all) $value
  lappend sram_latencies([region [get_full_name $pin]]) $value
  lappend slews [slew $pin]
  record sram clk $pin $value
}
report_spread clock_sram $sram_latencies(all)
set offsets [lmap value $sram_latencies(all) {expr {abs($value - $means(clk,$own_region))}}]
figure clock_sram_offset_max_${corner}_ps [in_ps [tcl::mathfunc::max {*}$offsets]]
if {$level eq "huqin_hag"} {
  foreach region [concat top $bank_instances] {
    if {[info exists sram_latencies($region)]} {
      report_spread clock_sram_$region $sram_latencies($region)
    }
  }
}

# ============================================================================
# Clock-pin slew
# ============================================================================

set worst_slew [tcl::mathfunc::max {*}$slews]
figure clock_pin_slew_max_${corner}_ps [in_ps $worst_slew]
if {$corner eq "TT"} {
  expect {$worst_slew <= $slew_limit_ps * $ps} "clock-pin slew at TT is at most $slew_limit_ps ps ([in_ps $worst_slew] ps)"
}

# ============================================================================
# Port registers
# ============================================================================

# Registers that a port reaches through logic, or that reach a port. Held
# constants stop the trace, as in the mode's timing.
set port_registers [dict create]
foreach pin [sta::get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $register_clock $instance]} {
    dict set port_registers $instance 1
  }
}
foreach pin [sta::get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $register_clock $instance]} {
    dict set port_registers $instance 1
  }
}
if {![dict size $port_registers]} {
  stop "no register lies on a port path"
}

# At the top, bank registers reached through the top's logic are listed and
# figured but not held to the window, which the top's sign-off applies to
# its own registers. Their paths are judged by flat timing.
foreach clock_name $clock_names {
  foreach group {own banks} {
    set worst_offset($clock_name,$group) 0.0
    set port_count($clock_name,$group) 0
  }
}
set port_table [open $report_dir/port_registers.txt w]
puts $port_table "# written by scripts/clock_report.tcl, offset from the level's own mean"
puts $port_table [format "%-8s %-8s %10s %10s  %s" clock region latency_ps offset_ps register]
foreach instance [lsort [dict keys $port_registers]] {
  lassign [dict get $register_clock $instance] clock_name value
  set region [region $instance]
  set group [expr {$region eq $own_region ? "own" : "banks"}]
  set offset [expr {$value - $means($clock_name,$own_region)}]
  puts $port_table [format "%-8s %-8s %10s %10s  %s" $clock_name $region [in_ps $value] [in_ps $offset] $instance]
  if {abs($offset) >= $worst_offset($clock_name,$group)} {
    set worst_offset($clock_name,$group) [expr {abs($offset)}]
    set worst_register($clock_name,$group) $instance
  }
  incr port_count($clock_name,$group)
}
foreach clock_name $clock_names {
  figure clock_${clock_name}_port_registers $port_count($clock_name,own)
  if {$port_count($clock_name,banks)} {
    figure clock_${clock_name}_port_registers_banks $port_count($clock_name,banks)
    figure clock_${clock_name}_port_offset_max_banks_${corner}_ps [in_ps $worst_offset($clock_name,banks)]
  }
  if {$port_count($clock_name,own) == 0} {
    puts "note: no port path of this level ends or starts at a register of its own on $clock_name"
    continue
  }
  set worst $worst_offset($clock_name,own)
  figure clock_${clock_name}_port_offset_max_${corner}_ps [in_ps $worst]
  puts "note: worst port register on $clock_name is $worst_register($clock_name,own)"
}

close $table
close $port_table
report_clock_skew -setup -digits 1 > $report_dir/clock_skew.txt
report_clock_skew -hold -digits 1 >> $report_dir/clock_skew.txt
report_clock_latency -digits 1 > $report_dir/clock_latency.txt

# ============================================================================
# Verdict
# ============================================================================

figure clock_misses_$corner $misses
puts "note: reports in $report_dir"
if {$misses > 0} {
  puts "FAIL $run_name $level $mode $corner: $misses misses"
  exit 1
}
puts "PASS $run_name $level $mode $corner"
