# ============================================================================
# hag_bank_shift_scan_en_held.sdc : bank shift mode, scan_en held high
# ============================================================================

# Units are ps and fF, as in the ASAP7 Liberty
source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]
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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# The function mode budgets stand, since the top's paths to and from the
# pins are the same wires at a tenth of the rate
set outside [at_mean_arrival clk]

set data_inputs [get_ports -filter "direction == input" {row_* out_* ctl_* scan_in*}]
set_input_delay  {*}$outside -max 200 $data_inputs
set_input_delay  {*}$outside -min 0   $data_inputs

# The case: scan_en held high, so none of its paths is timed
set_case_analysis 1 [get_ports scan_en]

set_input_delay  {*}$outside -max 400 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

set data_outputs [get_ports -filter "direction == output" {row_* out_* sts_* scan_out*}]
set_output_delay {*}$outside -max 200 $data_outputs
set_output_delay {*}$outside -min 0   $data_outputs
