Compact derivative
------------------

The baseband places sixteen slices, so the slice has a second level for area,
``kbd_slice_compact``. It is the same RTL, top module, clocks, resets, modes, ports and
testbench, laid out again from synthesis in an outline of at most 48,000 um2 at 1.6:1, about 16%
below release 1.0. It is built on the updated kit from the start, so no ECO follows. Its targets
are those of the ECO level with the smaller outline. ``make LEVEL=compact`` builds it in
``build/compact`` with the frozen layout's stage rules and settings of its own, which stand in
``flow/compact``.

Outline
~~~~~~~

The outline is fixed on the row and site grid, not sized from a utilization. 625 rows of 0.270 um
and 5,052 sites of 0.054 um give the core, and the margins of release 1.0, rounded up to whole
sites and rows, give the die. One row more, with the width that keeps 1.6:1, gives a die of
48,075 um2. The floorplan stops when the die exceeds 48,000 um2 or its ratio leaves 1.6:1 by
more than 0.005.

=====================  =========================  =========================
Figure                 Release 1.0                Compact derivative
=====================  =========================  =========================
Die                    302.400 x 189.000 um       276.912 x 173.070 um
Die area               57,154 um2                 47,925 um2
Core                   298.296 x 184.680 um       272.808 x 168.750 um
Core area              55,089 um2                 46,036 um2
Rows                   684                        625
=====================  =========================  =========================

Macro arrangement
~~~~~~~~~~~~~~~~~

The eight macros stay in one row along the north edge, since one tier of 84 um macros fits the
168.75 um core with about 160 um of width, but each macro stands above its reader. In release
1.0 the row filled only the western half of the north edge, so T was far from the LLR unit and
the R macros stood apart from the search layers.

==========  =============  =======  ==============================================================
Macro       West edge (x)  Pins     Neighbours
==========  =============  =======  ==============================================================
Staging     2.052 um       east     256x64 above 256x32, flush with the core's west edge
Q0          32.772 um      west     14 um channel to the staging pair
Q1          49.492 um      east     back to back with Q0, 14 um channel to Q2
Q2          80.212 um      west     open logic to the east
R-A         154.818 um     west     open logic to the west, above the search layers
R-B         171.538 um     east     back to back with R-A
T           258.120 um     west     flush with the core's east edge, facing the LLR unit
==========  =============  =======  ==============================================================

The row's bottom is at y = 86.688 um, and the 256x32 staging macro stands 288 nm lower than the
rest. Abutted, the supply pins along the two staging macros' facing edges stand 48 nm apart,
where the technology LEF's M4 spacing asks 72 nm of wide shapes, and the router's check marks
them. Moved down, they stand 336 nm apart. Each macro has a 1 um halo. The two channels
between facing pins and the slot beside the narrow staging macro take soft placement blockages,
so global placement leaves them to the capture registers and hold buffers that legalisation and
repair bring in.

Pin sides and order are those of release 1.0: ``s_axis_*`` on the west edge below the macro
row, ``m_axis_*`` on the east edge, and clock, reset and scan pins within 40 um of the middle of
the south edge, where the clock root and the seven unit clock gates are placed.

Two arrangements were laid out to global routing before this one was chosen. The run record
"Compact derivative" gives the figures.

Density budget
~~~~~~~~~~~~~~

Utilization is budgeted as standard-cell density in the free rows, which are the core less the
macros with their halos and the blocked channels. Synthesis on the updated kit gives 18,542 um2
of cells, and the scan swap brings them to 20,642 um2 at the floorplan.

==================================  ==========
Item                                Area (um2)
==================================  ==========
Core                                46,036
Macros with their halos             10,666
Blocked channels and slot           2,331
Free rows                           33,039
Cells at the floorplan              20,642
==================================  ==========

The cells fill 62.5% of the free rows at the floorplan, against 48% in release 1.0, and the
outline implies 65.4% utilization with the macros counted over the whole core. Release 1.0
added about 6% of cell area in the tree, hold and repair cells, which gives about 66% routed
(the routed layout of the RTL frozen at ``0fac73e`` holds 21,722 um2, 65.8% of the free rows).
The placement density is 0.70, which leaves those cells about 7 points.

Power grid
~~~~~~~~~~

The grid is that of release 1.0: rails on M1 and M2 along the rows, straps on M5 to M7 for the
via stacks, dense M5 straps over each SRAM onto its M4 supply pins, and the mesh of 1.6 um
stripes at a 21.6 um pitch on M8 and M9. The narrower die holds 13 pairs of M9 stripes, against
14. Release 1.0 dropped 2.45% on VDD, most of it at the staging macro's fixed 3 mW at the west
end, which the derivative keeps. The cell power is about the same on 16% less area, so we
estimated the drop at under 3% and left the grid as it is. Sign-off read 2.40% on VDD and 2.20%
on VSS, with the worst point still at the staging macros.

Clock tree and scan
~~~~~~~~~~~~~~~~~~~

The clock plan and the scan plan are those of release 1.0. Both trees start at their ports at
the middle of the south edge, the seven unit gates stand next to the root, the tree builder is
held to 50 ps of skew and 60 ps of slew, and clock wires are estimated on M5. The farthest sink
is nearer the root than in release 1.0. The 36 chains (34 on ``core_clk`` of about 740 flops,
two on ``ingress_clk`` of about 535) are stitched by location after the first global placement.

Kit update
~~~~~~~~~~

The derivative takes the kit update natively. The banned cells, with the families that they
empty, are dont-use from synthesis to the last repair after detailed routing, on top of the
flow's own bar on fractional drives, clock gates and the scan-less ``DFFHQx4``. The flow's
floorplan step sets no dont-use list of its own, so the derivative's floorplan script sets it
before the first repair. Scan flops are left free to resize: with them barred, the ECO of
release 1.0 left the paths from the search layers' scan flops into their clock-gate enables
5 ps short at SS on the raised capacitance. Every stage reads the raised layer RC, and every
extraction the raised rules, those of the repair after routing and of sign-off included.

Routing gate
~~~~~~~~~~~~

Detailed routing starts only when global routing leaves no gcell edge over its track count and
the worst setup slack at SS on the global routes is at least +5 ps. Release 1.0 went from
+14.6 ps at global routing to +21.5 ps routed.
