Release runs of release 1.1
===========================

The release runs of all three levels were made on the current bench, in the working checkout at
``bbbc17b`` with ``build/`` on the working build: the frozen and ECO layouts of release 1.0,
rebuilt on this machine from committed files (run record "Compact derivative"), and the compact
derivative's layout of the scripts of ``f54d442``. Before the runs, ``make final``, ``make eco``
and ``make LEVEL=compact final`` had nothing to do (4 s together), so every stage's inputs were
unchanged. A release run allows nothing open and compares the locked limits and the figures that
``runs/signoff.csv`` records. Each ran with ``-j 4``, as the recording runs did, and wrote its
own output folder.

How the runs went
-----------------

``make release SIGNOFF_JOBS=4`` started at 19:19 with the recipe of ``bbbc17b``, which ran the
levels one after another. The frozen level's run took 9,358 s, against 5,506 s for the same run
of release 1.0 on the machine of that session; at that pace the three levels would have taken
about eight hours, longer than a working session here. So once the ECO level's run had started,
the ``make`` processes were stopped and that run went on by itself, and the compact level's run
(the same command, ``signoff run signoff/kbd_slice_compact.toml -j 4 --release``) was started by
hand at 23:30, when the ECO run had a result for every heavy check but ``gatesim``, whose
simulations were running after their compile, and the machine held 13 GB. ``make release`` has
therefore not run as one command over the three levels.

Memory in use, from ``free`` every 60 s during the frozen run and every 5 s from the ECO run on,
on a machine of 47 GiB:

==================================================  ================
Phase                                               In use
==================================================  ================
Frozen run, up to its ``routing`` and ``gatesim``   up to 21.6 GiB
Frozen run, with ``drc``, ``mutants`` and ``rtl``   10.6 to 12.1 GiB
ECO run, up to its ``routing``                      up to 28.1 GiB
ECO run's tail beside the compact run's head        up to 35.9 GiB
==================================================  ================

Two heads (22 to 28 GiB each) do not fit in 47 GiB, while a tail beside a head does. ``make
release`` now starts the levels in order, each once the run before it has a result for every
heavy check (``RELEASE_HEAVY``: lvs, equiv, bench, coverage, power, ir, macros, routing,
gatesim, exceptions and slack) and the run before that has ended, so that at most two runs
overlap. That recipe was run with a stand-in for the sign-off command, which printed the check
lines and failed one level: the levels started in order, each after the one before had printed
its heavy checks, and the target exited 1 with each level's verdict. It has not run on the real
levels.

Results
-------

The frozen level, ``signoff run signoff/kbd_slice.toml -j 4 --release``, exited 0 after 9,358 s:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 2507 s
    PASS  gatesim      24 of 24 items passed, 6217 s
    PASS  mutants      2 of 2 items passed, 7646 s
    PASS  rtl          7 of 7 items passed, 9320 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kbd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO level, ``signoff run signoff/kbd_slice_eco.toml -j 4 --release``, exited 0 after 10,937 s:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 4356 s
    PASS  gatesim      24 of 24 items passed, 7675 s
    PASS  mutants      2 of 2 items passed, 8871 s
    PASS  rtl          7 of 7 items passed, 10890 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kbd_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The compact derivative, ``signoff run signoff/kbd_slice_compact.toml -j 4 --release``, started
beside the ECO run's last checks, exited 0 after 9,731 s:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 6143 s
    PASS  gatesim      24 of 24 items passed, 6553 s
    PASS  mutants      2 of 2 items passed, 7571 s
    PASS  rtl          7 of 7 items passed, 9688 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kbd_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of all three runs equal the recorded ones to the last digit (setup +21.5, +9.7 and
+25.1 ps at SS, hold +5.3, +6.4 and +7.1 ps at FF, 65.02, 66.47 and 66.34 mW at SS); those of the
two release 1.0 levels equal their release runs of release 1.0 as well. The derivative's die is
47,925 um2 against the goal of at most 48,000. Power, IR drop and every slack through a macro pin
rest on the SRAMs' typical-only views and are estimates.

The bench of these runs has the group that ``1577cc0`` added to ``+test=limits`` after the
recording runs of release 1.0; with it, the ``bench``, ``gatesim``, ``coverage`` and ``mutants``
checks of both release 1.0 levels pass. The check, figure and verdict lines of the three runs are
in ``doc/reports/release_1_1_signoff.txt``.

Not checked
-----------

* ``make release`` as one command over the three levels, in the runs above, with either
  recipe; the next section records it.
* ``make signoff-compact`` as one command from a clean checkout.

One ``make release`` over the three levels
------------------------------------------

Later, ``make release SIGNOFF_JOBS=4`` ran as one command, in the working checkout at
``f817f2a`` (the recipe of ``1b773f2``) on the same build, with nothing else running on the
machine. Its output, which the target prints:

.. code-block:: text

    mkdir -p build/signoff/release
    kbd_slice: release run started at 02:47:44
    kbd_slice_eco: release run started at 04:47:23
    kbd_slice_compact: release run started at 06:57:02
    kbd_slice: SIGNOFF PASS kbd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults kbd_slice: exit 0 after 10566 s
    kbd_slice_eco: SIGNOFF PASS kbd_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults kbd_slice_eco: exit 0 after 10882 s
    kbd_slice_compact: SIGNOFF PASS kbd_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults kbd_slice_compact: exit 0 after 9210 s

The levels started in order, each when the run before it had a result for every heavy check:
the ECO level at 7,179 s of the frozen run, when its ``gatesim`` had passed, and the compact
derivative at 7,779 s of the ECO run, when its ``gatesim`` had passed and the frozen run had
ended. So never more than two runs overlapped. The whole command took 24,168 s, 6 h 43 min
(02:47:44 to 09:30:32), and make reported no error: the recipe fails unless every level's log
ends with exit 0.

=====================  ========  ========  =======================
Level                  Started   Run time  Verdict
=====================  ========  ========  =======================
``kbd_slice``          02:47:44  10,566 s  SIGNOFF PASS, 29 passed
``kbd_slice_eco``      04:47:23  10,882 s  SIGNOFF PASS, 30 passed
``kbd_slice_compact``  06:57:02  9,210 s   SIGNOFF PASS, 29 passed
=====================  ========  ========  =======================

Memory in use, from ``free`` every 60 s, peaked at 35.3 GiB of 47 GiB (36,097 MiB, at 05:43),
while the frozen run's last checks ran beside the ECO run's first ones.

Every run's ``record`` check passed, so their figures equal the recorded ones, as in the runs
above. The check, figure and verdict lines of the three runs are in
``doc/reports/make_release_signoff.txt``.
