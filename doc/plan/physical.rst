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
the first global placement. Chains never mix clocks: 16 chains on ``core_clk`` and 2 on
``ingress_clk``, each under 800 flops, and no chain ends on a synchronizer's first stage. Clock
gates have their test-enable pin on ``scan_en``. The ``scan_out`` ports are tied low in the RTL
and driven by the stitched chains.
