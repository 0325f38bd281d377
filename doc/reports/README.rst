Report excerpts
===============

These files are copies of generated reports, kept so that the figures the README quotes can be
read without a build. None is edited by hand, except that the sign-off excerpts leave out the
lock check's line: a clean checkout holds no copy of the locked limits, so there that check is
not applicable, and ``signoff lock`` in the working checkout passed instead.

* ``frozen_signoff.txt``, ``eco_signoff.txt`` and ``compact_signoff.txt``: the check, figure and
  verdict lines of each level's recording run (``signoff run signoff/NAME.toml -j 4 --record``) on
  the layouts of the RTL frozen at ``0fac73e``, written from their logs by ``grep -E '^(signoff
  |PASS|FAIL|N/A|figures|SIGNOFF)'`` and headed by a line that names the command and commit (run
  record "A second core reset at the end of a flush"). The runs were made in clean clones, where
  the lock check is not applicable, so its line is left out.
* ``release_signoff.txt``: the check, figure and verdict lines of the release runs of both
  levels (``signoff run --release``), which compare the locked limits and the recorded figures;
  each run is headed by a line of its own that names the command and commit, and their lock lines
  are kept, since those runs were made in the working checkout.
* ``release_1_1_signoff.txt``: the same lines of the release runs made on the current bench at
  ``bbbc17b`` (run record "Release runs of release 1.1"), written from their logs with the note
  lines and the runs' own exit lines left out. Each run is headed by a line that names the
  command and commit, and the lock lines are kept.
* ``make_release_signoff.txt``: the same lines of the three release runs that one ``make
  release SIGNOFF_JOBS=4`` made at ``f817f2a`` (run record "Release runs of release 1.1", section
  "One make release over the three levels"), written from their logs by ``grep -E '^(signoff
  |PASS|FAIL|N/A|figures|SIGNOFF)'``, each headed by a line that names the command, commit and
  start time, and followed by the exit line that the recipe appends to that level's log.
* ``frozen_timing.txt``, ``frozen_ir.txt``, ``frozen_power.txt`` and their ``eco_`` and
  ``compact_`` twins: written by ``make views-final``, ``make views-eco`` and ``make
  views-compact`` (``flow/views_summary.tcl``) on the build of the layouts of ``0fac73e``, each
  after that level's recording run had ended. The timing summary comes from the timer's read-back of each
  database's netlist, SPEF and plain SDC; the IR and power summaries come from that level's
  sign-off report.
