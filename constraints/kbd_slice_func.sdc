# Times in ps, capacitances in fF.

# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name ingress_clk -period 4069 [get_ports ingress_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK CROSSINGS
# The clocks are asynchronous and meet only in the ingress FIFO: Gray pointers, the flush
# request and acknowledge levels into two-flop synchronisers, and FIFO words that a synchronised
# pointer qualifies. Each path is bounded to one core period and has no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ingress_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ingress_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ingress_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ingress_clk]

# RESET INPUTS
# Each reset port may change at any time and reaches nothing but the data input of the first
# flop of its two-flop synchroniser, so it is bounded to one core period with no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n ingress_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ingress_rst_n}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# SCAN MODE
# Functional mode holds scan_en low. The layout flow sets SCAN_EN_FREE so that
# placement and repair also see the shift paths, which only this pin disables.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# INGRESS STREAM
set ingress [at_mean_arrival ingress_clk]
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$ingress -max 1830 $ingress_inputs
set_input_delay {*}$ingress -min 0 $ingress_inputs
set_output_delay {*}$ingress -max 1830 [get_ports s_axis_tready]
set_output_delay {*}$ingress -min 0 [get_ports s_axis_tready]

# LLR STREAM
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 590 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set llr_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -max 470 $llr_outputs
set_output_delay {*}$core -min 0 $llr_outputs

# SCAN PORTS
# Chains 0 to 33 run on core_clk and 34 to 35 on ingress_clk. A fifth of the core period is
# left outside every scan port, whichever clock its flops run on.
set core_scan_in [get_ports {
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
    scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]
    scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31]
    scan_in[32] scan_in[33]
}]
set core_scan_out [get_ports {
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
    scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21]
    scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28]
    scan_out[29] scan_out[30] scan_out[31] scan_out[32] scan_out[33]
}]
set ingress_scan_in [get_ports {scan_in[34] scan_in[35]}]
set ingress_scan_out [get_ports {scan_out[34] scan_out[35]}]
set_input_delay {*}$core -max 235 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$ingress -max 235 -add_delay [get_ports scan_en]
set_input_delay {*}$ingress -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$core -max 235 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 235 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ingress -max 235 $ingress_scan_in
set_input_delay {*}$ingress -min 0 $ingress_scan_in
set_output_delay {*}$ingress -max 235 $ingress_scan_out
set_output_delay {*}$ingress -min 0 $ingress_scan_out
