# ============================================================================
# scan_swap.tcl : plain flip-flops replaced by scan flip-flops
# ============================================================================

# DFFHQNxN becomes SDFHxN of the same flavor. SE joins scan_en, and SI joins
# D until the chains are stitched, so that the swap adds no path. Flops with
# an asynchronous reset (the reset synchronizers) have no scan twin and stay.
set block        [ord::get_db_block]
set scan_enable  [[$block findBTerm scan_en] getNet]
set swapped      0
set kept         0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
    if {[regexp {^DFF} $master_name]} {
      incr kept
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name      [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net  [[$inst findITerm D] getNet]
  set out_net   [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D]   connect $data_net
  [$scan_inst findITerm SI]  connect $data_net
  [$scan_inst findITerm SE]  connect $scan_enable
  if {$out_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $out_net
  }
  incr swapped
}
puts "scan swap: $swapped flops replaced, $kept kept plain"
