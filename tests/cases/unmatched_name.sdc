# A budget for an input that the slice does not have.
set_input_delay 100 -clock core_clk [get_ports m_axis_tready_n]
