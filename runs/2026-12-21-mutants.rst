Mutation runs
=============

``signoff run signoff/kbd_slice.toml --only mutants`` reads the RTL through a second front end,
draws 30 mutants over all modules and 20 in control logic, and runs every testbench run on each.

First run (commit ``c7df52b``)
------------------------------

The run stopped before any mutant: with no mutant on, the workload run failed at its first beat
(``expected tdata 00000007c400001ef000008bc00001f1 tuser 000``, ``seen 0... 200``), so every vector
came out with no candidate. The same testbench passed on the RTL in Verilator, also from random
initial state.

We found the cause by reading one unit at a time through that front end into the otherwise
unchanged RTL bench. The reduction engine, search, LLR unit, egress, FIFO, staging, context store
and clock control all passed the workload run. The parser failed it, and its unit testbench
reported "channel matrix differs" on every group. The H buffer was written with a variable
part-select (``h_data[AXIS_W * channel_beat +: AXIS_W]``), which that front end read wrongly. The
parser now writes one explicit slice a beat (commit ``feb0c41``), and its unit testbench passes on the
RTL and on that front end's netlist.

Later runs
----------

.. list-table::
   :header-rows: 1

   * - Commit
     - All modules (bar 85% of 30)
     - Control logic (bar 70% of 20)
     - Change before the run
   * - ``feb0c41``
     - 25 of 30 (83.3%)
     - passed
     - parser fix
   * - ``87b9e6a``
     - 25 of 30 (83.3%)
     - passed
     - small-scale groups
   * - ``069973c``
     - 25 of 30 (83.3%)
     - passed
     - fresh-channel groups
   * - ``f6cd2d4``
     - 28 of 30 (93.3%)
     - passed (17 of 20)
     - ``+test=reciprocal`` and ``+test=counter``, a wider ``+test=limits``
   * - ``5581470`` with the reset change
     - 28 of 30 (93.3%)
     - passed (17 of 20)
     - core reset asserted through its synchroniser, testbench to the new reset rule
   * - after release 1.0, with the bench change below
     - 28 of 30 (93.3%)
     - passed (18 of 20)
     - a weak-root group in ``+test=limits`` for layer 3's seventh path bank

Up to ``069973c`` the same five mutants survived over all modules:

* ``kbd_reduce_cordic.sv`` line 134, bit 20 of the saturation bound -2^25 inverted. No input
  within the Q0.11 range of H brings the CORDIC near that bound.
* ``kbd_clock_gate.sv`` line 12, the context unit's gate test pin stuck at 1. The unit is then
  clocked in every cycle and no output changes. Naming the gate's test pin under ``[[inserted]]``
  did not set it aside, so that setting was not kept.
* ``kbd_reduce_recip.sv`` line 115 and ``kbd_reduce.sv`` line 181, one low-order bit of the
  reciprocal's partial product and of the stored reciprocal. The size-reduction rounding absorbs
  such an error in every channel that the bench draws.
* ``kbd_llr_minimum.sv`` line 59, the counter-hypothesis of stream 4's first bit lost when a closer
  inside candidate replaces the best one. That needs an outside candidate ahead of two inside ones
  out of distance order that differ in that bit, at a scale small enough that the field is not
  saturated.

Two sets of groups were added to the short-group run for the last three (twelve groups at LLR scales
of 1 to 4 with every modulation of stream 4, then 64 groups of four vectors with a fresh channel
each and scales of 1 to 6). Both pass on the RTL, and neither caught them.

Two new runs then aimed at them directly. ``+test=reciprocal`` sends six groups whose reduction
result turns on low bits of the reciprocal: three channels are found as the run goes, where
bit 9 of the stored reciprocal decides a rounding, and three are fixed in the bench, where bit 13
of the reciprocal's partial product decides one (an offline search found about one such channel
in 28,000, too slow to repeat in every run, so the bench only checks that each still qualifies).
``+test=counter`` sends 32 vectors whose LLR of stream 4's first bit depends on the update made
when a closer candidate replaces the best one, at every modulation of stream 4 and LLR scales 0
and 1. With both, the run of ``f6cd2d4`` caught 28 of 30. The CORDIC bound, which no legal
input reaches, and the context unit's gate test pin, which changes only power, still survive. In
control logic one mutant was set aside by the tool and replaced, which leaves 17 of 20.

Synchronised core reset
-----------------------

The core reset is now asserted as well as released through its two-flop synchroniser. The
testbench follows the new rule. A beat taken at the first two ``core_clk`` edges after
``core_rst_n`` falls is compared with the model as delivered, and a beat at the third edge or
later in the reset fails the run. ``+test=reset_core`` now takes two waiting beats at those edges
with the egress full, and its shortest pulse is three cycles. With no mutant on, all twelve runs
pass, also from a start of all ones. The score is unchanged:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 793 s
   all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   survivor 11 (all): rtl/kbd_reduce_cordic.sv:134: bit 20 of a constant inverted in
     'rounded < -(CORDIC_W+1)'(2**(FIX_W-1))', in the logic of u_reduce.u_cordic.unit_z
   survivor 27 (all): rtl/kbd_clock_gate.sv:12: u_clock_ctrl.u_ctx_gate.scan_en stuck at 1
     at pin SE of u_clock_ctrl.u_ctx_gate.u_cell

The control survivors were 98 (``kbd_reduce_format.sv`` line 136), 99 (``kbd_layer.sv`` line
563) and 101 (``kbd_reduce_recip.sv`` line 87). None was set aside. Their analysis follows the
CORDIC and clock-gate sections below.

CORDIC saturation bound
~~~~~~~~~~~~~~~~~~~~~~~

The mutant is in the clamp of ``unit_z``, the z part of the unit vector. The unit vector comes
from the inverse rotations applied to (``CORDIC_START``, 0, 0), and the input enters only through
the 28 signs that vectoring recorded. Each micro-rotation i is a half turn scaled by
1 + 2^(1-2i), so the fourteen of them scale the length by the gain K = 1.758400. The start is
2^18 / K in the state, which has 18 fraction bits, so the result has length 2^18, that is 1.0.
The truncating shifts add a few least significant bits. We ran all 4^14 sign choices through the
RTL's arithmetic in a short C program outside the repository, and the z part stays within -262,161
and +262,165 in the state, or -8,193 and +8,193 after rnd(., 5).

A word has 13 integer bits, sign included, and 13 fraction bits, so the clamp sits at the most
negative word, -2^25 least significant bits or -4096.0. The mutant moves it to -2^25 + 2^20, or
-3968.0. The largest magnitude that any input reaches at that point is 1.0001, legal or not,
which is about 4,000 times less than either bound. The clamp therefore never acts, and the mutant changes no
output. The prover did not settle the 14-step sequence within its time, so the mutant stays a
survivor.

=============================================  ==================  ===========
Quantity                                       Word LSBs (2^-13)   Value
=============================================  ==================  ===========
Largest abs(z) after rounding, all signs       8,193               1.0001
Clamp                                          -33,554,432         -4096.0
Clamp with the mutant                          -32,505,856         -3968.0
=============================================  ==================  ===========

Context unit's gate test pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the test pin stuck at 1 the context store is clocked in every cycle. Each of its registers
has an enable, so no port changes and only idle power shows the fault. The plan's section on unit
clock gating (chapter "Clocks, floorplan and budgets") stops a unit's whole clock subtree when it
has no work, so in the idle window of ``+test=idle`` no unit clock may pass an edge. The plan
gives no allowance in edges. The enables fall within a cycle of the last work, and the window
opens 200 cycles after the last beat.

We tried a check that counts the rising edges of the seven unit clocks (``dut.parser_clk`` to
``dut.egress_clk``) inside the idle window and fails on any. On the RTL all seven counts were 0.
With the test pin tied to 1 in a copy of the RTL, the run failed as it should:

.. code-block:: text

   ERROR 5398.4 ns idle: the context store clock ran 2000 edges in the idle window

The check was not kept, because sign-off rejects any reference from the testbench into the design
and the mutant runs simulate a flat netlist in which those nets have no names. The mutants check
would then not run at all:

.. code-block:: text

   fail bench/inside: 7 places where the bench reaches inside the design:
     tb/kbd_slice_tb.sv:287 dut.egress_clk, tb/kbd_slice_tb.sv:287 dut.llr_clk, ...
   %Error: ... Can't find definition of 'egress_clk' in dotted variable/method: 'dut.egress_clk'

The clock controller's unit testbench does catch the fault (``ERROR 589: unit 2: edge 1,
clock_on was 0``), but it is not among the runs that the mutant score counts. Sign-off's power
analysis of the idle window should show the six context macros clocked. We did not run it with
the fault in. The mutant stays a survivor, and 28 of 30 is above the bar of 26.

Control survivors after release 1.0
-----------------------------------

The three control survivors were analysed after the release runs. One gained a test. The other
two change no port, as argued below, and stay survivors, since neither argument is a proof that
sign-off's prover settled.

Layer 3's seventh path bank (99)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the drawn netlist the mutant forces only the write enable of ``shadow_path[6]`` in layer 3 (the
path part; point and sign keep their enable). That register then takes every parent's path, and
its last write in a vector is the eighth parent's. Layer 3 reads the bank one cycle after the
eighth slot, so any survivor of the seventh parent carries the eighth parent's u4 down to layers
2 and 1. The seventh parent is the root's (a=2, b=1) child, which rarely wins, and in the twelve
runs its wrong path never changed a beat.

It does change beats when R(4,4) is far below R(3,3): the root's children then get nearly equal
distances. ``search_vector`` in the search model takes an optional stale layer and parent, for
which that parent's children carry the last parent's path. ``+test=limits`` now draws sheared
channels with R(4,4) under an eighth of R(3,3) until one gives vectors whose beats differ between
the plain and the stale search, and sends up to four of them as one group. Results, each from
``signoff run signoff/kbd_slice.toml --only design,bench`` with its own output folder:

=====================================================  ============================================
Bench and RTL                                          Result
=====================================================  ============================================
New bench, unchanged RTL                               bench 16 of 16 passed, 4 vectors found
New bench, the mutant written into a copy of the RTL   ``+test=limits`` fails (beat 18: expected no
                                                       candidate, tuser 207; seen tuser 007)
=====================================================  ============================================

``make tests`` passes with the model change. The function checks as CI runs them
(``--only lock,design,bench,coverage,mutants``) then give 28 of 30 over all modules and 18 of 20
in control logic, with lines and branches still at 100%. Sign-off's gate-level simulation with the
new bench (``--only gatesim``, on the build of release 1.0) passed 24 of 24 on the frozen
layout's synthesis and routed netlists and 24 of 24 on the ECO layout's. The new group covers the seventh bank of
layer 3 only; the other banks and layers have no such group.

Format handshake (98)
~~~~~~~~~~~~~~~~~~~~~

The mutant reduces ``accept`` to ``ctx_wr_ready``, so it differs only where ``valid && clock_on``
is 0:

* ``valid`` at 1 with ``clock_on`` at 0 does not occur. The reduction unit's clock enable is a
  register on the free clock loaded with ``busy``, which includes the format unit's ``valid``, and
  the sequencer's FORMAT state, which sets ``valid``, counts as busy too.
* With ``valid`` at 0, the extra accepts move ``beat`` and ``ctx_wr_data`` between reset and the
  first start, and raise ``done`` while ``beat`` stands at the last macro. The context store reads
  slot, macro and data only under ``ctx_wr_valid``, which the mutant leaves as it was, and
  ``start`` reloads all three ahead of any accept. The sequencer reads ``done`` only in its WRITE
  state, which it enters on the edge that sets ``valid`` and leaves on the edge that clears it.

With the mutant written into a copy of the RTL, all twelve runs pass. Two assertions on
``core_clk`` in a scratch copy of the top (``valid`` implies the unit's clock enable, and WRITE
exactly when ``valid``) held in all twelve runs, and an inverted copy of the second failed every
run, so they were evaluated. This is a simulation argument, not a proof.

Reciprocal normalisation (101)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the drawn netlist the mutant forces the shared load enable of ``leading``, ``mantissa`` and
``not_positive`` to ``active``, so they load on every active step instead of step 0 alone. They
load from ``x`` alone, and ``x`` changes only on ``start``, which also sets the step to 0. Whenever
the unit is active past step 0, the registers therefore already hold the values that ``x`` gives,
and each extra load writes the value held. The two designs step together from reset for any
input, so no output of the unit changes. Only the enable toggles more.

With the mutant written into a copy of the RTL, all twelve runs pass. The invariant (past step 0
while active, the three registers equal their functions of ``x``) was proved by k-induction at
depth 4, with free inputs and reset in the first cycle, by an open property checker on a copy of
the module outside the repository; the same check with the step guard dropped failed, as it
should. The equivalence of the two designs then rests on the argument above, not on a miter
proof.

