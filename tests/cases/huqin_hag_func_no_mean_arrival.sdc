# Case for scripts/flat_sta.tcl: a top SDC whose port delays count from the
# clock's ideal edge, with no at_mean_arrival. The flat check takes the
# stream ports' reference from at_mean_arrival, so it must stop on this file
# rather than time the ports against the ideal edge.
create_clock -name clk     -period 1000  [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_input_delay  -clock clk -max 450 [get_ports {s_axis_tdata* s_axis_tvalid}]
set_output_delay -clock clk -max 400 [get_ports {m_axis_tdata* m_axis_tvalid}]
