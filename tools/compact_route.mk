# The compact derivative's tree and routing settings in the router's own options. They are the
# frozen layout's, with the repair after routing reading the raised extraction rules.
include $(PROJECT_ROOT)/tools/route.mk

export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/compact_route_repair.tcl
