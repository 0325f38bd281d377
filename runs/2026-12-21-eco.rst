Kit update by ECO
=================

The kit's late update bans the weakest drive of every logic cell in RVT, LVT and SLVT and the
AOI and OAI gates with three input groups, and raises wire capacitance 10% on M1 to M4 and 6% on
M5 to M7. We take it as an ECO on the frozen routed layout (RTL of ``31d622e``, layout of the
flow at ``c9fac89``), with the frozen design's sources and scripts unchanged. No RTL or testbench
patch was needed, so ``eco/`` holds the stage's script and make include only.

The update, derived at build time
---------------------------------

``make kit`` derives three things from the installed kit into ``build/kit``: the banned list
(291 masters; 48 families lose every member and are kept out of synthesis and repair from the
start), extraction rules with the coupling and fringe capacitance of each metal layer's tables
raised by its factor (resistance tables copied unchanged), and the router's layer RC raised the
same way. Signal and clock wire estimates are raised 10%, because 64% of the signal and 63% of the
clock wire of the frozen layout lies on M2 to M4.

``make kit-update-table`` extracts the frozen routed layout once with the kit's rules and once
with the raised ones and compares them layer by layer:

.. code-block:: text

    layer raise     rules  layer_rc   ground fF   ratio  coupled fF   ratio resistance
    M2     1.10    1.1000    1.1000     21593.7  1.1000      3187.1  1.1000   1.000000
    M3     1.10    1.1000    1.1000     29831.2  1.1000      6794.3  1.1000   1.000000
    M4     1.10    1.1000    1.1000     27650.3  1.1000      6986.1  1.1000   1.000000
    M5     1.06    1.0600    1.0600     18558.5  1.0604      4461.9  1.0600   1.000000
    M6     1.06    1.0600    1.0600     16227.1  1.0628      4076.0  1.0600   1.000000
    M7     1.06    1.0600    1.0600      6708.1  1.0600      1310.5  1.0600   1.000000
    kit-update-table: PASS every layer within 0.5% of its raise, resistance unchanged

M5 and M6 read slightly above 1.06 on ground capacitance, because the coupling to a wire two
layers up comes from the lower layer's tables and part of it lands on the upper wire's ground.
M1, M8 and M9 carry no signal wire and are checked figure by figure in the rules only. The check
failed, as it should, on rules raised 10% on M5 to M7 too (``make kit-update-table-bad``).

The ECO stage
-------------

``make eco`` (``eco/eco.tcl``) reads the frozen routed database at both corners with the raised
RC, swaps every banned instance by a master map, legalises the swapped cells with every other cell
locked, destroys and reroutes the wires of every net on a swapped cell (its pin shapes change),
repairs on wires extracted with the raised rules, fills, and checks that no banned cell remains.
The flow's finish then writes the GDS for a variant of its own.

Each banned master takes the smallest permitted drive of its family and Vt that is at least as
strong. All 58 banned masters in the frozen layout found one in their own Vt, so no other Vt was
taken: SDFHx1 became SDFHx2 (26,167 flops), MAJx2 MAJx3, AO32x1 AO32x2, BUFx2 BUFx3 and INVxp33
INVxp67, among others (``build/eco/reports/master_map.txt``). The repair sizes and buffers only,
with no remapping of logic. Its dont-use list is the banned list and the flow's own, except the
flow's bar on scan flops: with the scan flops barred from sizing, the paths into the clock-gate
enables of the search layers stayed 5 ps short at SS.

.. code-block:: text

    start     slow setup   12.6 hold   20.3  fast setup  360.0 hold   10.2  core skew 51.4  cells 128524
    swapped 70818 cells, 29772 of them moved, wires of 116452 nets routed again
    swapped   slow setup  -81.2 hold   12.2  fast setup  363.1 hold   -0.2  core skew 52.7  cells 128524
    repair inserted 140 cells and resized 709
    repaired  slow setup    5.7 hold   12.2  fast setup  363.1 hold   10.2  core skew 52.7  cells 128664
    no banned cell remains
    run time 111 s

These are the router's figures at the raised capacitance, with the SPEF read for each corner.
Slew, capacitance and fanout had no violation at any step. The router's check found one marker,
a VDD to VSS spacing on M4 beside the staging macro, which the frozen layout has too.

The ECO's own targets
---------------------

.. code-block:: text

    banned-count: PASS 0 banned instances of 128,672 in build/eco/kbd_slice.v (291 banned masters)
    changed-share: frozen standard cells 128,524
    changed-share: resized 71,160
    changed-share: added 140
    changed-share: removed 0
    changed-share: share 55.48% of the frozen standard cells
    changed-share: fill, tap and decap cells 173,463 frozen, 177,261 in the ECO, not in the share
    changed-share: PASS 55.48% of 128,524 standard cells changed, outline, rows, macros, pins and registers held

The share is large because the frozen design keeps every weakest drive that has a stronger
sibling, as the plan intends: only families with no permitted member are kept out of the frozen
netlist. Each banned-count and changed-share check failed on its bad input
(``make banned-count-bad changed-share-bad``: a netlist with one banned instance, an ECO layout
with a macro moved, and one with a flop removed).

Not checked here: the fallback to another Vt in the master map never ran, because no banned
master needed it.
