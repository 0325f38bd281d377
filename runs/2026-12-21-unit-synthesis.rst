Unit synthesis before the first full placement
==============================================

Each core unit was synthesized alone at SS (RVT, LVT and SLVT, the kit update's emptied families
kept out) with ``tools/synth.tcl`` and a one-clock SDC of 1,176 ps whose ports are timed at 200 ps
in and out. The slack is the synthesis estimate with ideal clocks. The runs were made from the RTL
of commit ``5a8321c`` with ``KBEST`` = 8 and the egress depth of 15 that the credit loop gives.

==================  =======  =========  ==========  ==========  =========================
Unit                Cells    Registers  Area (um2)  Slack (ps)  Plan (cells)
==================  =======  =========  ==========  ==========  =========================
``kbd_search``      86,809   15,706     12,049.6    -195        11,500 (rotation, layers)
``kbd_reduce``      35,999   3,908      4,656.9     -254        21,000
``kbd_llr``         14,386   2,217      2,024.8     -71         3,500 with egress
``kbd_egress``      7,674    1,998      1,074.8     +202
``kbd_parser``      2,139    651        316.4       -72         4,500 with the FIFO
==================  =======  =========  ==========  ==========  =========================

With synthesis clock gating (``ICGx2_ASAP7_75t_R``, at least 4 bits a gate) the search fell to
67,147 cells and the reduction engine to 31,406, with the same register counts.

The search is more than five times its plan. Each layer keeps two frontier banks of K parents
with about 150 bits each and carries every parent's whole path through an 11-stage preparation
pipeline, so registers dominate. The first full synthesis (142,425 cells, 26,373 registers) was
also over the locked ceiling of 100,000 planned cells times 1.5 once placement adds its buffers,
and its 26,373 flops need more than the plan's 16 core chains at under 800 flops a chain.

Decisions:

* The search is restructured for area with the same function, bit-exact with its model. Paths are
  kept once per parent and per-vector values once per frame.
* Synthesis adds register-level clock gates, as the plan intends.
* The scan ports are widened to 32 chains (30 on ``core_clk``, 2 on ``ingress_clk``).

Search area passes
------------------

Two passes on the search followed, each checked bit-exact against the model in the unit testbench
at K = 6, 8 and 9 and in a four-state run. Figures are for ``kbd_search`` alone at K = 8 with
synthesis clock gating.

=========================================  =======  =========  ==========
Version                                    Cells    Registers  Slack (ps)
=========================================  =======  =========  ==========
First RTL                                  67,147   15,707     -156
Registers and multipliers trimmed          59,229   14,398     -73
Root path from the child number, sums      56,725   12,905     -76
summed per nibble (not adopted)
=========================================  =======  =========  ==========

The second pass is committed. The third gained 4% for a path 0.5 ps worse and was not taken.
Recomputing the interference products once per upper-layer slot, rebuilding paths from
back-pointers and a frontier without a double buffer were each worked through against the code.
None pays at one vector per K cycles, because the partial sums or pointers must live as long as the
paths that they replace, and a frontier slot can win until the last cycle of its frame. At K = 8
this search keeps about 12,000 registers, about 24,000 cells with the inverter that each ``DFFHQN``
register needs for a true output. A search near the plan's size would need a smaller frontier, which
changes the algorithm and its model, so the planned size is corrected in the specification instead.
