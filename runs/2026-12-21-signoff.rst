Sign-off of both levels
=======================

``make signoff`` ran on a clean clone of commit ``c9fac89`` with an empty build folder: the
frozen layout from synthesis to GDS, its own checks, the ECO on it and the ECO's own checks. Its
two ``signoff run`` lines asked for ``--record --release`` together, which the command refuses:

.. code-block:: text

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares its figures with the recorded ones, so it must follow a recording run. Every
other step of the target ran and passed. The two recording runs were then made by hand in the same
clone on the same build, one after the other, with the command that the target now holds
(``signoff run signoff/NAME.toml -j 4 --record``, commit ``72ef569``). The routed DEFs of the
frozen and ECO layouts in that clone are byte for byte those of the working build.

Frozen layout
-------------

.. code-block:: text

    PASS  slack        36 of 36 items passed, 1361 s
    PASS  drc          3 of 3 items passed, 5308 s
    PASS  mutants      2 of 2 items passed, 5556 s
    PASS  rtl          7 of 7 items passed, 7051 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=1.1698e+05 die_area_um2=57154 cell_area_um2=20836 power_mw=65.024
      setup_slack_ns=0.021535 hold_slack_ns=0.005331 ...
    SIGNOFF PASS kbd_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a clone that holds no copy of the locked limits; ``signoff
lock`` in the working checkout passed. The run took 118 minutes, of which the rtl check took the
last 25, while the ECO's idle-power runs and a CI run went on beside it. All lines are in
``doc/reports/frozen_signoff.txt``.

The project's own checks in the same ``make signoff``:

.. code-block:: text

    clock_skew: PASS core_clk skew 53.2 ps (target 80 ps), insertion 363.2 ps, 25182 sinks
    idle-power: PASS 6.6% of the workload's standard-cell power (limit 15%)
    scan-shift: PASS 36 of 36 chains, 534 to 741 flops, 1490 shift cycles
    reset-sim: PASS 0 of 4 control ports unknown in 80 core cycles after reset
    utilization: PASS 53.0% at the floorplan (target 53%, within 1 point), 55.0% in the layout
    slvt-share: PASS 6.4% SLVT (8,229 of 128,524 standard cells, limit 32%)

The equivalence proof of the routed netlist against synthesis passed in 7 s.

ECO layout
----------

The ECO level's recording run was still going when this record was first written.

The ECO's own checks in the same ``make signoff``:

.. code-block:: text

    kit-update-table: PASS every layer within 0.5% of its raise, resistance unchanged
    banned-count: PASS 0 banned instances of 128,672 in build/eco/kbd_slice.v (291 banned masters)
    changed-share: PASS 55.48% of 128,524 standard cells changed, outline, rows, macros, pins and registers held
    clock_skew: PASS core_clk skew 52.6 ps (target 80 ps), insertion 368.1 ps, 25182 sinks
    idle-power: PASS 7.5% of the workload's standard-cell power (limit 15%)
    scan-shift: PASS 36 of 36 chains, 534 to 741 flops, 1490 shift cycles
    reset-sim: PASS 0 of 4 control ports unknown in 80 core cycles after reset
    utilization: PASS 53.0% at the floorplan (target 53%, within 1 point), 57.4% in the layout
    slvt-share: PASS 6.7% SLVT (8,563 of 128,664 standard cells, limit 32%)

The equivalence proof of the ECO netlist against synthesis passed in 7 s.

Before and after
----------------

==========================================  ====================  ====================  ====================
Figure                                      First layout          Frozen layout         ECO layout
                                            (``d2013a5``)         (``c9fac89``)         (``c9fac89``)
==========================================  ====================  ====================  ====================
Verdict                                     OPEN (crossings)      PASS                  not yet run
Worst setup slack                           +21.1 ps              +21.5 ps              not yet run
Worst hold slack                            +17.3 ps              +5.3 ps               not yet run
Standard cells, routed                      146,185               128,524               128,664
Hold buffers                                19,777                2,393                 2,393, plus 140 repair buffers
Core skew, own report                       66.5 ps (pin loads)   53.2 ps               52.6 ps
Static IR drop, VDD / VSS                   2.45% / 2.19%         2.45% / 2.19%         not yet run
Power at SS, workload                       66.58 mW              65.02 mW              not yet run
Idle standard-cell power ratio              8.1%                  6.6%                  7.5%
SLVT share                                  8.2%                  6.4%                  6.7%
Banned instances                            84,136                70,818                0
==========================================  ====================  ====================  ====================

Not checked here: the release runs (``make release``), which need a recording run first on the
same build, and were not run.
