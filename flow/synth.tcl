# ============================================================================
# synth.tcl : Yosys synthesis to ASAP7 SS cells
# ============================================================================

yosys -import
source flow/settings.tcl

set slow_libs [dict get $corner_libs SS]
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ---------------------------------------------------------------------------
# Read
# ---------------------------------------------------------------------------

foreach lib $slow_libs {
  read_liberty -lib -overwrite $lib
}
read_liberty -lib -overwrite $sram_lib

set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach block $black_boxes {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# The reader copies a black box's local parameters onto its instances, which
# the hardened view does not have, so they are removed again
foreach block $black_boxes {
  set dump [tee -q -s result.string dump t:$block]
  foreach name [lsort -unique [regexp -all -inline {parameter \\\S+} $dump]] {
    setparam -unset [lindex $name 1] t:$block
  }
}

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------

# Carry chains go to the Kogge-Stone prefix map, and the internal ABC pass is
# skipped so that the delay-driven mapping below sees the whole logic
synth -top $design -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
renames -wire
opt -purge

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------

dfflibmap -liberty $seq_lib_primary {*}$dont_use_args
opt

set constraints_file $build_dir/abc.constr
set handle [open $constraints_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

abc -script $::env(FLOW_HOME)/scripts/abc_speed.script \
  {*}$liberty_args {*}$dont_use_args \
  -constr $constraints_file -D $abc_delay_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ---------------------------------------------------------------------------
# Reports and netlist
# ---------------------------------------------------------------------------

tee -o $build_dir/reports/synth_check.txt check
check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
