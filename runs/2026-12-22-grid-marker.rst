Grid marker beside the staging macro
====================================

The staging pair sits at the west end of the macro row. The fakeram_256x64
(``u_staging.u_low.u_macro``) stands on the fakeram7_256x32 (``u_staging.u_high.u_macro``), both
mirrored (MY) and flush with the west edge of the core, and the two cells abut at y = 144.624 um.
The run record "Kit update by ECO" notes one VDD to VSS spacing marker on M4 there, in the frozen
layout too. We traced it on the frozen layout as rebuilt by ``make final`` at ``38d4245``, whose
stage stamps and sign-off figures are those of release 1.0.

The marker
----------

The router leaves this marker out of its own count, so ``5_route_drc.rpt`` is empty. Its rule
check (``drt::check_drc``) on ``5_route.odb`` and on ``6_final.odb`` lists it, and nothing else:

.. code-block:: text

    violation type: Metal Spacing
        srcs: net:VDD net:VSS
        bbox = (2.1000, 144.5760) - (10.3640, 144.6240) on Layer M4

The box is the gap between two supply pins of the SRAM abstracts. The power grid makes neither
of them. Along the marker the macro grid's M5 straps end at 143.552 um below the seam and start
again at 145.776 um above it, and the nearest M6 strap ends at 143.601 um, so the grid has no
shape and no via below M7 within 0.9 um of the marker. Only the core grid's M7 and M9 straps
cross the seam.

.. list-table::
   :header-rows: 1

   * - Shape
     - Net
     - Placed box (um)
     - Height
   * - fakeram7_256x32 top pin (41.856 to 41.952 um in its LEF)
     - VDD
     - (2.100, 144.480) to (10.364, 144.576)
     - 96 nm
   * - fakeram_256x64 bottom pin (0.000 to 0.096 um in its LEF)
     - VSS
     - (2.100, 144.624) to (18.724, 144.720)
     - 96 nm

The lower macro's top pin stops 48 nm short of its cell edge and the upper macro's bottom pin
starts at its edge. Abutting the cells therefore leaves 48 nm between them, over a parallel run
of 8.264 um. Each pin lies inside its own macro's M4 obstruction, which covers the whole cell.

The rule
--------

Both pins are 96 nm wide. The technology LEF gives M4 a spacing table (parallel run length 0)
that asks 72 nm from any shape of 25 nm width or more, and the router reads 72 nm for this pair
from the database. The kit's design rule manual and the flow's KLayout deck have no such rule.

.. list-table::
   :header-rows: 1

   * - Source
     - Rule
     - Required
     - Measured
     - Result
   * - Technology LEF, M4 ``SPACINGTABLE``
     - width of 25 nm or more
     - 72 nm
     - 48 nm
     - marker
   * - Technology LEF, M4 ``SPACING``
     - minimum width
     - 24 nm
     - 48 nm
     - met
   * - ASAP7 PDK Design Rule Manual, Table 3.14.1
     - M4.S.1, regardless of edge length
     - 24 nm
     - 48 nm
     - met
   * - Flow's KLayout deck
     - M4.S.1
     - 24 nm
     - 48 nm
     - met

Verdict
-------

The GDS does not break the kit's rules. The fakeram cells have no layout, and the GDS merge leaves
them empty, so the GDS holds no metal below M7 in the marker's area (only the M7 and M9 straps
cross it). The marker stands between two abstract pins, which the router holds to the technology
LEF's wide-metal table. Sign-off's drc passed on both layouts of release 1.0, and its notes say
that it takes the SRAMs as their LEF pins and runs the deck on a sample of windows. We ran the
flow's KLayout deck, whose M4 spacing is 24 nm, on the two pins alone and it found nothing, while
a control pair 20 nm apart gave two M4.S.1 markers.

The grid script needs no change, and both layouts of release 1.0 stand as signed off. The marker
comes from abutting these abstracts and appears wherever a fakeram's top VDD pin meets another
fakeram's bottom VSS pin. Release 1.0 keeps it, since moving a macro would change a signed-off
layout for a shape that is not in its GDS.

The compact derivative places its 256x32 staging macro one row lower than the rest of the row,
which the macro placement's grid makes 288 nm, and leaves 336 nm between the two pins. ``make
router-drc`` runs the router's check on a finished database and fails on any marker. It fails on
the frozen layout and on the ECO layout with this one marker each:

.. code-block:: text

    router-drc: Metal Spacing on M4 at (2.1000, 144.5760) - (10.3640, 144.6240)
    router-drc: FAIL 1 markers in build/flow/orfs/results/asap7/kbd_slice/base/6_final.odb

Not checked
-----------

* The edge metal of a real SRAM. The fakerams have none, so the spacing of real macros abutted
  this way is open.
* Whether sign-off's drc sample of 10 um windows took in the seam. We ran the deck on the pins
  ourselves instead.
