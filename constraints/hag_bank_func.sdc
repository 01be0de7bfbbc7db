# ============================================================================
# hag_bank_func.sdc : bank partition, function mode and flow
# ============================================================================

# Units are ps and fF, as in the ASAP7 Liberty
source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Drivers and loads
# ============================================================================

# Every port faces the top's strip. Inputs come from a top buffer or flop,
# and each output drives a top flop or buffer a short wire away.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

set_load 4 [all_outputs]

# write_timing_model counts the clock port's driver into every arc, so the
# session that writes the bank's views sets timing_view and leaves it out
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# ============================================================================
# Port budgets
# ============================================================================

# The top launches row_* and ctl_* from flops in the strip and captures
# out_* and sts_* in flops there. The farthest of them is about 70 um of wire
# from the bank pin. At SS a flop's clock-to-output is about 60 ps and 70 um
# of buffered wire about 70 ps, and 30 ps are left for the skew between the
# top's tree and the bank's, so each side of the boundary gets 200 ps and the
# bank keeps 800 ps for its own logic.
set outside [at_mean_arrival clk]

set row_inputs [get_ports -filter "direction == input" {row_* out_* ctl_*}]
set_input_delay  {*}$outside -max 200 $row_inputs
set_input_delay  {*}$outside -min 0   $row_inputs

set row_outputs [get_ports -filter "direction == output" {row_* out_* sts_*}]
set_output_delay {*}$outside -max 200 $row_outputs
set_output_delay {*}$outside -min 0   $row_outputs

# The reset comes from a register in the top beside the bank, and its path
# crosses the channel to the bank's own reset tree, so it gets 400 ps
set_input_delay  {*}$outside -max 400 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# Function mode runs with scan disabled, so scan_en is held low here. Its
# paths are timed in shift mode at the shift period.
set_case_analysis 0 [get_ports scan_en]
set_input_delay  {*}$outside -max 200 [get_ports scan_en]
set_input_delay  {*}$outside -min 0   [get_ports scan_en]

set_input_delay  {*}$outside -max 200 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
