Clocks, floorplan and budgets
-----------------------------

Clocks and modes
~~~~~~~~~~~~~~~~

``core_clk`` (850 MHz) and ``ingress_clk`` (245.76 MHz, eight times the 30.72 MHz sample rate) are
asynchronous. The only crossings are the ingress FIFO's Gray pointers and the request and
acknowledge levels of the two reset handshakes, each through a two-flop synchronizer.

The slice has two modes. In ``func``, ``scan_en`` is held low. In ``shift``, both clock ports run
at 100 MHz and ``scan_en`` is held high, which also opens every unit clock gate through the gate's
test-enable pin.

Unit clock gating
~~~~~~~~~~~~~~~~~

Each core unit has its own gate next to the clock root, so its whole subtree stops when it has no
work. The enables are registered one cycle ahead in flops beside the gates, because a late enable
at an early-clocked gate is the block's known risk. The equations are in the ingress chapter.
Synthesis adds register-level gates inside the units. The ingress side and the FIFO's read side
stay clocked, and the FIFO storage is gated by its write enable.

Floorplan
~~~~~~~~~

The die is a 1.6:1 rectangle, wide along the data flow, sized for 53% starting utilization
counted with the macros. The macro area is fixed by the eight macros:

======================  =====  ================  ==========
Macro                   Count  Size (um)         Area (um2)
======================  =====  ================  ==========
``fakeram_256x128``     6      16.72 x 84.00     8,426.9
``fakeram_256x64``      1      16.72 x 42.00     702.2
``fakeram7_256x32``     1      8.36 x 42.00      351.1
Total                   8                        9,480.2
======================  =====  ================  ==========

The eight macros stand in one row along the north edge, in data-flow order from west to east:
the staging pair (the 256x64 above the 256x32), Q0, Q1, Q2, R-A (macro 3), R-B (macro 4) and T.
Their pins lie on one long edge on M4, so they face each other in pairs across channels of about
14 um (``MY`` then ``R0``). Each macro's capture, write and hold-buffer logic sits in its
channel. T stands alone nearest the LLR unit with its pins facing east.

The logic band south of the row follows the data flow: ingress FIFO and parser at the west, the
reduction engine in the south-west and centre, rotation under the staging and Q macros, the four
search layers under the R macros, and the LLR and egress units in the east beside T.
``s_axis_*`` pins are on the west edge below the staging macros and ``m_axis_*`` pins on the
east edge. Clock, reset and scan pins are at the middle of the south edge, where the clock root
and the unit clock gates are placed.

Signals use M1 to M7. Power uses rails on M1, straps up to M7 for the cells and macros, and a mesh
on M8 and M9.

Timing budgets
~~~~~~~~~~~~~~

All targets hold at SS (0.63 V, 100 C) with 5% OCV on cells and nets, 35 ps setup and 8 ps hold
uncertainty, and hold also at FF. With at most 80 ps of core skew, a core stage has roughly
950 ps of logic and wire after clock-to-output and setup.

===============================  ====================================================================
Path                             Budget
===============================  ====================================================================
``s_axis_*`` inputs              1,830 ps input delay, about 2,100 ps from pin to the first flop
``s_axis_tready``                1,830 ps output delay
``m_axis_*`` outputs             470 ps output delay, about 600 ps from flop to pin
``m_axis_tready``                590 ps input delay, about 500 ps through a buffer tree to the load
                                 enables of the output register and the egress FIFO read
Macro read                       218 ps clock-to-output from the typical view, 240 ps with its 10%
                                 derate, plus the channel wire into the capture flops
Frontier selection               minimum of K 14-bit distances and its write-back in one cycle
Unit clock-gate enables          one cycle from a flop beside the gate, less the root-to-leaf latency
Crossings and reset inputs       ``set_max_delay`` of one core period, with ``set_false_path -hold``
===============================  ====================================================================

Clock tree
~~~~~~~~~~

Both trees start at their ports at the middle of the south edge. The seven unit gates are moved
next to the port before the tree is built, so each unit's subtree hangs from the root and is
balanced against the free part of the tree. The SRAM clock pins are sinks of the register tree
like any flop. The tree builder is held to 50 ps of skew and 60 ps of slew at register pins at
SS, which keeps the clock-pin slew at TT under its 60 ps limit.

On the routed wires the flops beside the root, the unit gates' enable flops among them, arrive
up to 80 ps before the last sinks in the east. After detailed routing every group of them behind
one leaf net gets one more buffer, which brings it within 70 ps of the latest sink at SS, and
timing is then repaired once more on the extracted wires.

Skew is measured by our own report over every ``core_clk`` sink, the SRAM clock pins included,
at SS on extracted wires and without on-chip variation. The target is 80 ps.

Routing and finish
~~~~~~~~~~~~~~~~~~

Signals are routed on M2 to M7 and clock nets on M4 to M7. Antennas are checked after global
and detailed routing, and the kit has no antenna rules of its own. Filler cells close the rows
after routing, and the GDS is merged from the routed DEF and the cells' and macros' layouts.
Each stage from the tree to the GDS starts from the DEF that the stage before exported and is
redone only when that layout or its own scripts change.

The slice is laid out flat, with no hardened partition, so sign-off times it flat and timing
across a hierarchy has nothing to check.

Kit update
~~~~~~~~~~

The late kit update bans, in all three Vt, the weakest drive of every cell with a logic function,
combinational and sequential, clock gates included. A family is the cell name without its drive
suffix, and a family with one drive loses it. The update also bans every AOI and OAI gate with
three input groups. Tie, tap, fill and decap cells have no drive to choose and stay outside the
ban. It raises wire capacitance 10% on M1 to M4 and 6% on M5 to M7.

A script derives the banned list from the installed kit's Liberty files at build time. Families
that lose every member have no replacement of the same function, so they are kept out of
synthesis from the first run. Otherwise the frozen design uses the installed kit as it is.

Scan
~~~~

Full scan. Flops are swapped for ``SDFH`` cells after the floorplan and stitched by location after
the first global placement. Chains never mix clocks, each holds under 800 flops, and no chain ends
on a synchronizer's first stage. The core has about 25,200 flops and the ingress side about 1,070
(the FIFO storage and its pointers), so the slice has 36 chains: 34 on ``core_clk`` of about 740
flops and 2 on ``ingress_clk`` of about 535. The plan's 16 core chains assumed about 12,000 flops.
Every clock gate, the unit gates and those that synthesis adds, has its test-enable pin on
``scan_en``, so shift clocks every flop. The ``scan_out`` ports are tied low in the RTL and driven
by the stitched chains.

Size and the choice of K
~~~~~~~~~~~~~~~~~~~~~~~~

The plan expected about 44,000 synthesized and 50,000 placed cells. The first synthesis of the
full RTL gave far more, and the planned size is corrected here. Figures are synthesis at SS with
register-level clock gating, ``KBEST`` = 8.

=====================================  ==========  =========  ===============
Unit                                   Cells       Registers  Plan (cells)
=====================================  ==========  =========  ===============
Search (issue, rotation, four layers)  59,229      14,398     11,500
Reduction engine                       31,406      3,908      21,000
LLR unit                               14,386      2,217      3,500
Egress (15 entries)                    7,674       1,998      1,000
Parser with H buffer and descriptors   2,139       651        4,500 with FIFO
FIFO, staging, context store, clocks   not alone   not alone  2,500
Slice, synthesized                     117,192     26,244     44,000
Slice, placed                          123,469                50,000
=====================================  ==========  =========  ===============

The unit figures come from each unit synthesized alone (the LLR unit, egress and parser without
clock gating), the slice figures from the flow, so they do not add up exactly. The FIFO, staging
buffer, context store and clock control were not synthesized alone. The search dominates. Each layer keeps a frontier of 2K - 1 slots of 84 bits,
the paths of its parents and an 11-stage preparation pipeline at one parent a cycle, and every
``DFFHQN`` register also needs an inverter for a true output. A search near the plan's size would
need a smaller frontier, which changes the algorithm.

One layer was synthesized alone at each K, and its frontier loop closes at SS at every K
(+49, +45, +46 and +61 ps at K = 6, 7, 8 and 9). The whole slice is smallest at K = 8
(118,870, 119,773, 117,192 and 120,498 cells), because at K of 8 and more the rotation takes two
entries of a row a cycle with half the multipliers, and the egress is deeper at small K. So
``KBEST`` is 8, the value nearest 50,000 placed cells.

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit ``f5a5c9d``. From there on an RTL change needs a reason from a
report, a review or a failing test, named in its commit message. One such change followed: the
sign-off crossing report showed the raw core reset reaching 729 flops, and the core reset is now
asserted through its synchroniser alone (design review, row 18). A second followed from checks at
the ports: the core's units now enter reset only after the ingress side has stopped taking beats,
and ``m_axis_tuser`` and ``m_axis_tlast`` fall with ``m_axis_tvalid`` (design review, rows 33 and
34). A third followed from a sweep of a second core reset: the port reset raises the flush
request at once and treats an acknowledge that is still high as stale (design review, row 36).
The RTL is frozen again at commit ``0fac73e``, with the outline unchanged. The outline was fixed as a target from the netlist of
the first freeze:

=======================================  ============================================
Item                                     Value
=======================================  ============================================
Synthesized cells                        116,704, of them 26,239 registers
Standard-cell area at the floorplan      19,691 um2 (after the scan swap)
Macro area                               9,480.2 um2 (eight macros)
Core at 53% starting utilization         298.296 x 184.680 um (55,089 um2)
Die, 1.6:1 with a 2 um margin            302.400 x 189.000 um
=======================================  ============================================

The routed layout of the RTL frozen at ``0fac73e`` holds 129,258 standard cells, 20,868 um2 and
55.1% of the core with the macros, 3,029 of the cells hold buffers. The first routed layout held
19,777 hold buffers, most of them on scan inputs, until the repair was moved to its cause (run
record "Hold repair at its cause").

Sustained throughput
~~~~~~~~~~~~~~~~~~~~

The search takes one vector per K cycles, 106.25 M vectors/s at K = 8, as long as the reduction of
the next group hides behind the search of the current one. A group of N vectors therefore runs at
f N / max(N K, C) vectors a second, where f is 850 MHz and C is the reduction time of the next group
(from the pop of its channel matrix to its last context beat). C is 537 cycles at best and 1,956
cycles at most (24 swaps at the first pair). With C = 1,956, groups of 245 vectors or more run at
the full rate, groups of 212 vectors give the 92 M vectors/s that one 100 MHz carrier needs, and a
group of 12 vectors gives 5.2 M vectors/s. The workload run of the testbench measures
106.29 M vectors/s, one vector every 8 cycles across group boundaries.

The credit loop from issue to the return of the egress credit is 4K + 74 + pad cycles (107 at
K = 8), so the egress holds ceil(107 / 8) + 1 = 15 beats and issue never waits for a credit while
``m_axis_tready`` is high.
