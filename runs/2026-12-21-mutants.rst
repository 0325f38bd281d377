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

The same five mutants survive over all modules:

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
each and scales of 1 to 6). Both pass on the RTL, and neither caught them. The miss stands in
``signoff/pending``.
