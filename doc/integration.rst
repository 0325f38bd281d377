KBD slice integration notes
===========================

The KBD slice is a flat ASAP7 block of 302.400 x 189.000 um. Eight SRAM macros stand in one row
along the north edge, and 129,258 standard cells are routed below and beside them (fill, tap and
decap cells not counted). The ingress stream enters on the west edge, the LLR stream leaves on the
east edge, and clocks, resets and scan sit in a 40 um span at the middle of the south edge. The
north edge has no pins.

Every layout figure here is read from the frozen routed layout of the RTL frozen at ``0fac73e``,
built by the scripts of that commit, from our own clock report on it, or from its sign-off. Budgets come from the
functional and shift constraints.

Clocks
------

===============  ======================  =========  ==============================================
Clock            Functional              Shift      Drives
===============  ======================  =========  ==============================================
``core_clk``     850 MHz (1,176 ps)      100 MHz    parser to egress, ``m_axis_*``, FIFO read side
``ingress_clk``  245.76 MHz (4,069 ps)   100 MHz    ``s_axis_*``, FIFO write side
===============  ======================  =========  ==============================================

The two clocks are asynchronous. They meet only inside the ingress FIFO, where every crossing is
bounded to one core period, so the top needs no relation between them. The constraints add 35 ps
of setup and 8 ps of hold uncertainty and 5% OCV on cells and nets.

Our own clock report times the routed tree on extracted wires at SS, without OCV:

===============  ======  ========  ========  ========  ========
Clock            Sinks   Earliest  Mean      Latest    Skew
===============  ======  ========  ========  ========  ========
``core_clk``     25,189  333.3 ps  366.6 ps  396.6 ps  63.3 ps
``ingress_clk``  1,069   230.9 ps  241.6 ps  249.6 ps  18.7 ps
===============  ======  ========  ========  ========  ========

These are our own report's figures at SS on extracted wires, without on-chip variation. The eight
SRAM clock pins are reached at 368.0 to 382.8 ps. Sign-off reads the ``core_clk`` arrival as 357 ps
at SS, 253 ps at TT and 194 ps at FF. The worst setup slack over both modes and the three corners
is +21.8 ps (``func``, SS) and the worst hold slack +4.7 ps (FF, an SRAM data pin). Setup slack in
shift mode is +851.5 ps.

Ports and timing budgets
------------------------

A port budget counts from the mean clock arrival at the block's registers, not from the clock
pin, and gives the part of the period that the top may use outside the block. Every port has a
minimum delay of 0 ps, so the top must not change an input before that edge, nor expect an output
to hold after it. Inputs were timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 5 fF
load, in both modes.

====================================  ===========  ==========  ==========  ========================
Ports                                 Clock        Functional  Shift       Inside the block
====================================  ===========  ==========  ==========  ========================
``s_axis_tdata``, ``tuser``,          ingress      1,830 in    4,500 in    about 2,100 ps to the
``tlast``, ``tvalid``                                                      first flop
``s_axis_tready``                     ingress      1,830 out   4,500 out   from a flop
``m_axis_tdata``, ``tuser``,          core         470 out     4,000 out   about 600 ps from the
``tlast``, ``tvalid``                                                      flop
``m_axis_tready``                     core         590 in      5,000 in    about 500 ps to the
                                                                           load enables
``scan_in``, ``scan_out`` [33:0]      core         235         2,000
``scan_in``, ``scan_out`` [35:34]     ingress      235         2,000
``scan_en``                           both         235 in      held high
``core_rst_n``, ``ingress_rst_n``     none         1,176 max   held high   two-flop synchroniser
====================================  ===========  ==========  ==========  ========================

Values are in ps. The resets are bounded by a maximum delay of one core period from the pin, with
no hold check. ``m_axis_tdata[127:120]`` is constant zero, and ``m_axis_tlast`` and
``m_axis_tuser`` are low whenever ``m_axis_tvalid`` is low. The handshake and the packet formats
are given in "KBD slice interface", sections "Ports" to "LLR stream".

Resets
------

Both resets are active low. Each is asserted and released only through a two-flop synchroniser
of its own clock, so a raw reset port reaches nothing but the first flop of its synchroniser, and
a reset needs its clock running to take effect. Each synchronised reset asserts at the second
edge of its clock after the port falls and releases at the second edge after it rises.

At power-up the top must:

* start both clocks,
* assert both resets, with ``core_rst_n`` falling at least 4 ``ingress_clk`` cycles before
  ``ingress_rst_n`` rises, so that the first flush defines the FIFO pointers,
* release both and send a configuration beat before the first group.

The ingress reset also raises a cut, which the core serves after the first flush, so the first
beat is accepted at the later of 83 to 89 ns after ``core_rst_n`` rises and 69 to 74 ns after
``ingress_rst_n`` rises. "KBD slice specification", section "Ingress, buffers and clock gating",
derives both ranges.

Either reset may later be asserted alone at any time, also in mid-traffic. Both clocks must run
until it completes, because the two reset handshakes cross between the domains.

======================  =====================================  ===================================
Item                    ``ingress_rst_n`` alone                ``core_rst_n`` alone
======================  =====================================  ===================================
Shortest pulse          3 ``ingress_clk`` cycles               16 ``core_clk`` cycles
``s_axis_tready``       low from the start of the reset until  low from at most 4 ``ingress_clk``
                        the core has taken the cut marker      cycles after the port falls until
                                                               the FIFO pointers are aligned
Beats already accepted  kept, and the group in progress ends   discarded, with every beat
                        short with a closing beat              accepted until ``s_axis_tready``
                                                               falls
``m_axis_*``            unaffected                             withdrawn from the third
                                                               ``core_clk`` edge after the port
                                                               falls until the core's units leave
                                                               reset, slot numbering restarts at 0
First accepted beat     at least 6 ``ingress_clk`` edges       55 to 61 ns after ``core_rst_n``
                        after the reset ends (empty FIFO)      rises, by the clocks' phase
======================  =====================================  ===================================

A beat on ``m_axis_*`` transferred at the second ``core_clk`` edge after ``core_rst_n`` falls, or
before it, counts as delivered. ``core_rst_n`` is also the reset of the ``m_axis`` interface: a
beat that is offered and not yet taken at that edge is withdrawn, so the decoder's receive side
must be reset with it. The core's units enter reset only when the ingress side acknowledges the
flush, after ``s_axis_tready`` has fallen, and leave it no sooner than the port reset ends (an
ingress reset during it lets them out until the acknowledge returns, with the stream withdrawn).
While ``ingress_rst_n`` is held low they wait for it. After either reset the source sends a
configuration beat, after the reset port has risen, before its next group.

A slice held in core reset keeps every unit clock running, so an idle slice is parked by idling
its stream, never by holding its reset.

Pins
----

Signal pins sit on the die edge. The pin placer chose the order inside each span, so the
positions of single pins must be taken from the DEF or the abstract LEF. Positions below are pin
centres.

=====================  ======  ========================  ======  ==================================
Pins                   Edge    Span (um)                 Layers  Order
=====================  ======  ========================  ======  ==================================
``s_axis_*`` (132)     west    y 93.456 to 100.624       M4, M6  by name in reverse text order from
                                                                 the south: ``tvalid``, ``tuser``,
                                                                 ``tready``, ``tlast``, then
                                                                 ``tdata`` bits 9, 99 to 90, 8, 89
                                                                 and so on, ending with bit 0 at
                                                                 the north end
``m_axis_*`` (142)     east    y 57.104 to 186.896       M4, M6  by driver position,
                                                                 ``tdata[119:0]`` at y 57.104 to
                                                                 116.752, ``tready`` at 118.572,
                                                                 ``tvalid`` at 120.208, ``tlast``
                                                                 at 120.396, ``tuser`` at 120.464
                                                                 to 125.964 and ``tdata[127:120]``
                                                                 at 186.512 to 186.896
Clocks, resets and     south   x 131.216 to 171.180      M5, M7  chains 0 to 14 by chain from the
scan (77)                                                        west, then the other chains packed
                                                                 at the east end with the control
                                                                 pins among them
=====================  ======  ========================  ======  ==================================

On the south edge the scan pins run from ``scan_in[0]`` at x 131.216 um to ``scan_out[33]`` at
171.180 um, and the ingress chains' pins sit among the last core chains, from ``scan_out[34]`` at
168.972 to ``scan_in[34]`` at 170.256. The five control pins are placed as follows:

==================  ===========  =====
Pin                 x (um)       Layer
==================  ===========  =====
``scan_en``         168.684      M5
``core_clk``        168.720      M7
``ingress_clk``     169.104      M7
``ingress_rst_n``   169.260      M5
``core_rst_n``      169.356      M5
==================  ===========  =====

The ``s_axis_*`` span lies just below the staging macros, whose bottom edge is at y = 102.624 um.
Pin shapes are 0.084 x 0.024 um on M4, 0.024 x 0.084 um on M5, 0.069 x 0.032 um on M6 and
0.032 x 0.069 um on M7, each touching the die edge.

Power grid
----------

The supply pins of the block are its M9 stripes. ``VDD`` and ``VSS`` each have 14 shapes of
1.6 um by the full core height (y 2.151 to 186.849 um). A top grid connects onto these stripes
from above M9. M8 carries the horizontal half of the mesh and has no pins.

=====  ==========  =========  ===========  ========  ============================================
Layer  Direction   Width      VDD to VSS   Pitch     Stripes
=====  ==========  =========  ===========  ========  ============================================
M8     horizontal  1.6 um     1.0 um gap   21.6 um   9 pairs, ``VSS`` centred at
                                                     y = 6.160 + 21.6 k (k = 0 to 8), ``VDD``
                                                     2.6 um above
M9     vertical    1.6 um     1.0 um gap   21.6 um   14 pairs, ``VSS`` centred at
                                                     x = 8.052 + 21.6 k (k = 0 to 13), ``VDD``
                                                     2.6 um east
=====  ==========  =========  ===========  ========  ============================================

Below the mesh, rails on M1 and M2 follow the rows, straps on M5 to M7 carry the via stacks, and
denser M5 straps over each SRAM reach its M4 supply pins. The static IR drop at SS is 2.45% on
``VDD`` and 2.19% on ``VSS``, with the block fed over its own M9 pin shapes.

Keep-outs
---------

The core is inset from the die by 2.052 um on the west and east edges and by 2.160 um on the
south and north edges. No cell stands in this margin, but signal wires of the block run in it on
M2 to M7 along all four edges, so the whole die is taken on those layers. Over the die the top
must treat M1 to M7 as blocked. On M8 and M9 the mesh pairs leave 17.4 um gaps.

The macro row runs from x = 2.052 to 161.092 um at y = 102.624 to 186.624 um, 2.376 um inside the
north edge. The DEF holds four soft placement blockages, all in the macro row (the slot beside the
narrow staging macro and three pin channels of 14 um, one west of each pair of context macros), and
no routing blockage. These guide only the block's own placement.

Scan
----

The block has 36 scan chains, each on one clock. Chains 0 to 33 run on ``core_clk`` (740 or 741
flops each, 25,181 in all) and chains 34 and 35 on ``ingress_clk`` (534 and 535). Chain k goes
from ``scan_in[k]`` to ``scan_out[k]``.

In shift mode both clock ports run at 100 MHz and ``scan_en`` is high. ``scan_en`` also opens
every clock gate through its test-enable pin, so every flop shifts and takes its scan input. A
reset port reaches nothing but the functional data input of its synchroniser's first flop, so it
carries no path that a shift uses. The shift timing is analysed with both resets at their inactive
level, and the tester holds them high through a shift. In functional mode ``scan_en`` must be held
low.

Each flop feeds the next one's scan input from its ``QN`` output, so the data inverts at every
stage. The flow's scan chain report lists each chain's length and end flops. All 36 chains shift
clean in the routed netlist (``make scan-shift``).

The chains were stitched after the first global placement. The flops of each clock are sorted west
to east and cut into strips of equal count, one per chain, so chain 0 takes the westmost core strip
and chain 33 the eastmost, and chains 34 and 35 split the ingress flops the same way. Each chain's
path climbs the west half of its strip and comes down the east half, so that both of its ends lie
toward the south edge. Along that path the flops behind one clock gate follow each other, and the
gates take their turns in the order of their median flop. No chain ends on the first stage of a
reset or crossing synchroniser.

A hop from one gate's group to another's sees the skew between their subtrees and can need a hold
buffer in shift. The chains hold 3,387 such hops, against 15,142 in plain location order.

Views
-----

``make views`` builds the views of the frozen routed database in ``build/views/final`` and those
of the ECO database in ``build/views/eco``: GDS, an abstract LEF, Liberty at SS, TT and FF, the
Verilog netlist and SPEF at each corner. The port budgets of the project's SDC count from the mean
clock arrival at the registers, which differs by corner, so the timer writes a plain SDC for each
mode and corner (``func`` and ``shift`` at SS, TT and FF, six files). Each adds that corner's
arrival to its input delays and takes it off its output delays, late for maximum and early for
minimum delays, and sources nothing. Each view is read back after it is written: the abstract and
the Liberty by the router in a small wrapper top, and the netlist with its SPEF and plain SDC by
the timer, whose slacks must match the project's SDC.

Each corner's Liberty model is written in a router session of its own, with only that corner's
libraries and SPEF loaded, so that the fast model carries the fast clock-to-output delays (in the
ECO views, ``m_axis_tvalid`` rises 268 ps after the clock at FF and 503 ps at SS on its faster
arc, and 332 ps and 614 ps on its slower one, at the smallest clock slew and load of each table). The
model is made from a copy of the functional SDC without ``set_driving_cell``, so that the clock
port's driving cell is not counted into every arc; the integrating top gives its own drive.

The timing summaries of the views list two unconstrained endpoints in ``func`` at every corner,
and none in ``shift``. They are the D pins of the two reset synchronisers' first stages
(``u_core_reset_sync.first_stage`` and ``u_ingress_reset_sync.first_stage``). Each reset port
carries only its maximum delay of one core period and a hold false path, with no input delay,
so the arrival at that pin has no clock and the timer's check counts the pin as unconstrained.
The maximum delay still times the path: the timer, on the frozen layout's views at SS, gives it
+994 ps of slack for the core reset and +995 ps for the ingress reset. We leave the SDC as it is, since the pin samples
an asynchronous level by design, and a clocked input delay would add no bound.

ECO database
------------

The kit's late update is taken as an ECO on the frozen routed layout, in ``build/eco``. It keeps the
outline, the rows, every pin with its place, layer and shape, the eight macro places and the power
grid, so the pin, power grid and keep-out figures above hold for it unchanged. It holds 0 banned
cells (the update bans 291 masters). Of the 129,258 frozen standard cells, 55.72% changed, 71,913 by
resizing and 105 as added cells. None was removed. The logic is unchanged. The run record "Kit
update by ECO" gives the swaps and the repair.

The ECO database's sign-off (run record "A second core reset at the end of a flush") reads a
worst setup slack of +8.8 ps in ``func`` at SS, in the reduction's complex multiplier, and a worst
hold slack of +4.3 ps at FF, on the context store's write data into its SRAM, against +21.8 ps and
+4.7 ps on the frozen layout. Its static IR drop is 2.45% on VDD and 2.19% on VSS, and its power
at SS under the sustained workload is 66.05 mW, 42.87 mW of it in the macros.

Its views are built the same way, with the SPEF of each corner extracted with the raised rules of
the kit update. Our own clock report on the ECO, on wires extracted with those rules at SS, reads a
mean ``core_clk`` arrival of 371.1 ps and 73.4 ps of core skew, so its plain SDCs carry arrivals of
their own and must not be mixed with those of the frozen layout.

Compact derivative
------------------

``kbd_slice_compact`` has the ports, clocks, budgets, resets and scan chains of the frozen
layout, laid out again on the updated kit in a smaller outline (``build/compact``). It holds no
banned cell. Its figures here come from its routed layout, from our own clock report on it and
from its sign-off.

==================  ========================================================================
Item                Value
==================  ========================================================================
Die                 276.912 x 173.070 um (47,925 um2), core inset 2.052 um west and east and
                    2.160 um south and north
Macro row           y = 86.688 to 170.688 um, in four groups along the north edge: the
                    staging pair at x = 2.052 um (the 256x32 one 288 nm lower), Q0 to Q2
                    from 32.772 to 96.932 um, R-A and R-B from 154.818 to 188.258 um, and T
                    from 258.120 to 274.840 um
Soft blockages      three, in the macro row (the slot beside the narrow staging macro and the
                    two 14 um pin channels west of Q0 and west of Q2)
``s_axis_*`` (132)  west edge, y 77.200 to 84.396 um, M4 and M6
``m_axis_*`` (142)  east edge, y 157.068 to 172.236 um, M4 and M6, beside T and the LLR unit:
                    ``tdata`` over the whole span, with ``tvalid`` at 164.556, ``tuser`` at
                    164.624 to 165.136, ``tready`` at 165.228 and ``tlast`` at 165.264 among
                    its bits
South pins (77)     x 118.476 to 158.412 um, M5 and M7: ``ingress_clk`` at 127.632,
                    ``core_clk`` at 142.736, ``ingress_rst_n`` at 143.632, ``core_rst_n`` at
                    144.016 and ``scan_en`` at 156.396
Power pins          13 ``VDD`` and 13 ``VSS`` M9 stripes of 1.6 um over the core height (y 2.151
                    to 170.919 um), ``VSS`` centred at x = 8.052 + 21.6 k (k = 0 to 12) and
                    ``VDD`` 2.6 um east. M8 has 8 pairs, ``VSS`` at y = 6.160 + 21.6 k.
==================  ========================================================================

The keep-outs are those of the frozen layout: the whole die on M1 to M7, and the 17.4 um gaps
between mesh pairs on M8 and M9. The grid below the mesh is the frozen layout's. The pin
placer chose the order inside each span, so single pins must be taken from the DEF or the
abstract LEF. ``make views`` builds the derivative's views in ``build/views/compact``, with the
SPEF of each corner extracted with the raised rules of the kit update.

Estimates
---------

The SRAM macros have typical views only, so the constraints give them a 10% derate, early and
late, at every corner. Every figure that rests on those views is an estimate:

* macro timing, with a read clock-to-output of 218 ps from the typical view (240 ps derated),
  and so every slack on a path through a macro pin, in sign-off and in the block's Liberty views
  at every corner,
* macro power, 42.86 mW of the 64.59 mW at SS under the sustained workload,
* the static IR drop, which assumes 3 mW for each macro.
