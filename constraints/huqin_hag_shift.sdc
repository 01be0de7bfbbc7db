# ============================================================================
# huqin_hag_shift.sdc : top level, scan shift mode
# ============================================================================

# Units are ps and fF, as in the ASAP7 Liberty
source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk apb_clk}]

# ============================================================================
# Mode
# ============================================================================

# The tester holds test_mode high for the whole test, so the reset
# synchronizers pass the reset pins straight through. scan_en stays free,
# so that its paths are timed at the shift period.
set_case_analysis 1 [get_ports test_mode]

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
# Row and output streams on clk
# ============================================================================

set core_outside [at_mean_arrival clk]

set stream_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready}]
set_input_delay  {*}$core_outside -max 450 $stream_inputs
set_input_delay  {*}$core_outside -min 0   $stream_inputs

set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 400 $stream_outputs
set_output_delay {*}$core_outside -min 0   $stream_outputs

# ============================================================================
# APB and interrupt on apb_clk
# ============================================================================

set apb_outside [at_mean_arrival apb_clk]

set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb*}]
set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs

# irq leaves a register and goes to the interrupt controller on the APB
# clock, so it takes the APB outputs' budget
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ============================================================================
# Scan
# ============================================================================

# The tester drives and strobes the chains through the pad ring at 100 MHz.
# Chains 0 to 18 shift on clk, and chain 19, the APB registers', on apb_clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set apb_scan_in   [get_ports {scan_in[19]}]
set apb_scan_out  [get_ports {scan_out[19]}]
# scan_en reaches the scan flops and clock gates of both domains
set_input_delay  {*}$core_outside -max 100 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0   [get_ports scan_en]
set_input_delay  {*}$apb_outside  -max 100 -add_delay [get_ports scan_en]
set_input_delay  {*}$apb_outside  -min 0   -add_delay [get_ports scan_en]
# Each budget serves the flops of its own clock. The tester holds scan_en
# for whole shift periods of both clocks, so a path that starts on one
# clock's budget and ends on the other's flops gets one shift period, not
# the 1 ns of the handshake crossings below.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]     -through [get_ports scan_en] -to [get_clocks apb_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks clk]

set_input_delay  {*}$core_outside -max 2000 $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out
set_input_delay  {*}$apb_outside  -max 2000 $apb_scan_in
set_input_delay  {*}$apb_outside  -min 0    $apb_scan_in
set_output_delay {*}$apb_outside  -max 2000 $apb_scan_out
set_output_delay {*}$apb_outside  -min 0    $apb_scan_out

# ============================================================================
# Resets
# ============================================================================

# Each reset is asserted asynchronously and released through hag_reset_sync.
# Its bounds count from the pin's own edge, so the input delay takes the
# clock edge itself rather than the registers' mean clock arrival, which
# would add the tree's 500 ps to the 1 ns from rst_n to the stream ports
# (top run 18 after the tree).
set_input_delay -clock clk     0 [get_ports rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]

# The streams carry no transfer in shift mode, and the tester holds rst_n for
# many shift cycles, so its assertion must reach s_axis_tready and
# m_axis_tvalid within one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {s_axis_tready m_axis_tvalid}]
# Elsewhere rst_n reaches only the synchronizer, whose release comes two
# cycles late, and in test mode the flops through its bypass, while the tester
# holds the pin for many shift cycles
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# Hold is not checked from an asynchronous assertion
set_false_path -hold -from [get_ports rst_n]

# An assertion of apb_rst_n must drop apb_pready and reach its synchronizer
# within one APB cycle
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
# Hold is not checked from an asynchronous assertion
set_false_path -hold -from [get_ports apb_rst_n]

# ============================================================================
# Crossings between clk and apb_clk
# ============================================================================

# Every crossing is a request or acknowledge through a two-flop hag_sync, and
# the data that goes with it is held until the other side has sampled it.
# Each path is bounded by one core period so that the held data settle
# before the earliest sampling edge in either domain.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# The two clocks have no phase relation, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
