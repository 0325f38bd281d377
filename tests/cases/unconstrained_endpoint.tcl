source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CASE_DATABASE)
read_sdc $::env(PROJECT_ROOT)/constraints/kbd_slice_func.sdc

# The last beat flag loses its output budget.
unset_output_delay -clock core_clk [get_ports m_axis_tlast]

source $::env(PROJECT_ROOT)/flow/place_checks.tcl
