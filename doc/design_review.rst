Design review
=============

The plan's design review gave the thirteen findings at the head of the table, and a second
reading of the plan added the reset and framing cases that follow them. The sign-off crossing
report on the first routed layout gave row 18, which changed the reset scheme, and a review of the
changed reset chapter by a reviewer who had only the requirements and that chapter gave rows 19
to 26. Rows 27 and 28 come from a reading of the first routed layout's records. Rows 29 to 32
come from a review of the compact derivative's plan for its budgets. Rows 33 to 35 come from
checks of the release 1.0 RTL at its ports and in its constraints, and row 36 from a sweep of
a second core reset across the end of a flush on the RTL of ``e50a10d``. Each row gives the failing case as it was shown,
its severity, what the design does about it, and the test or run that covers it. Bench runs are
named by their plusargs (``+test=NAME``) in the top-level testbench ``tb/kbd_slice_tb.sv``.
A run that does not exist yet is marked as such.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - The layer parity bit was always zero. With the offset (1+j) on every stream, T^-1 times the
       offset is 0 modulo 1+j for every T, so with T = I and 16-QAM the search enumerated only
       even points and every survivor fell outside the constellation.
     - high
     - Each stream's column is scaled by half its constellation spacing, so points have odd
       coordinates. The engine solves (T mod 1+j) b = 1 over GF(2), and layer i enumerates
       both-odd points where b(i) = 1 and both-even points where b(i) = 0.
     - Model test ``tests/model/slice_model_tb.sv`` (noiseless vectors with T = I and with swaps,
       every modulation, mixed per stream) and bench ``+test=limits``
   * - 2
     - Later stages read the next group's context. The word was read once at issue, and the last
       vector of a group reached layer 1 after the next group's word had replaced it.
     - medium
     - Every vector carries its slot. Each stage reads its own fields by slot at a fixed cycle of
       the K-cycle frame, and the R rows and tag halves are packed by reader.
     - Bench ``+test=groups`` (groups of 1 to 8 vectors with alternating channels and
       modulations, beat by beat); unit test ``tests/unit/kbd_search_tb.sv``
   * - 3
     - A registered ``m_axis_tready`` broke the handshake: a beat was presented and taken twice,
       or tvalid fell without a transfer.
     - high
     - ``m_axis_tready`` drives the output register's load enable and the FIFO read directly,
       within its 590 ps budget. A registered copy only returns credits.
     - Bench ``+test=stalls`` (random and alternating tready, each beat exactly once and in
       order); port timing in ``func`` at SS and FF
   * - 4
     - The search had no reciprocal of R(i,i), and the context word had no room for one.
     - medium
     - Each layer computes its own reciprocal from a seed table and one Newton-Raphson step
       within the frame.
     - Bench ``+test=limits`` (R(i,i) at both ends of its 14-bit range)
   * - 5
     - Eight egress credits starved issue at K = 6 (loop of about 52 cycles against 48 covered).
     - low
     - The egress depth is derived from the final stage counts as ceil(loop/K) + 1.
     - Bench ``+test=workload`` checks that the output rate is one vector per K cycles over the
       steady part
   * - 6
     - The kit update's ban left out flops and clock gates, so SDFHx1, ICGx1 and the only
       asynchronous-reset flop would have remained after the ECO.
     - high
     - The banned list covers every cell with a logic function, sequential cells and clock gates
       included. The reset synchronizers are built from scan flops.
     - Banned-list script at synthesis; the ECO's banned count (``make banned-count``) on the ECO
       netlist, 0 banned instances
   * - 7
     - Banned families with no replacement (FAx1, HAxp5, MAJIxp5, three-group AOI and OAI) would
       force a logic restructure in the ECO.
     - medium
     - The banned list is derived before the first synthesis, and families that lose every member
       are kept out of synthesis from the start. The repair after routing also takes the
       dont-use list, which the flow's routing step had left unset (it had taken 2,277 HB delay
       cells of an emptied family).
     - Count of such instances in the synthesized netlist (``make synth``); the ECO's equivalence
       proof (``make equivalence-eco``) and sign-off ``frozen`` (logic) on the ECO layout
   * - 8
     - Units behind closed root clock gates never saw their reset, so the egress valid stayed X at
       power-up and slot flags survived a core reset while parked.
     - medium
     - Every unit gate is held open while the core reset is asserted.
     - Bench ``+test=reset_core`` (reset while parked with a held context, then a new group); the
       four-state reset simulation ``make reset-sim`` on the synthesized and routed netlists
   * - 9
     - The ingress FIFO reset contradicted itself: clearing it lost accepted beats, a cleared write
       pointer made a multi-bit Gray jump, and a flop-driven tready accepted a beat after a reset
       began.
     - medium
     - An ingress reset never moves the pointers. The core drains the beats that were accepted,
       and a core reset empties the FIFO through a handshake. Both resets reach ``s_axis_tready``
       through their synchronizers (see case 14).
     - Bench ``+test=reset_ingress`` and ``+test=reset_core``; unit test
       ``tests/unit/tb_kbd_ingress_fifo.sv``; sign-off crossings
   * - 10
     - Power and IR drop would have been judged at TT, where leakage is about seven times lower
       than at SS.
     - high
     - Power is judged at SS. Cells are RVT by default, LVT where slack needs it and SLVT on the
       tightest loops, with Vt recovery after routing.
     - Sign-off power and IR at SS in the whole sign-off, and ``make idle-power``, which reads
       sign-off's power analysis of the idle window against the workload (8.1% of standard-cell
       power)
   * - 11
     - The size ceiling is loose and core skew is not among the limits.
     - high as reported
     - Not adopted in the limits. The cell ceiling stays at twice the plan because synthesis
       settings alone move the count by half. The planned 50,000 cells is held by the sizing rule,
       and core skew is measured by a script of our own over every ``core_clk`` sink, macro clock
       pins included.
     - Cell counts in ``runs/runs.rst``; core skew by ``make clock-report-final`` on the routed
       layout
   * - 12
     - At K = 9 the one-cycle frontier loop does not close with a binary tree of minimums.
     - medium
     - The selector is named per K (binary tree up to 8, tree of 3-input minimums at 9), and K is
       chosen only among values whose loop closes at SS.
     - One layer synthesized at each candidate K with ``make layer-k``, loop slack and the whole
       slice's cells at each K in ``runs/2026-12-21-k-choice.rst``
   * - 13
     - The size table left out what placement adds (macro-input and shift hold buffers, clock tree),
       about 6,000 to 9,000 cells.
     - medium
     - Synthesized and placed counts are kept apart, and K is chosen on the placed total.
     - Synthesized, placed and routed counts side by side in ``runs/runs.rst``, with the tree's
       and the hold repair's shares in ``runs/2026-12-21-first-route.rst``
   * - 14
     - An ingress reset that falls just before an ``ingress_clk`` edge, while it gated tready and
       the write enable, could set some write-pointer bits and not others (0111 becoming 1111).
     - high
     - The ingress reset reaches ``s_axis_tready``, the write enable and every surviving flop only
       through its synchronizer, for assertion as well as release. The reset starts at that edge.
     - Unit test ``tests/unit/tb_kbd_ingress_fifo.sv``; bench ``+test=reset_ingress``
   * - 15
     - After a reset in mid-group, the rest of the old group was parsed as a new group (vectors
       taken as a channel matrix).
     - high
     - After either reset the parser discards beats until a configuration beat, and the interface
       specification requires the source to send one before its next group.
     - Bench ``+test=reset_ingress`` and ``+test=reset_core``
   * - 16
     - After a short core reset, ``s_axis_tready`` rose before the write side knew of the flush,
       and the beat accepted then was discarded by the pointer alignment.
     - medium
     - ``s_axis_tready`` stays low from the ingress side's sight of the core reset until the
       pointers are aligned.
     - Unit test ``tests/unit/tb_kbd_ingress_fifo.sv``; bench ``+test=reset_core``
   * - 17
     - The decoder could not tell whether a truncated group's closing beat held a vector.
     - medium
     - A group that ends short is always closed by a separate beat with no vector, all LLR fields
       zero and the truncation flag set.
     - Bench ``+test=reset_ingress``
   * - 18
     - ``core_rst_n`` reached the next-state logic of 729 ``core_clk`` flops and ``m_axis_tvalid``
       through the raw reset ANDed with the synchronised one. A reset that falls 15 ps before a
       clock edge reaches some of them before the edge and some after it, so a multi-bit state
       (unit enables, context pointers, an SRAM write enable, the flush request) holds a mix of
       reset and running bits for a cycle, and a flop can go metastable.
     - high
     - The core reset is asserted and released through its synchroniser alone, with no path from
       the port past the synchroniser's first flop. The fan-out meets the period without a
       registered tree.
     - Sign-off ``crossings`` on the routed netlist; bench ``+test=reset_core``; four-state reset
       simulation (``make reset-sim``)
   * - 19
     - A cut and a flush that overlap (both resets released together at power-up, or a core reset
       while a cut drains) would take the cut position from the write pointer before the flush
       clears it, so the marker would never be given and ``s_axis_tready`` would stay low.
     - high
     - The RTL already takes a cut position only in the run state after the flush completes, and
       serves the request as a level. The chapter now says so.
     - Power-up in every bench run; bench ``+test=reset_core``
   * - 20
     - After a 3-cycle core reset the ingress side saw the flush request only 15.7 ns after the
       fall, so a configuration beat offered after ``core_rst_n`` rose was accepted and then
       discarded by the flush.
     - high
     - The shortest legal core pulse is 16 cycles (18.8 ns), so ``s_axis_tready`` is low before
       ``core_rst_n`` rises. A beat accepted while ``core_rst_n`` is low is discarded, and the
       source sends its configuration beat after the rise.
     - Bench ``+test=reset_core``
   * - 21
     - The shortest pulses ignored the synchroniser's setup and hold window: a raw edge inside it
       can be taken one edge late, so a 3-cycle core pulse gave the gated units one reset edge and
       a 1-cycle ingress pulse could be missed.
     - medium
     - One edge of every pulse counts as lost. The shortest legal pulses are 3 ingress cycles and
       16 core cycles.
     - Interface specification, section "Resets"; the bench drives no shorter pulse
   * - 22
     - A core reset withdraws ``m_axis_tvalid`` from a beat that the decoder has not taken, so its
       group gets no closing beat.
     - medium
     - ``core_rst_n`` is also the reset of the ``m_axis`` interface, and the decoder's receive side
       must be reset with it. The interface specification says so.
     - Bench ``+test=reset_core`` (reset with the decoder stalled)
   * - 23
     - The chapter said both that the reset reaches about 730 flops and that it clears every core
       flop.
     - medium
     - The reset reaches the control flops (valid flags, pointers, state machines, counters, unit
       enables). Data registers have no reset and a valid flag qualifies each of them.
     - Four-state reset simulation (``make reset-sim``) and gate-level runs from random starts
   * - 24
     - The AND gate on ``m_axis_tvalid`` drives an output port, so its path has the 470 ps output
       budget and not the full period.
     - low
     - The chapter names the path under the output budget, where sign-off times it.
     - Sign-off ``slack`` (output setup of ``m_axis_tvalid`` in ``func``)
   * - 25
     - The first accepted beat after each reset was given as an approximate figure, not a bound
       that a testbench can check.
     - low
     - The interface gives the range derived edge by edge: the synchroniser's two edges, the
       31-cycle blanking and the flush request's way back through the ingress side put the first
       beat 55 to 61 ns after ``core_rst_n`` rises. The review's own figure (46 to 58 ns) left out
       the blanking's last edge and the ready flop, and the bench's sweep of 299 release phases
       read 55.5 to 60.2 ns. An ingress reset takes at least 6 ``ingress_clk`` edges.
     - Bench ``+test=reset_core`` and ``+test=reset_ingress`` (a transfer offered in the first
       cycle after each reset, checked against the range)
   * - 26
     - A slice held in core reset keeps every unit clock gate open, which would break the idle
       power target if the baseband parked slices by their reset.
     - low
     - The interface specification states that an idle slice is parked by idling its stream,
       never by holding its reset.
     - Idle power (``make idle-power``) on the idle run's window
   * - 27
     - A seventh of the first routed layout's cells were hold buffers (19,777), 11,428 of them on
       scan inputs: scan hops between flops behind different clock gates saw tens of ps of skew and
       were repaired to +20 ps where 0 ps is the requirement.
     - medium
     - Chains take the flops of one clock gate in turn, repair pads no endpoint that meets the
       margin, the margins follow the measured difference to sign-off, and our own timing reports
       now read extracted wires (they had read pin loads only).
     - ``runs/2026-12-21-hold-repair.rst``: 2,393 hold buffers, sign-off hold +5.3 ps at FF
   * - 28
     - The context unit's clock gate with its test pin stuck at 1 survived every mutant run, since
       no run fails when a unit is clocked all the time.
     - low
     - No check at the ports can see it: every register of the context store has an enable, so
       only power changes, and the sign-off bench may not reach inside the design. The mutant
       stays listed as surviving.
     - Unit testbench ``tests/unit/tb_kbd_clock_ctrl.sv`` fails on it; ``runs/2026-12-21-mutants.rst``
   * - 29
     - Utilization was budgeted on the old kit over the whole core. On the updated kit the routed
       cells fill about two thirds of the rows left after macros, halos and channels, so a
       placement density carried over from release 1.0 leaves no room for the tree, hold and
       repair cells.
     - high
     - The budget is standard-cell density in the free rows with the updated kit's areas, and the
       placement density (0.70) and the 14 um channels are set from it before the first
       placement.
     - The floorplan's density budget line (33,039 um2 free, 62.5% at the floorplan) and global
       routing of each arrangement and density in ``runs/2026-12-22-compact.rst``
   * - 30
     - An outline sized from a utilization figure lands one row over the goal: 626 rows give
       48,075 um2, which only sign-off's goals would show.
     - high
     - The die and core are fixed on the row and site grid (625 rows, 47,925 um2), and the
       floorplan stops on a die over 48,000 um2 or off 1.6:1.
     - ``make LEVEL=compact outline-bad`` (626 rows stop with FLW-0150); sign-off ``goals``
   * - 31
     - The question of the M4 marker beside the staging macro came after the release runs. A real
       fault in the shared grid script would void every sign-off and release run made before
       its fix.
     - medium
     - The marker was settled first: two abstract pins 48 nm apart where the technology LEF asks
       72 nm and the kit's rules 24 nm, with no metal in the GDS, so the grid script is unchanged.
       The derivative stands its staging macros apart. ``make release`` runs every level as one
       command on a finished build.
     - ``runs/2026-12-22-grid-marker.rst``; ``make router-drc`` (fails on the frozen layout, passes
       on the derivative); the release runs of every level in ``runs/2026-12-22-release.rst``
       and the one ``make release`` at ``f817f2a``, which passed on all three
   * - 32
     - No timing budget at the raised capacitance: the ECO of release 1.0 closed at +9.7 ps only
       after its repair could size scan flops.
     - medium
     - Scan flops are free to resize from the first repair, the banned cells are dont-use from
       synthesis on, and detailed routing starts only with +5 ps of setup at global routing.
     - Slack at placement, global routing and routed in ``runs/2026-12-22-compact.rst``;
       sign-off ``slack`` of ``kbd_slice_compact``
   * - 33
     - After a core reset, ``s_axis_tready`` stayed high for up to 10.8 ns after the core's units
       had entered reset: 36 beats over 12 resets were accepted while the logic behind the port
       was in reset, because the units entered reset at their synchroniser's edge and the ingress
       side learned of it one core edge and two ingress edges later.
     - high
     - The synchronised port reset raises the flush request, stops the FIFO reads and withdraws
       the LLR stream at once. The units enter reset at the edge at which the core sees the flush
       acknowledge, which the ingress side raises after lowering ``s_axis_tready``.
     - Unit test ``tests/unit/tb_kbd_ingress_fifo.sv`` (``s_axis_tready`` low at every ingress
       edge from the units' reset to the pointer alignment, eight seeds and a four-state run);
       bench ``+test=reset_core``
   * - 34
     - At a core reset with a group's last beat on offer, ``m_axis_tuser`` and ``m_axis_tlast``
       stayed high for the cycle after ``m_axis_tvalid`` fell, because only ``m_axis_tvalid`` was
       gated and the egress register cleared one edge later.
     - medium
     - ``m_axis_tvalid``, ``m_axis_tuser`` and ``m_axis_tlast`` take the same gate, low whenever
       the stream is withdrawn.
     - ``make stream-check`` (a checker bound into the slice under the bench's ``reset_core`` and
       ``reset_ingress``) and ``make stream-check-bad``
   * - 35
     - The written reasons of the reset port exceptions were false: the functional one said the
       resets assert asynchronously, and the shift one rested on a direct gate of
       ``m_axis_tvalid`` by the core reset.
     - low
     - Both reasons state that a reset port reaches nothing but the data input of its
       synchroniser's first flop, which takes its scan input in shift. The bounds are unchanged.
     - Sign-off ``exceptions`` and ``slack`` in both modes
   * - 36
     - A second core reset whose synchronised fall met the edge at which the first flush dropped
       its request left the request low while the old acknowledge returned, so the ingress side
       raised ``s_axis_tready`` inside the reset and discarded the beats it then took, the
       configuration beat offered after the rise among them.
     - high
     - The port reset raises the flush request at its first edge whatever the acknowledge. An
       acknowledge that is high then counts as stale until the core sees it low or it has stayed
       high for 16 edges, so the units still enter reset only after ``s_axis_tready`` has fallen.
     - Unit test ``tests/unit/tb_kbd_ingress_fifo.sv`` ``+test=second_reset`` (484 runs of the
       second fall across the first flush's end, ``s_axis_tready`` low from the fourth ingress
       edge after every fall to the alignment, a beat after the rise read out), in the default run
