First routed layout and sign-off
================================

The flow was taken from placement to GDS for the first time: clock trees, timing repair after
the tree with the functional SDC read again, global and detailed routing, a last repair on
extracted wires, fill, DEF and GDS. Each stage runs on eight threads. On this machine the tree
took 1.5 minutes, global routing 20 seconds, detailed routing with its repairs about 3 minutes
and the finish with the GDS merge about 3 minutes.

Routed layout of commit ``f5a5c9d``
-----------------------------------

The tree builder reported 41 ps of core skew on estimated wires and 0 router violations after
routing. Our clock report on the routed, extracted layout read 81.2 ps of core skew against the
80 ps target, with the insertion at 269 ps rather than the 411 ps that the estimate gave:

.. code-block:: text

    core_clk      25178        212.8    269.1      294.1     81.2
    212.8  u_clock_ctrl.egress_clock_on$_SDFF_PP1_/CLK
    294.1  u_llr.context_transform[19]$_DFFE_PP_/CLK

The earliest sinks are flops beside the clock root, the unit gates' enable flops among them, and
the latest are in the LLR unit at the east edge. The router's own tree repair on extracted wires
undid its rounds (skew 77.9 ps against 76.8 ps by its own measure). We then gave every group of
early flops behind one leaf net one buffer of its own after routing (``flow/clock_balance.tcl``).
A first try ran after the router's repair commands and padded nothing, because those commands
leave the timer on estimated wires (the latest sink read 442 ps instead of 309 ps). Run ahead of
them, 20 groups were padded and core skew fell to 66.5 ps, in the layout of commit ``d2013a5``.

The first sign-off of a routed layout (``--only slack,clocks,electrical``, before the RTL fix of
``f5a5c9d``) passed every functional path at SS, TT and FF, and failed one shift path:

.. code-block:: text

    fail output_setup/shift/SS: -3.1177 ns (at least 0), core_rst_n to m_axis_tvalid

The core reset gates ``m_axis_tvalid`` directly, and its bound of one core period cannot hold
against the 4 ns output budget of shift mode. The tester holds both resets inactive through a
shift, so the shift SDC now holds them by case analysis.

Whole sign-off on that layout
-----------------------------

``signoff run signoff/kbd_slice.toml -j 4`` on a copy of the layout of ``f5a5c9d`` took 71
minutes. Setup slack was +21 ps and hold slack +17 ps over both modes and all corners, static
drop 2.45% on VDD, and power 66.6 mW at SS for the workload. Every check passed but these:

.. code-block:: text

    FAIL  structure    fail constant_output: 8 constant outputs not listed ...
                       m_axis_tdata[120] ...
    FAIL  crossings    fail reset/core_rst_n: core_rst_n to u_clock_ctrl.ctx_clock_on:
                       stage 1 of 2 (u_clock_ctrl.ctx_clock_on) must feed one flip-flop
                       of its own clock and nothing else ... and 620 more
    FAIL  rtl          fail registers: 1328 of 15477 registers' next states differ from
                       the RTL ...
                       note: 10887 registers of the RTL have no partner:
                       u_reduce.u_cmul.s1_part[3][135] ...
    OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
    ERROR record       runs/signoff.csv has no row for kbd_slice

* The eight top bits of ``m_axis_tdata`` are zero by the interface and are now listed as
  allowed constant outputs.
* The core reset is asserted at once through the raw reset ANDed with the synchronised one, as
  the specification requires, so ``core_rst_n`` reaches 729 flops through that gate. The reset
  scheme of the crossing check admits a raw reset into synchroniser chains only. This stays open
  as a ``tool:`` row in ``signoff/pending``.
* The unpaired registers all sit in arrays with two unpacked dimensions. The RTL reader names
  them by the first index and a flat bit (``shadow_real[6][41]``), synthesis by every index
  (``shadow_real[6][2][13]``). The modules that hold them are listed under ``[[retimed]]``,
  since both equivalence proofs of the project pair them.

============================  ================================  ===============================
Figure                        Layout of ``f5a5c9d``             Layout of ``d2013a5``
============================  ================================  ===============================
Standard cells (routed)       146,146                           146,185
Core skew, own report         81.2 ps                           66.5 ps
Router violations             0                                 0
Sign-off setup and hold       all pass, +21.1 / +16.8 ps        all pass, +21.1 / +17.3 ps
Static IR drop, VDD           2.45%                             2.45%
============================  ================================  ===============================

Whole sign-off of the layout of ``d2013a5``
-------------------------------------------

``signoff run signoff/kbd_slice.toml -j 4 --record`` at commit ``f6cd2d4`` (the testbench with
twelve runs) took 82 minutes and ended:

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 6027 of 27901 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed
    OPEN  crossings    4 of 5 items passed
    SIGNOFF OPEN kbd_slice (not signed off): 27 passed; open: crossings

Its figures went to ``runs/signoff.csv``. Beside it, the project's own checks ran on the same
routed layout:

===========================================  ============================================================
Check                                        Result
===========================================  ============================================================
Setup, worst over modes and corners          +21.1 ps (``func``, SS); ``shift`` +914 ps
Hold, worst over modes and corners           +17.3 ps (FF); SS +37.9 ps, TT +25.5 ps
Core clock arrival (sign-off figure)         395 ps SS, 278 ps TT, 212 ps FF
Static IR drop                               2.45% on VDD, 2.19% on VSS
Power at SS, workload                        66.58 mW, of which 42.95 mW in the macros
Coverage                                     100% of lines and of branches
Mutants                                      28 of 30 over all modules, 17 of 20 in control logic
Core skew (``make clock-report-final``)      66.5 ps, insertion 269 ps
Scan shift (``make scan-shift``)             36 of 36 chains
Four-state reset (``make reset-sim``)        0 of 4 control ports unknown
Utilization (``make utilization``)           53.0% at the floorplan, 57.6% routed
SLVT share (``make slvt-share``)             8.2% of standard cells
Idle power (``make idle-power``)             8.1% of the workload's standard-cell power
Equivalence, synthesis to routing            proved in 7 s, scan held off
===========================================  ============================================================

The first idle-power reading was 40.5%, because the ratio took total power. The SRAMs' fixed
3 mW each then dominates the idle window (25.0 of 26.9 mW). The target counts standard cells,
which draw 1.92 mW idle against 23.64 mW under the workload, and the script now takes the
macros' share off both.

A clean checkout's ``make final`` rebuilt the same routed DEF byte for byte. Its GDS differs only
in the time stamps of the stream's records.

Cell growth
-----------

From 123,235 placed cells the tree added 2,665 clock buffers, the repair after the tree 1,277
buffers and 15,746 hold buffers, global routing 307 buffers and 2,982 hold buffers, and the last
repair 1,049 hold buffers and the 20 balance buffers. Of the hold buffers after the tree, 11,428
drive a scan input directly and 4,259 drive another buffer. Scan shift paths, where a flop's
output runs straight to the next flop's scan input, are the main cause.

Not checked here: our own extraction in the router reads up to 50 ps of hold misses on scan
inputs and SRAM data pins where sign-off's extraction passes them. We did not find the cause and
take sign-off's reading.
