Placement from a clean checkout
===============================

``make ci`` was run on a clean clone of commit ``701d9a0`` with an empty ``HOME``, on four threads.
It took 9 minutes 23 seconds and passed. The function checks (lock, design, the ten testbench runs)
came first, without mutants, which were added after this run.

==================================  ======================================================
Step                                Result
==================================  ======================================================
Testbench on the RTL                14 of 14 items, ``bench_mvectors_per_s`` = 106.29
Synthesis                           117,192 cells, 26,244 registers, 2,086 clock gates
Floorplan                           die 302.83 x 189.27 um (1.600:1), 52.9% with macros
Placement                           123,400 cells and 6,098 taps, 54% of the core
Setup at SS, estimated wires        WNS +22.3 ps, TNS 0
Hold at FF before the clock tree    WNS -6.6 ps, TNS -515.8 ps (not repaired yet)
Trial global route                  17.8% of capacity, 26 gcell edges over by at most 2
Equivalence, RTL to synthesis       proved
Equivalence, synthesis to placed    proved, scan held off
Early sign-off, both modes          lock, placement, constrained (19), exceptions (3), sdc (23)
Floorplan and scan check            every verdict passes; the bad layout fails 14
Scan chains                         34 on ``core_clk`` of about 740, 2 on ``ingress_clk``
SLVT share                          5,347 of 129,506 instances (4.1%)
==================================  ======================================================

The worst setup paths at placement are inside single units: a product stage of layer 1's
interference sum (``product_ii`` to ``b_2``, +22.3 ps), the first stage of the reduction engine's
complex multiplier (+35 ps) and the reciprocal's Newton-Raphson step (+37 ps). None crosses the
floorplan, so the macro row and the unit placement need no change for timing at this stage. The
lock check was not applicable in the clone, which has no lock folder beside it.

The picture (``doc/kbd_slice_place.png``) shows the macro row over the western half of the north
edge. The die is about 40% wider than the plan's 215 um because the slice is larger, so T no longer
sits next to the LLR unit in the east. The LLR unit reads T once a frame and met timing here, so
the row was left as it is for this trial.

Second clean run
----------------

``make ci`` was run again on commit ``069973c``, after the parser's fix, the added testbench groups
and with the mutants and the unit and model testbenches in the target. It took 13 minutes 36
seconds and passed, with the mutation miss open in the pending list (25 of 30 over all modules;
control logic passes).

==================================  ======================================================
Figure                              ``069973c``
==================================  ======================================================
Synthesis                           117,623 cells, 26,242 registers
Placement                           123,783 cells and 6,098 taps
Setup at SS, estimated wires        WNS -0.7 ps, TNS -0.7 ps (one endpoint)
Hold at FF before the clock tree    WNS -9.2 ps, TNS -420.0 ps (not repaired yet)
Trial global route                  18.2% of capacity, 4 gcell edges on M2 over by at most 2
SLVT share                          5,873 of 129,889 instances (4.5%)
==================================  ======================================================

The worst path is again a product stage of layer 1's interference sum (``product_ir`` to ``b_2``),
now 0.7 ps short, well inside the 59 ps allowed for this trial. The parser's RTL change moved the
placement a little, and the same stage leads both runs, so it is the first candidate for a
pipeline split or a stronger cell after the clock tree.
