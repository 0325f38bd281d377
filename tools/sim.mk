# SIMULATION
SIM_EXE := poppy

# sim_netlist LOG TOP INCLUDE_DIR FILES PLUSARGS
# A four-state run of a netlist testbench with cell timing off. The simulator exits 1 on $error.
sim_netlist = $(SIM_EXE) sim --top $(2) --timescale 1ns/1ps -nospecify --threads $(THREADS) \
    --build-threads $(THREADS) $(if $(3),+incdir+$(3)) $(4) $(5) > $(1) 2>&1
