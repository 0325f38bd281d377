Kit update ECO
==============

The kit update is taken on the frozen routed layout by ``eco.tcl``, which ``make eco`` runs
through ``eco.mk``. It changes cell sizes, buffers, placement and wiring only, so no RTL or
testbench patch is needed, and the frozen design's sources and scripts stay as they are.
