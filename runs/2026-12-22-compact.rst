Compact derivative
==================

The compact derivative ``kbd_slice_compact`` was laid out on the updated kit from synthesis on,
in the fixed outline of 625 rows (die 276.912 x 173.070 um, 47,925 um2), with ``make
LEVEL=compact``. It reached 48,000 um2 at the first outline, so no larger outline was tried.
Every stage ran on this machine with the thread counts of the flow's settings (4 up to
placement, 8 from the tree on). Synthesis to GDS took about 12 minutes a run.

Synthesis on the updated kit
----------------------------

With the 291 banned masters and the families that they empty as dont-use, synthesis gave 116,707
cells and 18,542 um2 of standard cells (28,022 um2 with the macros), against 116,983 cells and
17,610 um2 on the installed kit for release 1.0: 5.3% more area for the stronger weakest drives.
The scan swap at the floorplan brought the cells to 20,642 um2.

Macro arrangement
-----------------

Two arrangements of the one macro row were laid out to placement and global routing with the
same netlist, outline and settings (placement density 0.74): ``row``, release 1.0's row packed
from the west edge, and ``data_flow``, in which each macro stands above its reader (staging and
Q at the west, R-A and R-B mid-way above the search layers, T at the east end above the LLR
unit). ``make study-report`` gave the slacks at SS and the unit centres, the placement report
its trial global route, and the flow's global routing step the rest.

=============================================  ==================  ==================
Figure                                         ``row``             ``data_flow``
=============================================  ==================  ==================
Free rows after macros, halos and channels     31,945 um2          33,039 um2
Cells over the free rows at the floorplan      64.6%               62.5%
Placement: setup WNS / TNS at SS               -26.3 / -53.2 ps    -20.0 / -127.2 ps
Placement: trial route usage, edges over       21.46%, 4           20.33%, 7
Placement: trial route wire length             986,265 um          943,705 um
Global routing: usage                          22.19%              21.21%
Global routing: edges over derated capacity    15                  9
Global routing: wire length                    1,013,385 um        977,572 um
Global routing: setup WNS at SS                +1.8 ps             +9.1 ps
Global routing: hold WNS at SS / FF            -6.9 / -15.1 ps     -1.5 / -6.3 ps
Context read into the rotation                 +696.1 ps           +706.6 ps
Layer reads (R capture to the search layers)   +759.3 ps           +698.8 ps
T capture into the LLR unit                    +860.2 ps           +901.7 ps
=============================================  ==================  ==================

The three reads keep about 700 ps of slack in both, so the arrangement is decided by wire length,
congestion and the slack of the logic, all of which favour ``data_flow``: 3.5% less wire at
global routing, six fewer edges over their derated capacity and 7.3 ps more setup slack. In
``row`` the east half of the north edge holds no macro, and the LLR unit and search layer 1 fill
it far from T and the R macros. In ``data_flow`` the LLR unit sits under T, search layer 1 beside
the R macros, and the reduction engine in the gap between Q2 and R-A, where the context store's
capture registers also sit. That gap is the tightest area of global routing (105% of what
detailed routing can fill at 0.74). We chose ``data_flow``.

Layout runs
-----------

======  ==================================  =========================  =====================
Run     Change                              Global routing             Routed (router's own
                                                                       reading, two corners)
======  ==================================  =========================  =====================
1       ``data_flow``, density 0.74         9 edges over, +9.1 ps      +18.6 / +10.1 ps,
                                                                       127,651 cells
Trial   density 0.70, macros of run 1       2 edges over, +14.0 ps     not routed
Trial   density 0.67, macros of run 1       2 edges over, +13.3 ps     not routed
2       density 0.70, staging macros apart  not read                   +10.1 / +10.0 ps,
                                                                       126,265 cells
3       dont-use list at the floorplan      1 edge over, +12.3 ps      +17.1 / +9.7 ps,
                                                                       126,626 cells
======  ==================================  =========================  =====================

The routed figures are setup at SS and hold at FF from the repair after detailed routing,
on wires extracted with the raised rules. Edges over are gcell edges over their derated
capacity; every one had free tracks left, and no edge exceeded its track count.

* **Density.** The tightest area at 0.74 was beside the context store, where global placement
  packed the reduction engine and the capture registers up to the target. At 0.70 global
  routing left 2 edges over and setup gained 5 ps. A trial at 0.67 also left 2 edges over, with
  setup at +13.3 ps and 1.4% more wire, so the density is 0.70. The routed slack of run 2
  (+10.1 ps) fell below run 1's, although the trial at the same density had read 5 ps better at
  global routing; run 3 came back to +17.1 ps with the same density. We did not find the path
  that limited run 2, whose layout was replaced by run 3.
* **Staging macros.** The router's check found one M4 spacing marker between the abutted staging
  macros in run 1, as in release 1.0 (run record "Grid marker beside the staging macro"). From
  run 2 the 256x32 one stands one row lower, and ``make router-drc`` finds no marker.
* **Banned cells.** The banned count failed on run 2 with 265 ``INVxp33_ASAP7_75t_R``. The
  flow's floorplan step sets no dont-use list, and its repair sized 1,303 inverters down to the
  banned drive, 265 of which stayed. Run 3 sets the list in the derivative's floorplan script,
  and the routed netlist holds no banned cell. The frozen layout had the same hole (214
  ``INVxp33`` in its routed netlist, which the ECO swapped); it stays as it was signed off.

Run 3 is the derivative's layout, at commit ``f54d442``. Its global routing read +12.3 ps of
setup at SS in the study session and left one edge over its derated capacity, which met the gate
of +5 ps that the specification sets. Detailed routing ended with 0 violations.

Sign-off
--------

``signoff run signoff/kbd_slice_compact.toml -j 4 --record`` ran in the working checkout at
``b01944e`` on run 3's layout (the layout scripts are those of ``f54d442``) and exited 0 after
8,141 s, slower than release 1.0's 93 minutes because our own checks, the views and idle-power
runs went on beside it. Its peak was 25.9 GB of the machine's 47 GB (``free`` sampled every 20 s),
so two whole sign-offs do not fit side by side, and ``make release`` runs the levels one after
another.

.. code-block:: text

    PASS  slack        36 of 36 items passed, 1213 s
    PASS  ir           2 of 2 items passed, 3614 s
    PASS  drc          3 of 3 items passed, 6636 s
    PASS  mutants      2 of 2 items passed, 6790 s
    figures: ... die_area_um2=47925 core_area_um2=46036 cell_area_um2=21700 wire_length_um=7.4902e+05
      power_mw=66.343 ... setup_slack_ns=0.025113 hold_slack_ns=0.007051 ...
    SIGNOFF PASS kbd_slice_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path is in the reduction engine's complex multiplier (``s0_d_im[22]`` to
``s1_part[1][3][31]``, +25.1 ps in ``func`` at SS), and the worst hold path the context store's
write data into R-A at FF (``hold_data[3][31]`` to ``wd_in[31]``, +7.1 ps). The drop's worst
point is still at the staging macros (15.1 mV on VDD at the 256x64 one). All check lines are in
``doc/reports/compact_signoff.txt``.

Own checks
----------

Each ran with ``make LEVEL=compact`` on run 3's layout.

.. code-block:: text

    clock_skew: PASS core_clk skew 45.8 ps (target 80 ps), insertion 385.5 ps, 25183 sinks
    banned-count: PASS 0 banned instances of 126,634 in build/compact/final/kbd_slice.v (291 banned masters)
    router-drc: PASS 0 markers in build/compact/orfs/results/asap7/kbd_slice/base/6_final.odb
    scan-shift: PASS 36 of 36 chains, 534 to 741 flops, 1490 shift cycles
    reset-sim: PASS 0 of 4 control ports unknown in 80 core cycles after reset
    utilization: PASS 65.4% at the floorplan (target 65%, within 1 point), 67.7% in the layout
    slvt-share: PASS 6.7% SLVT (8,536 of 126,626 standard cells, limit 32%)
    outline: 626 rows, die 277.344 x 173.340 um (48075 um2, 1.6000:1), core 273.240 x 169.020 um

The outline line is ``make LEVEL=compact outline-bad``, the floorplan's outline script on 626
rows, which then stops with its error FLW-150 (die area over 48,000 um2).

The idle-power ratio (``make LEVEL=compact idle-power``, two power runs of sign-off at SS) gives
1.72 mW of standard-cell power in the idle window against 23.38 mW under the sustained workload:

.. code-block:: text

    idle-power: PASS 7.3% of the workload's standard-cell power (limit 15%)

The equivalence proofs ended EQUIVALENT with scan held off: the RTL against the derivative's
synthesized netlist (``make LEVEL=compact equivalence-synthesis``, 119 s) and that netlist against
the routed one (``make LEVEL=compact equivalence-final``, 10 s).

A clean checkout of ``2602a4b`` with an empty build folder and an empty home ran ``make
LEVEL=compact final`` in 390 s, and its DEF and routed netlist equal the working build's byte for
byte.

Views
-----

``make views-compact`` built and read back the derivative's views in ``build/views/compact``.
The timer's read-back of the netlist, SPEF and plain SDC (``doc/reports/compact_timing.txt``)
gives +19.95 ps of setup in ``func`` at SS and +9.30 ps of hold at FF, and the same two
unconstrained endpoints in ``func`` as the frozen layout's views (the reset synchronisers' first
stages). Its SPEF comes from the router's extraction with the raised rules, not from sign-off's,
and its setup reads 5 ps below sign-off's.

Before and after
----------------

=============================================  ==================  ==================  ==================
Figure                                         Frozen layout       ECO layout          Compact derivative
=============================================  ==================  ==================  ==================
Die                                            57,154 um2          57,154 um2          47,925 um2
Core                                           55,089 um2          55,089 um2          46,036 um2
Standard cells, routed                         128,524             128,664             126,626
Cell area, routed                              20,836 um2          22,114 um2          21,700 um2
Utilization with macros, routed                55.0%               57.4%               67.7%
Hold buffers                                   2,393               2,393, plus 140     2,164
                                                                   repair buffers
Wire length (sign-off)                         788,702 um          804,968 um          749,020 um
Worst setup slack, SS                          +21.5 ps            +9.7 ps             +25.1 ps
Worst hold slack, FF                           +5.3 ps             +6.4 ps             +7.1 ps
Core skew at SS, own report                    53.2 ps             52.6 ps             45.8 ps
Static IR drop, VDD / VSS                      2.45% / 2.19%       2.45% / 2.19%       2.40% / 2.20%
Power at SS, workload (macros)                 65.02 mW (42.97)    66.47 mW (42.97)    66.34 mW (42.96)
Idle standard-cell power ratio                 6.6%                7.5%                7.3%
SLVT share                                     6.4%                6.7%                6.7%
Banned instances                               70,818              0                   0
=============================================  ==================  ==================  ==================

The frozen and ECO figures are those of release 1.0 (run record "Sign-off of both levels"). The
hold buffers of the derivative are the repair's own counts: 1,469 after the tree and 695 after
detailed routing. Power, IR drop and every slack through a macro pin rest on the SRAMs'
typical-only views and are estimates.

Not checked
-----------

* ``make signoff-compact`` did not run as one command from a clean checkout. Its steps ran one
  by one on the working build, as listed above, and only ``make LEVEL=compact final`` ran on a
  clean checkout.
* ``make release`` has not run. The three release runs take about five hours one after another.
* The path that limited run 2's routed slack was not found.
* The frozen layout's 214 ``INVxp33`` from the same floorplan step stay in release 1.0.
