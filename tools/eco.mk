# ECO
# The router's own timing repair, which the ECO script sources after its route.
ECO_REPAIR_TCL := tools/eco_repair.tcl
