Sign-off of both levels
=======================

``make signoff`` ran as one command on a clean clone of commit ``2e9dc35``, with an empty build
folder and an empty home: the frozen layout from synthesis to GDS, its own checks and ``signoff
run signoff/kbd_slice.toml -j 4 --record``, then the ECO on that database, the ECO's own checks
and ``signoff run signoff/kbd_slice_eco.toml -j 4 --record``. It exited 0 after 14,488 s (241
minutes): synthesis to GDS took 3 minutes, the frozen level's own checks 22 and its sign-off 93,
the ECO 2 minutes, its own checks 27 and the ECO level's sign-off 93 (from the output files'
times). Nothing else ran beside it. Both levels
give SIGNOFF PASS with ``signoff/pending`` empty, and the recorded figures are in
``runs/signoff.csv``. The layout scripts are those of ``c9fac89``; the commits after it changed
only the Makefile's sign-off and release targets, tests of the reset chapter and documents.

An earlier ``make signoff``, on a clean clone of ``c9fac89``, asked for ``--record --release``
together in its two ``signoff run`` lines, which the command refuses:

.. code-block:: text

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The target has recorded only since ``72ef569``, and ``make release`` makes the release runs
afterwards. The frozen layout of this run is the one of that earlier clone: its figures, cell
counts and own checks are the same to the last digit.

The lock check is not applicable in a clone that holds no copy of the locked limits; ``signoff
lock`` in the working checkout passed. The sign-off excerpts in ``doc/reports/`` leave that line
out.

Frozen layout
-------------

.. code-block:: text

    PASS  slack        36 of 36 items passed, 897 s
    PASS  drc          3 of 3 items passed, 3666 s
    PASS  mutants      2 of 2 items passed, 4068 s
    PASS  rtl          7 of 7 items passed, 5550 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=1.1698e+05 die_area_um2=57154 cell_area_um2=20836 power_mw=65.024
      setup_slack_ns=0.021535 hold_slack_ns=0.005331 ...
    SIGNOFF PASS kbd_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run took 93 minutes; the rtl check was the last to end. All check lines are in
``doc/reports/frozen_signoff.txt``.

The project's own checks in the same ``make signoff``:

.. code-block:: text

    clock_skew: PASS core_clk skew 53.2 ps (target 80 ps), insertion 363.2 ps, 25182 sinks
    idle-power: PASS 6.6% of the workload's standard-cell power (limit 15%)
    scan-shift: PASS 36 of 36 chains, 534 to 741 flops, 1490 shift cycles
    reset-sim: PASS 0 of 4 control ports unknown in 80 core cycles after reset
    utilization: PASS 53.0% at the floorplan (target 53%, within 1 point), 55.0% in the layout
    slvt-share: PASS 6.4% SLVT (8,229 of 128,524 standard cells, limit 32%)

The equivalence proof of the routed netlist against synthesis passed in 5 s.

ECO layout
----------

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 283 s
    PASS  slack        36 of 36 items passed, 1134 s
    PASS  ir           2 of 2 items passed, 1848 s
    PASS  drc          3 of 3 items passed, 3645 s
    PASS  rtl          7 of 7 items passed, 5598 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=1.1698e+05 die_area_um2=57154 cell_area_um2=22114 power_mw=66.466
      setup_slack_ns=0.009667 hold_slack_ns=0.006404 ...
    SIGNOFF PASS kbd_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The worst setup path is in the complex multiplier of the reduction engine at SS
(``u_reduce.u_cmul.s0_b_im[18]`` to ``s1_part[2][2][31]``, +9.7 ps), and the worst hold path is
the context store's write data into its SRAM at FF (``hold_data[0][23]`` to ``wd_in[23]``, +6.4
ps). Static IR drop is 2.45% on VDD and 2.19% on VSS, at the staging SRAM, and power at SS on the
workload is 66.47 mW, 42.97 mW of it in the macros (estimates: the SRAMs have typical views
only). The run took 93 minutes. All check lines are in ``doc/reports/eco_signoff.txt``.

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

The equivalence proof of the ECO netlist against synthesis passed in 6 s.

Before and after
----------------

==========================================  ====================  ====================  ====================
Figure                                      First layout          Frozen layout         ECO layout
                                            (``d2013a5``)         (``2e9dc35``)         (``2e9dc35``)
==========================================  ====================  ====================  ====================
Verdict                                     OPEN (crossings)      PASS                  PASS
Worst setup slack                           +21.1 ps              +21.5 ps              +9.7 ps
Worst hold slack                            +17.3 ps              +5.3 ps               +6.4 ps
Standard cells, routed                      146,185               128,524               128,664
Hold buffers                                19,777                2,393                 2,393, plus 140 repair buffers
Core skew, own report                       66.5 ps (pin loads)   53.2 ps               52.6 ps
Static IR drop, VDD / VSS                   2.45% / 2.19%         2.45% / 2.19%         2.45% / 2.19%
Power at SS, workload                       66.58 mW              65.02 mW              66.47 mW
Idle standard-cell power ratio              8.1%                  6.6%                  7.5%
SLVT share                                  8.2%                  6.4%                  6.7%
Banned instances                            84,136                70,818                0
==========================================  ====================  ====================  ====================

Release runs
------------

After ``make signoff``, the release runs of both levels were made in the working checkout with
its build folder linked to the build of that clean ``make signoff``, one at a time, each with its
own output folder. Neither rebuilt anything: both judge the frozen and ECO databases that the
clean ``make signoff`` of ``2e9dc35`` wrote. The commits between ``2e9dc35`` and the release
runs change only documents and ``runs/signoff.csv`` (the ECO level's recorded figures).

The frozen level, at ``00d30b7``:
``signoff run signoff/kbd_slice.toml -j 4 --release --out build/signoff/release/kbd_slice``. A CI
run and ``make views`` went on beside it in its first 23 minutes. It exited 0 after 5,506 s:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 5484 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kbd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO level, at ``c892c26``:
``signoff run signoff/kbd_slice_eco.toml -j 4 --release --out build/signoff/release/kbd_slice_eco``.
A CI run (``.ci/run`` with an empty home on a clean clone of ``c892c26``, which passed) went on
beside it in its first 24 minutes. It exited 0 after 6,093 s:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 387 s
    PASS  mutants      2 of 2 items passed, 4880 s
    PASS  rtl          7 of 7 items passed, 6092 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kbd_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures of both runs equal the recorded ones to the last digit (setup +21.5 and +9.7 ps, hold
+5.3 and +6.4 ps, 65.02 and 66.47 mW). The check, figure and verdict lines of both runs are in
``doc/reports/release_signoff.txt``. With both release runs passing, release 1.0 is the pair of
layouts that the clean ``make signoff`` of ``2e9dc35`` built.

Not checked here
----------------

``make release`` was not run as one command: its two runs were made one by one, as above, each
with an output folder of its own. Neither
release run started from an empty build folder of its own; each judged the build of the clean
``make signoff``.
