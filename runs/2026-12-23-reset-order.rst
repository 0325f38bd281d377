Core reset order and the LLR stream gate
========================================

Checks at the ports of the release 1.0 RTL (frozen at ``31d622e``) found two faults and the
constraints a third. The RTL changes went in at ``1d6783d`` and ``e50a10d``, the constraint
reasons at ``3726407``, and every level was laid out again from synthesis on: the frozen layout,
the ECO through the kit's late update on it, and the compact derivative.

Causes and fixes
----------------

A core reset put the core's units in reset at the second ``core_clk`` edge after ``core_rst_n``
fell, while the ingress side learned of it through the flush request one core edge and two
ingress edges later. Over 12 resets, 36 beats were accepted up to 10.8 ns after the units were in
reset. The synchronised port reset now raises the flush request, stops the FIFO reads and
withdraws the LLR stream at once, and the units enter reset at the edge at which the core sees
the acknowledge, which the ingress side raises after lowering ``s_axis_tready`` and clearing its
write pointer. The request rises only while the acknowledge is low, which takes the place of the
31-cycle guard against a stale acknowledge. The blanking count still runs from the end of the
port reset, so the first beat after a core reset alone keeps its 55 to 61 ns.

With the units' reset waiting for the ingress side, the core's cut flops had no defined value at
power-up until the ingress reset ended. A first version let the ingress side take that value as
its cut acknowledge (a skipped marker in two states, an unknown ``s_axis_tready`` in four), and a
sweep of the power-up order showed the skipped marker in 49 of 2,404 runs. The port reset now
clears the cut flops at once (``e50a10d``).

``m_axis_tuser`` and ``m_axis_tlast`` came straight from the egress register, whose synchronous
reset cleared them one edge after ``m_axis_tvalid`` fell. All three now take one gate, low
whenever the stream is withdrawn.

The functional SDC said that both resets assert asynchronously, and the shift SDC justified its
case analysis on the reset ports by a direct gate of ``m_axis_tvalid``. Both reasons now say
that a reset port reaches nothing but the data input of its synchroniser's first flop, which
takes its scan input in shift. No bound changed, and the change adds no crossing: the units'
reset and the stream flop are ``core_clk`` flops.

Tests
-----

The top-level testbench is locked, so the new checks sit in the FIFO unit testbench and in a
checker bound into the slice under the top-level testbench.

===================================================  =============================  ==================
Check                                                Release 1.0 RTL                This RTL
===================================================  =============================  ==================
FIFO unit bench: ``s_axis_tready`` low from the      fails, 1,260 errors over 475   passes, seeds 1 to
units' reset to the pointer alignment                units' resets, the first 20    8, and seed 3 in
                                                     all ``s_axis_tready`` high     four states
                                                     (earlier FIFO behind a port
                                                     adapter, seed 1)
``make stream-check``: tuser and tlast low while     ``m_axis_tuser 001`` with      passes
tvalid is low, bench ``reset_core`` and              ``m_axis_tvalid`` low
``reset_ingress``                                    (``make stream-check-bad``)
Top-level bench, all twelve runs                     passes                         passes
First beat after a core reset alone (bench)          55 to 61 ns                    55.7 to 59.4 ns
===================================================  =============================  ==================

The earlier RTL also fails the bound checker in the top-level bench's ``reset_core`` at 9,274 ns
with ``m_axis_tuser 001`` while ``m_axis_tvalid`` is low. The first beat after power-up was swept
with the FIFO and both reset synchronisers (601 release offsets of ``ingress_rst_n`` from -300 to
+300 ns against ``core_rst_n``, four clock phases each, random power-up state): 83.7 to 88.9 ns
after ``core_rst_n`` rises when ``ingress_rst_n`` rises first, 69.2 to 73.3 ns after
``ingress_rst_n`` rises when it rises 30 ns or more later, and the cut's marker served in all
2,404 runs. The plan derives both ranges edge by edge. The case of an ingress reset during a core
reset, which lifts the units' reset until the acknowledge returns, is reached by the FIFO bench's
overlapping resets but is not checked on its own.

The mutant draw of the function checks on this RTL numbers the survivors 10 (CORDIC bound), 26
(context unit's clock-gate test pin), 98 (format accept) and 102 (reciprocal normalisation),
the same four mutants as 11, 27, 98 and 101 of the earlier draw.

Layouts
-------

Every stage ran on this machine with the flow's thread counts. Synthesis to GDS took 218 s for
the frozen layout and 220 s for the derivative, and the ECO 93 s.

The first frozen layout of this RTL sized its outline from the netlist, as the floorplan script
then did, and the netlist's 1,123 cells more gave a die of 57,317 um2. Its recording run failed
sign-off's goals against the 57,154 um2 fixed at the RTL freeze, with every other check passing
(``make signoff`` at ``5a7b012``):

.. code-block:: text

    FAIL  goals        1 of 2 items passed, 0 s
    SIGNOFF FAIL kbd_slice (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The floorplan script now lays the core out as the 684 rows of 5,524 sites of the first freeze
(``4348568``), and the netlist takes 53.1% of it. The derivative's outline was already fixed at
625 rows, so its layout did not change.

=======================================  ==================  ==================  ==================
Figure                                   Frozen              ECO                 Compact
=======================================  ==================  ==================  ==================
Synthesized cells                        118,106             (frozen netlist)    116,933
Routed standard cells                    130,293             130,424             127,333
Router's setup / hold estimate at SS     +19.6 / +10.0 ps    +8.5 / +13.8 ps     +17.5 / +10.1 ps
Core skew at SS, insertion               64.1 ps, 364.5 ps   69.2 ps, 369.2 ps   51.3 ps, 380.2 ps
Utilization, floorplan / routed          53.1% / 55.2%       53.1% / 57.5%       65.4% / 67.9%
SLVT share                               6.1%                6.2%                6.6%
Idle against workload power              6.6%                7.5%                7.1%
=======================================  ==================  ==================  ==================

The ECO swapped 71,764 banned cells and changed 55.44% of the frozen layout's standard cells
(72,102 resized, 131 added), with 0 banned instances left. Scan shift (36 of 36 chains), the
four-state reset simulation and the equivalence proofs of the routed netlists pass on all three,
and on the derivative the router's rule check (0 markers) and the banned count (0).

Sign-off
--------

Each recording run (``signoff run signoff/NAME.toml -j 4 --record``) was made in a clean clone
with ``build/`` on the build of these layouts, so the lock check was not applicable there.
``signoff lock`` in the working checkout passes. The compact derivative's run overlapped the
frozen level's first run and its second one, and the ECO level's run the frozen level's tail;
memory peaked at 45.5 GiB of 47 when a third, partial run was added, which was stopped.

The compact derivative's run gave SIGNOFF PASS (27 passed, none open) in 5,800 s, with setup
+18.3 ps at SS, hold +6.9 ps at FF, 66.50 mW at SS (42.83 mW of it in the macros) and IR drop
2.40% on VDD. The frozen level's run, at ``4348568`` on the layout in the fixed outline, gave SIGNOFF PASS
(27 passed, none open) in 6,903 s, with setup +25.0 ps at SS, hold +5.4 ps at FF, 64.46 mW at SS
(42.84 mW of it in the macros), IR drop 2.44% on VDD and die 57,154 um2. The ECO level's run, at
``4348568`` on the ECO of that layout, gave SIGNOFF PASS (28 passed, none open) in 5,340 s, with
setup +11.2 ps at SS, hold +5.8 ps at FF, 65.83 mW at SS and IR drop 2.44% on VDD.

.. code-block:: text

    SIGNOFF PASS kbd_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kbd_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kbd_slice_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``make views`` then built and read back the hand-off views of all three databases (1,418 s, exit
0). The timer's read-back gives +19.6 ps of setup slack at SS on the frozen netlist, SPEF and plain
SDC, against sign-off's +25.0 ps. The report excerpts, the README and the integration notes take
their figures from these runs. No release run (``--release``) was made on these layouts.
