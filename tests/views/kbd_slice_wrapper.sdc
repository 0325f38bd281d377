# Times in ps.

# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name ingress_clk -period 4069 [get_ports ingress_clk]

# LLR HANDSHAKE
set_input_delay 0 -clock core_clk [get_ports ready_in]
set_output_delay 0 -clock core_clk [get_ports valid_out_n]
