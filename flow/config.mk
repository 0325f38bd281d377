PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
KIT_BUILD ?= $(PROJECT_ROOT)/build/kit
export PROJECT_ROOT

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = kbd_slice
export DESIGN_NICKNAME = kbd_slice
export WORK_HOME = $(FLOW_BUILD)/orfs
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/kbd_slice.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/kbd_slice_func.sdc
export NUM_CORES = 4
export OR_SEED = 1

# Repair sees the shift paths only while scan_en is free, so the layout leaves it free.
export SCAN_EN_FREE = 1

# LIBRARIES
# RVT comes first, so flops, clock buffers, taps and fill are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
SRAM_MASTERS = fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/layer_rc.tcl

# Families that the kit update empties stay out of repair as they stay out of synthesis.
# The platform sets this list after the design's settings are read, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* \
    $(file < $(KIT_BUILD)/dont_use_families.txt)

# FLOORPLAN
# flow/floorplan.tcl sizes the outline with the macros counted: 53% of the core, and a die
# 1.6 times as wide as it is tall (the flow's ratio is height over width).
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 2
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# POWER GRID
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/floorplan_checks.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export SCAN_INGRESS_CHAINS = 2
export SCAN_MAX_CHAIN = 800
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/place_checks.tcl

# ROUTING
# M1 carries the cell pins and rails, so signal routing starts on M2. M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# TIMING REPAIR
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100
