# The compact derivative takes the frozen layout's settings and changes the outline, the macro
# arrangement, the density and the kit.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# KIT UPDATE
# Every stage reads the raised layer RC, and every extraction the raised rules. The platform sets
# the rules after the design's settings are read, hence the override.
export LAYER_PARASITICS_FILE = $(KIT_BUILD)/eco/layer_rc.tcl
override export RCX_RULES = $(KIT_BUILD)/eco/rcx_raised.rules

# The banned cells and the families that they empty are dont-use from synthesis to the last
# repair, with the flow's own bar. Scan flops are left free to resize: with them barred, the
# ECO of release 1.0 left the paths from the search layers' scan flops into their clock-gate
# enables 5 ps short at SS on the raised capacitance.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* \
    $(file < $(KIT_BUILD)/compact_dont_use.txt)

# OUTLINE
# 625 rows and a die 1.6 times as wide as it is tall give 276.912 x 173.070 um (47,925 um2).
# One row more gives 48,075 um2, above the 48,000 um2 limit, which the floorplan checks.
export CORE_ROWS = 625
export DIE_AREA_LIMIT = 48000
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/compact/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/compact/macros.tcl
export MACRO_ARRANGEMENT ?= data_flow

# PLACEMENT
# After the macros, halos and channels the free rows hold 33,039 um2, and the cells at the
# floorplan fill 62.5% of them. A target density of 0.70 leaves the tree, hold and repair cells
# about 7 points. At 0.74 global routing left 9 gcell edges over their derated capacity beside
# the context store's capture registers, and 0.70 left 2, with setup 5 ps better.
export PLACE_DENSITY = 0.70
