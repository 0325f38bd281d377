Runs
====

Every run is flat, at SS (0.63 V, 100 C) for setup and FF for hold, with 5% OCV, 35 ps setup and
8 ps hold uncertainty, in ``func``. Placement figures use estimated wires and ideal clocks, and
hold is not repaired before the tree. Overflow is the trial global route on the placed design, or
the flow's global route after the tree. Routed figures are sign-off's, over both modes and SS,
TT and FF, on extracted wires. The DRC count is the router's.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells (synth / placed)
     - WNS / TNS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - DRC
     - Synthesized cell area (um2)
     - Record
   * - First full placement
     - ``415befe`` with the reduction engine's files of that hour
     - placement
     - 142,425 / about 151,900
     - +19.9 / 0
     - -6.8
     - 5 gcell edges, at most 5 tracks
     - not run
     - 20,060
     - ``2026-12-21-first-placement.rst``
   * - Clock gating in synthesis, 32 chains
     - ``843de63``
     - placement
     - 117,113 / 123,469
     - +30.1 / 0
     - -6.7
     - 34 gcell edges, at most 5 tracks
     - not run
     - 17,613
     - ``2026-12-21-first-placement.rst``
   * - CI from a clean checkout, 36 chains
     - ``701d9a0``
     - placement, equivalence, early sign-off
     - 117,192 / 123,400
     - +22.3 / 0
     - -6.6 (TNS -515.8)
     - 26 gcell edges, at most 2 tracks (17.8% of capacity used)
     - not run
     - 17,620
     - ``2026-12-21-ci-placement.rst``
   * - CI from a clean checkout, with mutants and unit testbenches
     - ``069973c``
     - placement, equivalence, early sign-off
     - 117,623 / 123,783
     - -0.7 / -0.7
     - -9.2 (TNS -420.0)
     - 4 gcell edges on M2, at most 2 tracks (18.2% of capacity used)
     - not run
     - 17,653
     - ``2026-12-21-ci-placement.rst``

   * - First routed layout, whole sign-off
     - ``f5a5c9d``
     - GDS, whole sign-off
     - 116,704 / 123,235 (146,146 routed)
     - +21.1 / 0
     - +16.8 (every corner)
     - 1 gcell edge over by 1 track, with free tracks
     - 0
     - 19,691 (at the floorplan)
     - ``2026-12-21-first-route.rst``
   * - Early clock sinks padded after routing, whole sign-off
     - ``d2013a5`` (sign-off at ``f6cd2d4``)
     - GDS, whole sign-off (OPEN, crossings)
     - 116,704 / 123,235 (146,185 routed)
     - +21.1 / 0
     - +17.3 (every corner)
     - 1 gcell edge over by 1 track, with free tracks
     - 0
     - 19,691 (at the floorplan)
     - ``2026-12-21-first-route.rst``

   * - Scan by clock gate, hold repair without padding, real extraction in the reports
     - ``c9fac89`` (layout scripts), sign-off at ``2e9dc35``
     - GDS, whole sign-off
     - 116,983 / 123,249 (128,524 routed)
     - +21.5 / 0
     - +5.3 (FF)
     - 1 gcell edge over by 1 track, with free tracks
     - 0
     - 19,715 (at the floorplan)
     - ``2026-12-21-hold-repair.rst``, ``2026-12-21-signoff.rst``
   * - Kit update ECO on that layout
     - ``c9fac89`` (ECO scripts), sign-off at ``2e9dc35``
     - ECO GDS, whole sign-off
     - 128,524 frozen (128,664 routed)
     - +9.7 / 0
     - +6.4 (FF)
     - not run (incremental route)
     - 0
     - no synthesis
     - ``2026-12-21-eco.rst``, ``2026-12-21-signoff.rst``
   * - Compact derivative on the updated kit, 625-row outline, macro row by data flow (run 3)
     - ``f54d442`` (layout scripts), sign-off at ``b01944e``
     - GDS, whole sign-off
     - 116,707 / 121,826 (126,626 routed)
     - +25.1 / 0
     - +7.1 (FF)
     - 1 gcell edge over its derated capacity by 1 track, with free tracks
     - 0
     - 20,642 (at the floorplan)
     - ``2026-12-22-compact.rst``
   * - Frozen layout of the RTL of ``e50a10d``, in the outline fixed at the freeze
     - ``4348568``
     - GDS, whole sign-off
     - 118,106 / 130,293 routed
     - +25.0 / 0
     - +5.4 (FF)
     - 4 tracks on 4 gcell edges, none short of tracks
     - 0
     - 19,758 (at the floorplan)
     - ``2026-12-23-reset-order.rst``
   * - ECO through the kit update on that frozen layout
     - ``4348568``
     - GDS, whole sign-off
     - no synthesis / 130,424 routed
     - +11.2 / 0
     - +5.8 (FF)
     - routing kept, 117,412 nets routed again
     - 0
     - no synthesis
     - ``2026-12-23-reset-order.rst``
   * - Compact derivative of the RTL of ``e50a10d``
     - ``5a7b012``
     - GDS, whole sign-off
     - 116,933 / 127,333 routed
     - +18.3 / 0
     - +6.9 (FF)
     - 3 tracks on 3 gcell edges, none short of tracks
     - 0
     - 20,650 (at the floorplan)
     - ``2026-12-23-reset-order.rst``
   * - Frozen layout of the RTL of ``0fac73e``, stale acknowledge rule
     - ``0fac73e``
     - GDS, whole sign-off
     - 117,416 / 129,258 routed
     - +21.8 / 0
     - +4.7 (FF)
     - 60 tracks on 59 gcell edges, none short of tracks
     - 0
     - 19,718 (at the floorplan)
     - ``2026-12-24-second-reset.rst``
   * - ECO through the kit update on that frozen layout
     - ``ff9cad4`` (RTL and scripts of ``0fac73e``)
     - GDS, whole sign-off
     - no synthesis / 129,363 routed
     - +8.8 / 0
     - +4.3 (FF)
     - routing kept, 116,950 nets routed again
     - 0
     - no synthesis
     - ``2026-12-24-second-reset.rst``
   * - Compact derivative of the RTL of ``0fac73e``
     - ``0fac73e``
     - GDS, whole sign-off
     - 116,616 / 127,118 routed
     - +24.1 / 0
     - +6.2 (FF)
     - 4 tracks on 4 gcell edges, none short of tracks
     - 0
     - 20,661 (at the floorplan)
     - ``2026-12-24-second-reset.rst``

The whole sign-off's figures are in ``signoff.csv``, which ``signoff run --record`` writes.
Synthesis-only trials are in ``2026-12-21-unit-synthesis.rst`` and ``2026-12-21-k-choice.rst``, and
the mutation runs in ``2026-12-21-mutants.rst``. The M4 marker beside the staging macros is
settled in ``2026-12-22-grid-marker.rst``, and the release runs on the current bench, with the
one ``make release`` over the three levels, are in ``2026-12-22-release.rst``. The layouts of the
RTL of ``e50a10d``, with its core reset order, are in ``2026-12-23-reset-order.rst``, and those
of the RTL of ``0fac73e``, with the stale acknowledge rule, in ``2026-12-24-second-reset.rst``.
