First placements of the full slice
==================================

The first full RTL (before the search's area pass and without the reduction engine's last fixes)
was synthesized and placed with the flow's first floorplan. Synthesis gave 142,425 cells and 26,373
registers, and the outline came out at 310.8 x 192.5 um for 52.9% with the macros. Placement met
setup at SS with estimated wires (+19.9 ps), hold was -6.8 ps before any clock tree, and the trial
global route showed five gcell edges over capacity by at most five tracks.

Two faults showed.

* The core scan chains held about 1,582 flops each, twice the limit of 800, because the plan's 16
  core chains assumed about 12,000 flops against 25,300.
* The synthesized netlist, about 150,000 cells once placed, was near the size at which the sign-off
  run of an ASAP7 block has run out of memory on this machine.

Fixes:

* Synthesis turns register enables into clock gates (``ICGx2_ASAP7_75t_R``, at least 8 bits a gate),
  as the plan intends. The scan swap ties every gate's test pin to ``scan_en``.
* The search was trimmed (see the unit synthesis record).
* The scan ports went to 32 and then 36 chains.

==============================  ==============  ==============
Figure                          First run       Clock gating
==============================  ==============  ==============
Synthesized cells               142,425         117,113
Registers                       26,373          26,245
Clock gates                     7               2,077
Placed cells                    about 151,900   123,469
Setup WNS at SS (ps)            +19.9           +30.1
Hold WNS at FF (ps)             -6.8            -6.7
Gcell edges over capacity       5               34
Longest core chain (flops)      1,582           840 (32 chains)
==============================  ==============  ==============

With 32 chains the core chains still held 839 to 840 flops, so the count went to 36 (34 on
``core_clk``). No clock tree, routing or hold repair was run.
