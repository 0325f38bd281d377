Choice of K
===========

One search layer (``kbd_layer``, layer 1, the largest) was synthesized alone at SS at each
candidate K with ``make layer-k``, and its frontier loop (the frontier distances through the
selector and the write-back, to the registers and clock-gate enables that they feed) was timed
with 35 ps of uncertainty and 5% OCV. The whole slice was then synthesized at each K with the
flow's own script and SDC, with synthesis clock gating. Both use the RTL of commit ``e9ca74c``
with only ``KBEST`` changed.

===  ============  ===========  ==============  ===============  ================
K    Layer cells   Loop slack   Slice cells     Slice registers  Throughput
===  ============  ===========  ==============  ===============  ================
6    17,710        +48.8 ps     118,870         25,499           141.7 M vectors/s
7    18,417        +44.7 ps     119,773         25,706           121.4 M vectors/s
8    19,285        +46.5 ps     117,192         26,244           106.3 M vectors/s
9    20,137        +61.0 ps     120,498         27,352           94.4 M vectors/s
===  ============  ===========  ==============  ===============  ================

The loop closes at every K, so each value is allowed. The slice is smallest at K = 8, although
the layers shrink with K, because at K of 8 and more the rotation takes two entries of a row a
cycle with half the multipliers, and below 8 the frame is too short for that. The egress also
deepens at small K (19 entries at K = 6 against 15 at K = 8), because the credit loop of
4K + 74 + pad cycles shortens more slowly than the frame.

Decision: ``KBEST`` stays at 8, the value that comes nearest 50,000 placed cells. Placement adds
about 6,300 cells to the 117,192 (tie cells, buffers and the repair of the placed design), so the
placed slice is about 123,500 cells, about 2.5 times the plan. The reasons are in the unit synthesis
record, and the specification gives the corrected size.
