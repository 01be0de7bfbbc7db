# ============================================================================
# huqin_hag_eco.tcl : kit-update ECO of the top
# ============================================================================

source eco/eco_common.tcl

# The bank copies move to the ECO abstract, read as a library of its own.
# Its pins and outline are frozen, so swapMaster keeps every connection.
# The frozen database already holds a library named hag_bank, so the
# abstract is read under another file name.
proc use_bank_views {} {
  global eco_dir
  set lef $::env(ECO_BANK_DIR)/views/hag_bank.lef
  if {![file exists $lef]} {
    error "eco: $lef is missing"
  }
  file copy -force $lef $eco_dir/hag_bank_eco.lef
  read_lef -library $eco_dir/hag_bank_eco.lef
  set new_master NULL
  foreach lib [[ord::get_db] getLibs] {
    if {[$lib getName] eq "hag_bank_eco"} {
      set new_master [$lib findMaster hag_bank]
    }
  }
  if {$new_master eq "NULL"} {
    error "eco: $lef holds no hag_bank"
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "hag_bank" || $master eq $new_master} {
      continue
    }
    if {[$master getWidth] != [$new_master getWidth] || [$master getHeight] != [$new_master getHeight]} {
      error "eco: the ECO abstract of hag_bank has another outline than [$inst getName]'s"
    }
    if {![$inst swapMaster $new_master]} {
      error "eco: swapMaster of [$inst getName] to the ECO abstract failed"
    }
    incr count
  }
  if {$count != 4} {
    error "eco: $count bank copies moved to the ECO abstract, expected 4"
  }
  puts "eco: 4 bank copies on $lef"
}

# Round 1 routes every signal wire again, from a full global route
# (flow/full_global_route.tcl), and round 2 only the nets whose pins
# changed or moved, from the incremental global route, with pin access
# run first and the detailed route run again on DRT-1231
# (flow/incremental_route.tcl). The top's round 2 on frozen run 21 stopped
# with DRT-1231 on u_bloom0.stage2_q[146]/SE beside new buffers without it.
if {$step eq "round1"} {
  source flow/full_global_route.tcl
}
if {$step eq "round2"} {
  source flow/incremental_route.tcl
}
run_step $step 1
