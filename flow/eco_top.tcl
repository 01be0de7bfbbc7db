# ============================================================================
# eco_top.tcl : top repairs for the long nets and the port hold paths
# ============================================================================

# ============================================================================
# Parasitics of the nets changed here
# ============================================================================

# The SPEF leaves every net that a repair splits without parasitics
# (EST-0027), so it reads as met. From here on such nets are estimated from
# placement, while the nets left alone keep their extracted values.
est::set_parasitics_src placement

# ============================================================================
# Slew on the long nets
# ============================================================================

# repair_design finds these on the extracted parasitics but buffers almost
# none of them (top run 17: 108 nets found, 4 buffers), and on placement
# estimates most do not violate at all, since their routes detour. Port
# nets north and south cross a bank (70.5 um of M7) where no top cell can
# stand, so every violating net gets its strongest driver at the driver's
# own place instead: a buffer driver is sized up, any other driver gets a
# buffer beside it.
set slew_buffer BUFx12f_ASAP7_75t_L
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits
set slew_report [sta::redirect_string_end]

set slew_nets [dict create]
set slew_unresolved 0
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
    set iterm [$block findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set slew_nets [[$iterm getNet] getName] [$iterm getNet]
    } else {
      incr slew_unresolved
    }
  }
}

set slew_sized 0
set slew_buffered 0
dict for {net_name net} $slew_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  # The kit-update ECO keeps every start cell's footprint, and nets on an
  # SRAM pin are held there: such a net is left as it is
  if {[info exists kit_eco] && [$net isDoNotTouch]} {
    continue
  }
  if {![info exists kit_eco] && [regexp {^BUFx\d+f?_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
    replace_cell [get_cells [$inst getName]] BUFx12f_ASAP7_75t_$vt
    incr slew_sized
  } else {
    set box [$driver getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -net [get_nets $net_name] -buffer_cell $slew_buffer \
      -location [list $x $y] -buffer_name slewbuf -net_name slewnet
    incr slew_buffered
  }
}
puts $handle [format "slew_nets       %6d" [dict size $slew_nets]]
puts $handle [format "slew_sized      %6d" $slew_sized]
puts $handle [format "slew_buffered   %6d" $slew_buffered]
puts $handle [format "slew_unresolved %6d" $slew_unresolved]

# Stronger drivers on long nets take the delay out of scan hops and bank
# outputs, so hold is repaired again on what they feed
unset_case_analysis $test_pins
repair_timing -hold -hold_margin $eco_margin -max_buffer_percent 5
set_case_analysis 0 $test_pins

# ============================================================================
# Hold at the port registers and the bloom skid registers
# ============================================================================

# At top run 17 the stream inputs read 14 ps better at FF here than in
# sign-off, and 30 ps better at SS than in flat timing. At run 18, with only
# the ingress skid registers given delay, flat timing missed hold at FF by up
# to 15 ps on the other registers behind the stream and scan inputs. Flat
# timing also reads the bank outputs into the bloom skid registers 9 ps
# worse at FF than the bank's view. Each set gets an allowance in ps on top
# of the ECO margin.
# repair_timing buffers the port net, whose extracted wire the split drops,
# so the delay goes in front of the register instead: one BUFx2 for every
# 12 ps short, as far as the register's setup slack allows at 30 ps each.
set hold_buffer BUFx2_ASAP7_75t_R
set port_ends {}
foreach path_end [sta::find_timing_paths -from [get_ports {s_axis_* m_axis_tready scan_in*}] \
                    -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_ends [$path_end pin]
}
set hold_groups [list \
  $port_ends                                    25 \
  [get_pins -hierarchical {u_bloom*.skid_q*/D}] 10]

set hold_added 0
foreach {ends allowance} $hold_groups {
  foreach end $ends {
    # A path found is freed by the next search, so its slack is read at once
    set hold_path [lindex [sta::find_timing_paths -path_delay min -to $end -group_path_count 1] 0]
    if {$hold_path eq ""} {
      continue
    }
    set hold [sta::time_sta_ui [$hold_path slack]]
    set setup_path [lindex [sta::find_timing_paths -path_delay max -to $end -group_path_count 1] 0]
    if {$setup_path eq ""} {
      continue
    }
    set setup [sta::time_sta_ui [$setup_path slack]]
    set count [expr {int(ceil(($eco_margin + $allowance - $hold) / 12.0))}]
    set count [expr {min($count, int(($setup - $eco_margin) / 30.0))}]
    lassign [[sta::sta_to_db_pin $end] getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -load_pins $end -buffer_cell $hold_buffer -location $location \
        -buffer_name holdport -net_name holdport_net
      incr hold_added
    }
  }
}
puts $handle [format "hold_added      %6d" $hold_added]
puts $handle [format "slew_after      %6d" [sta::max_slew_violation_count]]
