Hold repair at its cause
========================

The first routed layout (commit ``d2013a5``) held 19,777 hold buffers, about a seventh of its
146,185 cells: 15,746 from the repair after the tree, 2,982 at global routing and 1,049 after
detailed routing. 11,428 of them drove a scan input directly. Sign-off's worst hold slack was
+17.3 ps at FF, so nothing was close to its limit. The run record of that layout also noted that
our own extraction read up to 50 ps more hold miss than sign-off on scan inputs and SRAM data
pins, cause not found. These runs take the RTL of ``31d622e`` (core reset through its
synchroniser) through the flow from synthesis, eight threads a stage.

Router against sign-off, item by item
--------------------------------------

We timed the routed layout of ``d2013a5`` in the router, as ``flow/timing_report.tcl`` did
(``extract_parasitics`` with the kit's rules, then the functional SDC), and compared the hold
slack of each scan input and SRAM data pin with sign-off's ``shift`` reading at FF:

.. code-block:: text

    SI from a flop   27,067 pins  router minus sign-off: median -2.0 ps, 1% at -42 ps, max +32.9 ps
    SI from a port       36 pins  median -39.2 ps
    SRAM wd_in          864 pins  median -27.8 ps, min -109.8 ps

Then one SRAM data pin (``u_context_store.g_macro[1]...wd_in[127]``, router -14.8 ps, sign-off
+65.3 ps) and one scan hop (``u_search.u_layer3.shadow_path[2][12]``, router -3.5 ps, sign-off
+8.4 ps) were reported path by path in both: the router at its fast corner, and plain OpenROAD
with sign-off's own libraries, database and FF SPEF. Libraries, corner, derates, uncertainty and
the library hold time (50 ps at the SRAM) were the same. The loads were not:

.. code-block:: text

    net                         router     sign-off
    core_clk (in)               1.94 fF    7.21 fF
    clkbuf_0_core_clk/Y         6.81 fF   38.62 fF
    rebuffer9217/Y              0.51 fF   11.09 fF
    rebuffer9218/Y (to wd_in)   5.00 fF   10.23 fF, and 4.7 ps of wire delay

The router's figures are the pin loads alone. Its ``extract_parasitics`` fills the database but
hands nothing to the timer, which takes extracted wires only with ``-for_timing`` or through
``write_spef`` and ``read_spef`` (its help says so, and its log line LPN-0014). Our timing and
clock reports, and the extraction ahead of the clock balance after routing, had therefore timed
on pin loads. The repair command on extracted wires extracts for itself, so the layouts were
repaired on real wires, but every figure that our own reports gave on "extracted" wires was not.
The reports now write and read the SPEF, and the routing hook extracts with ``-for_timing``.

With that, on the routed layout of this run, the router and sign-off agree:

.. code-block:: text

    SI from a flop   26,207 pins  router minus sign-off: median +0.6 ps, 99% under +2.3 ps, max +10.0 ps
    SI from a port       36 pins  median -0.7 ps, from -11.8 to +1.7 ps
    SRAM wd_in          864 pins  median +2.2 ps, 99% under +5.6 ps, max +10.9 ps
    within 20 ps of the limit (2,647 endpoints): max +7.4 ps, 99% under +4.4 ps

The hold margin after routing stays at 10 ps, which covers the largest optimism of the router
(+7.4 ps) at endpoints near the limit. Sign-off's worst hold is then +5.3 ps at FF, on an SRAM
data pin.

Where the buffers came from
---------------------------

* **Scan hops between clock gates.** The chains were stitched by location only, so 14,962 of the
  hops went from a flop behind one clock gate to a flop behind another, with the skew between
  their subtrees on top of a short wire. Each chain now takes the flops of one gate in turn, and
  the gates follow each other by their median flop along the same path up and down the chain's
  strip (``flow/scan_stitch.tcl``). That leaves 3,286 hops between gate groups.
* **Padding.** Hold repair pads every endpoint that meets the margin narrowly unless told not
  to. After the tree 1,455 failing endpoints took 2,676 buffers, and after routing 18 failing
  endpoints took 2,410. Both repairs now take ``-hold_missed_only`` (``tools/route.mk``,
  ``tools/route_repair.tcl``): 1,453 endpoints then took 1,511 buffers after the tree.
* **Margins.** The repair after the tree works on estimated wires and keeps 5 ps in hand (was
  20). Global routing no longer repairs (``SKIP_INCREMENTAL_REPAIR``): setup already had +14.6 ps
  there, and hold read on global routes is still an estimate. The repair on extracted wires after
  detailed routing sets the final margin of 10 ps, and took 882 buffers.
* **Banned delay cells.** The flow's routing step sets no dont-use list, so the repair after
  routing took 2,277 HB1xp67 to HB4xp67 delay cells, a family that the kit update empties. The
  routing hook now sets the list, and the layout has none.

The remaining 2,393 hold buffers drive 659 further hold buffers, 585 D inputs, 540 scan inputs,
369 other gate inputs and 359 SRAM data pins. The SRAM inputs need about 50 ps each (the macros'
hold time) at every corner, and the D and gate inputs are functional paths between clock gates.
We did not aim lower than the issue's 4,000.

Two more faults showed on the way. Repair removed the buffer that placement had put on
``core_rst_n``, which now drives only its synchroniser's first flop, and sign-off failed
``electrical`` (port_buffers). The hook before the tree restores a buffer on any input port that
lacks one and marks it untouched (``flow/cts_setup.tcl``). The clock balance gave each early
group one buffer, which did not reach three flops beside the root (94 ps of skew on pin loads);
it now works in rounds. On extracted wires it then finds no group more than 70 ps early.

Before and after
----------------

=======================================  =======================  ==========================
Figure                                   Layout of ``d2013a5``    This run
=======================================  =======================  ==========================
Hold buffers, routed                     19,777                   2,393
  after the tree / global route / route  15,746 / 2,982 / 1,049   1,511 / 0 / 882
Hold buffers driving a scan input        11,428                   540
Standard cells, routed                   146,185                  128,524
Standard-cell area, routed               22,226 um2               20,836 um2
Utilization, routed                      57.6%                    55.0%
Hops between clock-gate groups           14,962                   3,286
Core skew, own report                    66.5 ps (on pin loads)   53.2 ps (extracted)
Sign-off setup / hold, worst             +21.1 / +17.3 ps         +21.5 / +5.3 ps
=======================================  =======================  ==========================

The sign-off figures of this run come from ``signoff run --only slack,electrical`` on the
routed layout; both passed in ``func`` and ``shift`` at SS, TT and FF.

Not checked here: the skew of 66.5 ps recorded for the first layout was read on pin loads and
is not comparable; we did not re-measure that layout on extracted wires.
