Mutation runs
=============

``signoff run signoff/kbd_slice.toml --only mutants`` reads the RTL through a second front end,
draws 30 mutants over all modules and 20 in control logic, and runs the ten testbench runs on each.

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
