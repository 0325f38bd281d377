A second core reset at the end of a flush
=========================================

A sweep of a second core reset against the RTL frozen at ``e50a10d`` found that the ingress side
could raise ``s_axis_tready`` inside the second reset. The RTL change went in at ``0fac73e``, and
every level was laid out again from synthesis on: the frozen layout, the ECO through the kit's
late update on it, and the compact derivative.

Cause and fix
-------------

The port reset raised the flush request only while ``flush_ack_sync`` was low, so that any
acknowledge seen after the request answered it. A second reset whose synchronised fall met the
edge at which the first flush dropped its request found the old acknowledge still high, and the
request stayed low for the acknowledge's whole round trip. The ingress side knows only the
request. It finished the old handshake, returned to idle and raised ``s_axis_tready`` 18 ns after
the second fall, with ``core_rst_n`` still low. The new request then cleared the write pointer,
which discarded the configuration beat offered after the rise, and the parser discarded the
group behind it.

The port reset now raises the request at its first edge in every state of the handshake. An
acknowledge that is high at that edge is marked stale. The units enter reset only once the core
has seen it low, after which the next acknowledge answers the new request, or once it has stayed
high for 16 edges. In the first case the ingress side saw the request low and its acknowledge
reaches the core low within 12 edges. In the second it never saw the one-edge low, stayed in its
acknowledged state with ``s_axis_tready`` low and the write pointer cleared, and its acknowledge
answers the new request. The release 1.0 RTL also raised the request at once, but took any
acknowledge after a fixed 31 cycles. The change adds five flops (the stale flag and a 4-bit
count) on ``core_clk``, and no crossing.

Tests
-----

The FIFO unit testbench gains ``+test=second_reset``, which its default run (``make tests``)
also makes. It places the first fall at four phases of ``core_clk`` and sweeps the second fall
from 30 to 54 ns after the first rise in 0.2 ns steps, 484 runs in all, each with 16-cycle
pulses. It checks ``s_axis_tready`` low at every ingress edge from the fourth after any fall of
``core_rst_n`` until the core aligns its pointers, in every phase of the bench, and offers a beat
after the second rise that must be read out. It also fails when the sweep never reaches the old
acknowledge high with the request low.

========================================  ===============================  ======================
Check                                     RTL of ``e50a10d``               This RTL
========================================  ===============================  ======================
``+test=second_reset``, 484 runs          fails in 180 to 184 runs, seeds  passes, seeds 1 to 8,
                                          1 to 8 (181 in four states,      and seed 3 in four
                                          seed 3)                          states
``s_axis_tready`` high after the fourth   second falls 36.8 to 47.8 ns     never
ingress edge                              after the first rise, 16 to 22
                                          ns after the fall
Beat offered after the second rise lost   second falls 36.8 to 43.4 ns     never, taken 55.2 to
                                          after the first rise             60.4 ns after the rise
Default run, earlier phases                41 to 73 errors a seed in the    passes
                                          short and end-of-flush core
                                          resets
Top-level testbench, sixteen items        passes                           passes
========================================  ===============================  ======================

.. code-block:: text

    FAIL second_reset phase 0, second fall 37.8 ns after the first rise: s_axis_tready high at 2 ingress edges, the first at 7891615 (21.8 ns after the second fall at 7869864)
    FAIL second_reset phase 0, second fall 37.8 ns after the first rise: beat offered at 7889580, 0.8 ns after the second rise, taken at 7891615 and never read

On this RTL the old acknowledge was still high at the second reset's first edge in about 250 of
the 484 runs. A probe of the stale flag (a copy of the RTL with two counters, not committed) saw
the 16-edge limit end the wait 39 and 42 times and the acknowledge fall 282 and 271 times in the
default runs of seeds 1 and 2, so both exits are taken. The fourth ingress edge itself is not
checked, since a beat taken there is in flight, as the interface specification allows. The window ends when the core leaves its flush
state, one core edge after the alignment. The ingress clock's phase is not swept beyond the
bench's drift.

The top-level testbench, which is locked, passes all sixteen items on this RTL but never brings a
core reset onto the end of a flush. Sign-off's coverage on this RTL finds two lines unreached,
both in the stale acknowledge's count, and a mutant of the stale rule would survive its draw. The
mutant draw of this RTL numbers its survivors 10, 26, 98 and 102, the same four mutants as on the
RTL of ``e50a10d``.

Layouts
-------

Every stage ran on this machine with the flow's thread counts: synthesis to GDS in about four
minutes a level and the ECO in 87 s. The netlist holds 690 cells fewer than that of ``e50a10d``,
so every figure of the layouts moved a little.

=======================================  ==================  ==================  ==================
Figure                                   Frozen              ECO                 Compact
=======================================  ==================  ==================  ==================
Synthesized cells (sign-off's count)     117,416             (frozen netlist)    116,616
Routed standard cells                    129,258             129,363             127,118
Router's setup / hold estimate at SS     +14.3 / +10.1 ps    +1.5 / +10.2 ps     +17.5 / +10.1 ps
Global route overflow                    60 tracks on 59     routing kept,       4 tracks on 4
                                         edges, none short   116,950 nets        edges, none short
                                                             routed again
Core skew at SS, insertion               63.3 ps, 366.6 ps   73.4 ps, 371.1 ps   62.6 ps, 377.3 ps
Utilization, floorplan / routed          53.0% / 55.1%       53.0% / 57.4%       65.5% / 67.8%
SLVT share                               6.8%                7.0%                7.7%
Idle against workload power              6.9%                7.9%                8.0%
=======================================  ==================  ==================  ==================

The ECO swapped 71,562 banned cells and changed 55.72% of the frozen layout's standard cells
(71,913 resized, 105 added), with 0 banned instances left. Scan shift (36 of 36 chains), the
four-state reset simulation and the equivalence proofs of the routed netlists pass on all three,
and on the derivative the outline's bad case, the router's rule check (0 markers) and the banned
count (0).

Sign-off
--------

Each recording run (``signoff run signoff/NAME.toml -j 4 --record``) was made in a clean clone
with ``build/`` on the build of these layouts, so the lock check was not applicable there.
``signoff lock`` in the working checkout passes. Each run started once the run before it had a
result for every heavy check, so at most two overlapped.

=======================  ===============  ===============  ===============
Figure                   Frozen           ECO              Compact
=======================  ===============  ===============  ===============
Verdict                  PASS, 27 passed  PASS, 28 passed  PASS, 27 passed
Wall time                6,073 s          5,176 s          6,024 s
Setup at SS (``func``)   +21.8 ps         +8.8 ps          +24.1 ps
Hold at FF               +4.7 ps          +4.3 ps          +6.2 ps
Power at SS (estimate)   64.59 mW         66.05 mW         66.06 mW
IR drop on VDD           2.45%            2.45%            2.40%
Wire length              803,375 um       818,215 um       734,555 um
=======================  ===============  ===============  ===============

.. code-block:: text

    SIGNOFF PASS kbd_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kbd_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kbd_slice_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``make views-final``, ``make views-eco`` and ``make views-compact`` then built and read back the
hand-off views of each database after its run. The timer's read-back gives +15.9 ps of setup
slack at SS on the frozen netlist, SPEF and plain SDC (sign-off +21.8 ps), +2.1 ps on the ECO
(sign-off +8.8 ps) and +17.4 ps on the derivative (sign-off +24.1 ps). The report excerpts, the
README and the integration notes take their figures from these runs. No release run (``--release``) was made on
these layouts, and ``make signoff`` and ``make signoff-compact`` did not run as one command.
