Ingress, buffers and clock gating
---------------------------------

Every beat of the ingress stream passes one asynchronous FIFO (``kbd_ingress_fifo``) into the
core clock. The parser (``kbd_parser``) reads the FIFO head, keeps the configuration, collects
the three channel beats of a group in a one-group H buffer and writes each vector into the
staging buffer (``kbd_staging``). When a group's matrix is complete it assigns the group's slot,
presents the matrix to the reduction engine and appends a descriptor for the search. The
reduction engine writes each group's context into the context store (``kbd_context_store``), and
the search reads staging and the context store at fixed cycles of its frame. The clock controller
(``kbd_clock_ctrl``) gates each core unit at the clock root. Ports and packet formats are in the
interface specification, and this chapter gives the structure and the numbers behind it.

Ingress FIFO
~~~~~~~~~~~~

The FIFO holds 8 entries of 130 bits (``{tlast, tuser, tdata}``) in flops written only by
``ingress_clk``, so synthesis gates the storage clock with the write enable. The write and read
pointers are 4-bit counters with Gray copies, and each Gray copy crosses through a two-flop
synchronizer (``kbd_bit_sync``). The core side runs on the ungated ``core_clk`` and keeps the head
in a 130-bit register, which it loads from storage whenever the head is empty or popped. The
pointer advances when an entry moves into the head register.

``s_axis_tready`` is a flop of the ingress side ANDed with the synchronised ingress reset, which
is also a flop. It is low when the FIFO is full as seen through the synchronised read pointer,
during either reset handshake and while the ingress reset is asserted.

The pointer round trip sets the depth. A write reaches the core through the synchronizer in at
most 3 core cycles (3.5 ns), the head register takes it one cycle later, and the read pointer
comes back in at most 3 ingress cycles (12.2 ns) plus one cycle to update the ready flop. That is
about 22 ns, or 5.4 ingress cycles, so 8 entries let the source send a beat every ingress cycle
while the parser keeps up.

These signals cross between the clocks, each from a flop:

=====================  ===============  ===================================================
Signal                 Direction        Use
=====================  ===============  ===================================================
``write_gray[3:0]``    ingress to core  write pointer
``read_gray[3:0]``     core to ingress  read pointer
``flush_request``      core to ingress  core reset handshake, set by the port reset
``flush_ack``          ingress to core  write pointer frozen and cleared
``cut_request``        ingress to core  ingress reset handshake, set by the ingress reset
``cut_ack``            core to ingress  cut marker taken
storage entries        ingress to core  read only when the write pointer has passed the
                                        synchronizer, so stable for two core cycles
=====================  ===============  ===================================================

Each crossing, the storage-to-head path included, takes a ``set_max_delay`` of one core period
with ``set_false_path -hold``, because the protocol and not the clock relation holds the data.

Resets
~~~~~~

Both resets come through ``kbd_reset_sync``, two plain flops that sample the raw reset, and each
domain uses ``rst_n_sync`` alone for assertion and release. A raw reset port therefore reaches
nothing but the first flop of its synchroniser: no surviving flop, no write enable, no clock gate
and no output port. A reset edge close to a clock edge cannot set some bits of a pointer, an enable
or a state register and not others. Each ``rst_n_sync`` falls at the second edge of its clock after
the raw reset falls and rises at the second edge after it rises.

On the ingress side ``rst_n_sync`` is the reset itself. On the core side it is the port reset,
and the core's units are reset later by ``core_reset``, a flop of the FIFO's read side, so that
they never enter reset while the ingress side can still take a beat. The order is:

1. From the edge at which ``rst_n_sync`` falls, the LLR stream is withdrawn and the read side
   loads nothing into its head register. ``m_axis_tvalid``, ``m_axis_tuser`` and
   ``m_axis_tlast`` are the egress flops ANDed with ``llr_stream_on``, which is ``rst_n_sync``
   ANDed with a stream flop that the port reset clears.
2. At the next edge the core raises ``flush_request``, whatever the acknowledge, and keeps it
   high until the flush ends.
3. The units keep running until the core sees an acknowledge that answers this request, and
   ``core_reset`` rises at that edge. The ingress side raises the acknowledge only after it has
   lowered ``s_axis_tready`` and cleared its write pointer.
4. ``core_reset`` stays high for at least four edges, counted by a 2-bit hold count, and until
   ``rst_n_sync`` has risen. The unit clock gates open one cycle after it rises, so every unit
   sees at least three reset edges. The stream flop is set again at the edge at which
   ``core_reset`` falls, and the egress holds no beat by then.
5. The flush ends as described under "Core reset alone" below.

``core_reset`` leaves the FIFO as one flop output and reaches, in the same cycle through a buffer
tree, the synchronous reset of about 730 control flops (valid flags, pointers, state machines,
counters and the unit enable flops). Data registers have no reset, and a valid flag qualifies each
of them. The tree is an ordinary ``core_clk`` path and meets the period at SS with room to spare,
so no registered distribution tree is needed. The flops that order the reset (the read side's
state, ``flush_request``, the blanking count and the stream flop) are reset by ``rst_n_sync``
itself, and so are the core's cut flops (``cut_pending`` and ``cut_ack``), which the ingress side
would otherwise read before the units' reset has defined them. The three AND gates of the stream drive the output ports, so their paths from
``rst_n_sync`` and the stream flop are timed against the 470 ps output budget of ``m_axis_*``, not
the full period.

No flop has a reset of its own beyond these tables. The core reset is synchronous everywhere,
and every unit clock gate is held open while ``core_reset`` is high. A slice held in core reset is
therefore clocked in full, so the baseband parks an idle slice by idling its stream, never by
holding its reset.

=========================  ==================================  ==================================
Item                       Ingress reset alone                 Core reset alone
=========================  ==================================  ==================================
Clears                     ready flop, flush handshake state   with ``core_reset``, every core
                           and acknowledge                     control flop: read pointer (to 0),
                                                               head register, cut state, parser,
                                                               H buffer, descriptors, slot
                                                               counter, staging pointers, write
                                                               registers, commit count and all
                                                               other units
Sets                       cut request                         flush request, with ``rst_n_sync``
Withdraws                  nothing                             the LLR stream, from the edge at
                                                               which ``rst_n_sync`` falls until
                                                               ``core_reset`` falls
Keeps                      write pointer, storage, read        macro contents, FIFO storage and
                           pointer synchronizer                the whole ingress side
Shortest legal pulse       3 ingress cycles                    16 core cycles
First accepted beat        at least 6 ingress edges after      55 to 61 ns after ``core_rst_n``
                           ``rst_n_sync`` rises (empty FIFO)   rises, by the clocks' phase
=========================  ==================================  ==================================

A raw reset edge that falls in a synchroniser flop's setup and hold window may be taken at that
edge or the next, so one edge of every pulse counts as lost. An ingress pulse of three cycles is
then always caught, and the synchronised reset asserts before the raw one rises, so the cut comes
before any beat that the source offers after ``ingress_rst_n`` rises. A core pulse of 16 cycles
(18.8 ns) holds ``rst_n_sync`` low for at least 15 edges, and the ingress side sees the flush
request (at most 3 core cycles and 3 ingress cycles after the fall, 15.7 ns) and lowers
``s_axis_tready`` before ``core_rst_n`` rises. No beat that the source offers after the rise is
lost, so the source sends its configuration beat after ``core_rst_n`` rises. Shorter pulses are
not allowed. A pulse shorter than one cycle may be missed, and that is the same as no reset,
because nothing else samples the raw reset. Since the assertion is synchronous, a reset needs its
clock running to take effect.

**Ingress reset alone.** From the edge at which ``rst_n_sync`` falls, ``s_axis_tready`` is low
and the write pointer cannot move. One edge later the ingress side raises ``cut_request``. The
pointer has then been still for one ingress cycle, longer than the synchronizer delay on the core
side, so the core records the synchronised write pointer as the cut position. When its read
pointer reaches that position it loads a cut marker into the head register (``rd_cut`` = 1, data
zero), popped like an entry, and raises ``cut_ack``. The ingress side drops the request, waits
for the acknowledge to fall and only then lets ``s_axis_tready`` rise, so each cut completes its
four phases before the next beat. A second ingress reset before that point gives a second cut at
the same position, which the core merges with the first or presents as a second marker. Either
is harmless, since the parser is then already discarding.

The beats accepted before the reset stay in the FIFO and the core reads them in order before the
marker. On popping the marker the parser closes the group in progress, which then ends short with
a closing beat, also when its last accepted vector has already left.

**Core reset alone.** The port reset sets ``flush_request``, which stays high after the reset
until the handshake completes, however short the reset. At the edge where the ingress side sees
the request it lowers ``s_axis_tready`` and clears its write pointer to 0, discarding every entry.
One cycle later it raises ``flush_ack``, and the core's units enter reset when the core sees it.
Once the units have left reset and the blanking count has run out, the core sets the read pointer
to the synchronised write pointer (0) and drops the request. The ingress side drops the
acknowledge and raises ``s_axis_tready`` only when it sees the request low, so ``s_axis_tready``
stays low from the ingress side's sight of the request until the pointers are aligned, and no
beat accepted after that point is lost. The core reads nothing from the fall of ``rst_n_sync``
until it sees the acknowledge fall.

Every beat accepted before ``s_axis_tready`` falls is in flight and is lost: the entries not yet
read when ``rst_n_sync`` fell, those accepted in the at most 4 ingress cycles that the request
takes to arrive, which the flush discards, and the beats already in the head register and the
units, which their reset clears. The parser then discards up to the next configuration beat.

The ingress side knows only the request, which the port reset raises at its first edge in every
state of the previous handshake, so ``s_axis_tready`` falls as soon after ``core_rst_n`` falls as
in any core reset. A port reset that comes after a previous flush has dropped its request, but
before that flush's acknowledge has fallen at the core, finds the acknowledge high. The core then
marks it stale (``ack_stale``) and waits until it sees the acknowledge low, after which the next
high one answers the new request, or until it has stayed high for 16 edges:

* An ingress side that saw the request low drops its acknowledge, and the fall reaches the core
  within 12 edges of the request's rise (two ``ingress_clk`` cycles and four ``core_clk`` cycles,
  12.9 ns). It then clears its write pointer and acknowledges again, and the units enter reset on
  that acknowledge.
* An ingress side that did not see the request low (it was low for one edge, shorter than an
  ``ingress_clk`` cycle) has stayed in its acknowledged state, with ``s_axis_tready`` low and the
  write pointer cleared, so after 16 edges its acknowledge is taken as the answer.

An ingress reset during a core reset clears the acknowledge, and ``core_reset`` follows it, so the
units leave reset until the ingress side acknowledges the request again. They are idle then, with
the stream withdrawn and no FIFO read. The FIFO bench sweeps a second core reset across the end of
the first one's flush and checks ``s_axis_tready`` and the first beat after it.

The core takes a cut position only in its run state, after the flush handshake has completed,
and it serves ``cut_request`` as a level. A cut that was pending when a core reset started, or
that an ingress reset raises during the flush, is therefore served after the flush, against the
cleared write pointer. A position taken before the flush would wait for a read pointer that the
flush has moved past, and ``s_axis_tready`` would stay low.

The first beat after a core reset is accepted 55 to 61 ns after ``core_rst_n`` rises. The
synchronised reset ends at the second ``core_clk`` edge after the rise, the blanking and the drop of
``flush_request`` take 32 more, so the request falls 38.8 to 40.0 ns after the rise. The ingress
side sees it after two of its edges (4.1 to 8.1 ns), returns to idle and raises the ready flop at
the next two, and accepts the beat at the edge after that, 16.3 to 20.3 ns after the request fell.
The units leave reset before the blanking ends, because the acknowledge reaches the core at most
30 ns after ``core_rst_n`` falls and the hold count adds four edges, while the blanking of a
16-cycle pulse ends no sooner than 57 ns after the fall.

The blanking count (31 cycles from the rise of ``rst_n_sync``) sets this first-beat time and has
no part in the order of the handshake, which the stale acknowledge rule keeps.

**Power-up.** Both resets are asserted with both clocks running, and ``core_rst_n`` falls at least
4 ingress cycles before ``ingress_rst_n`` rises. The write pointer has no reset, so it is unknown
until the first flush clears it. The ingress reset defines the flush handshake state, the core's
port reset raises the request, and the flush then defines both pointers. The acknowledge comes only
after the ingress reset ends, so the core's units are reset after ``ingress_rst_n`` rises and run
from their power-up state until then, with the stream withdrawn and no FIFO read. A four-state run
of the FIFO bench checks that ``s_axis_tready``, ``rd_valid`` and both pointers are known after
power-up.

The ingress reset also raises a cut, which the core serves after the first flush, so the first
beat after power-up waits for both handshakes. When ``ingress_rst_n`` rises first, the request
falls 38.8 to 40.0 ns after ``core_rst_n`` rises, as after a core reset alone. Counting ingress
edges from that fall:

* the ingress side drops ``flush_ack`` at the third edge,
* the core reaches its run state at its third edge after that, takes the cut position at the
  fourth and loads the marker and raises ``cut_ack`` at the fifth (4.7 to 5.9 ns), between the
  fourth and fifth ingress edges,
* the ingress side sees ``cut_ack`` at the sixth edge and drops ``cut_request`` at the seventh,
* the core drops ``cut_ack`` at its third edge after that (2.4 to 3.5 ns), before the eighth,
* the ingress side sees it at the ninth edge, returns to idle at the tenth, raises the ready flop
  at the eleventh and accepts the beat at the twelfth.

The beat therefore comes 44.8 to 48.8 ns after the request falls, 83.6 to 88.8 ns after
``core_rst_n`` rises. When ``ingress_rst_n`` rises later, the ingress side sees the request at its
third edge after the rise and raises the acknowledge at the fourth. The core sees it after its two
synchroniser edges, holds the units in reset from the third edge for four edges and drops the
request at the eighth, 8.2 to 9.4 ns after the acknowledge rose and so between the sixth and
seventh ingress edges. The same twelve edges from there put the beat at the 18th ingress edge
after the rise, 69.2 to 73.2 ns after ``ingress_rst_n`` rises. In between, the later of the two
applies.

The port reset clears the core's cut flops at once, so the ingress side's cut always waits for
the core's marker after the flush, and the ranges above hold for every power-up state.

Parser and H buffer
~~~~~~~~~~~~~~~~~~~

The parser is a four-state machine on the FIFO head:

=============  =========================================================================
State          Action
=============  =========================================================================
DISCARD        drop beats up to a configuration beat (after either reset, a cut marker or
               a configuration with a reserved code)
CHANNEL        take channel beats 1 to 3 into the H buffer
VECTORS        take vectors into the vector register for staging, count them
SKIP           drop beats up to and including one with tlast (after a group whose size was
               reached without tlast, or a size-0 group without tlast)
=============  =========================================================================

A configuration beat is taken in every state. It closes a group in VECTORS, drops a partial
matrix in CHANNEL, and leads to CHANNEL, or to DISCARD if any stream has the reserved code. The
outcome of every malformed input is listed in the interface specification.

The H buffer holds one 384-bit matrix with the group's modulation byte, scale and slot. The parser
takes the first channel beat of a group only when the buffer is empty, and the third only when
the descriptor queue has room. The third beat sets ``h_valid``, assigns the slot (the group
sequence number modulo 256) and appends the descriptor with ``desc_count`` equal to the group
size. Vectors go through a one-entry register to staging, so the parser writes at most one
vector every two cycles, against one ingress beat every 3.5 core cycles.

The open group's descriptor is changed in place. A group that ends short gets ``desc_count``
equal to the vectors taken and ``desc_trunc`` = 1. A group that ends early with tlast on a vector
gets ``desc_count`` equal to the vectors taken in the cycle that the last vector enters the
vector register, before it can reach staging, so the search marks that vector as last and needs
no closing beat. A group cut on its third channel beat is appended with ``desc_count`` = 0 and
``desc_trunc`` = 1.

Descriptor queue and slots
~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue holds 4 descriptors in flops. A group's descriptor is appended when its matrix
completes and popped by the search after the group's last vector or closing beat is issued. For
the reduction to run ahead without stalling the parser, the queue must hold:

- the group that the search is issuing,
- one group reduced and waiting for the search,
- the group in reduction,
- the group in the H buffer.

That is 4. A longer queue would not help, because the one-group H buffer already stops the parser
at the next group's matrix.

Slots can never wrap onto a live slot. A slot is live from its assignment until the LLR unit's
last read of it. At most 4 groups hold descriptors, and once popped a group still has vectors in
the pipeline for at most the credit loop L = 4K + 74 + pad cycles (103 at K = 6). The search
issues at most one vector or closing beat a frame, so at most ceil(L/K) + 1 = 19 popped groups
are still live at K = 6. That gives at most 23 live slots, against 256.

Staging buffer
~~~~~~~~~~~~~~

Staging is a 256-entry FIFO of 96-bit vectors in ``fakeram_256x64`` (bits 63:0) and
``fakeram7_256x32`` (bits 95:64), addressed together. The search pops at most once a frame with no
handshake. A pop in cycle t reads the macros in cycle t, captures the data at the end of t+1 and
shows it on ``rd_data`` in t+2. A write from the parser goes into a skid register and reaches the
macros in the next cycle without a pop, so the pop always wins. The ingress carries at most
10.6 / 4.07 = 2.6 beats in a frame at K = 9, so the macros see at most 3 writes and 1 read in a
frame of 6 to 9 cycles, and a write waits at most one cycle. When 256 vectors are stored the skid
register holds and the parser stops.

``rd_valid`` is a flop that is high while at least one vector is stored. ``busy`` covers the skid
register and a read whose capture is pending. The read capture relies on the search's clock term
in the staging enable.

Context store
~~~~~~~~~~~~~

Six ``fakeram_256x128`` macros hold one context word per slot, beat m in macro m. Each macro has a
write register in its channel and a capture register beside it. Read enables are muxed per macro
by the frame schedule:

=======  =======================  ==========================
Macro    Readers                  Frame cycles
=======  =======================  ==========================
0 to 2   rotation                 0
3        layer 4, layer 1, LLR    1, 2, 3
4        layer 3, layer 2, LLR    1, 2, 3
5        LLR                      3
=======  =======================  ==========================

A read in cycle t shows its data in cycle t+2 and holds it until the macro's next read. A read
always wins, and a write waits in its register for a cycle with no read on that macro, which is
at most 3 cycles on macros 3 and 4. ``wr_ready`` is low only while the addressed macro's register
is full. An assertion checks that no two readers use macro 3 or 4 in one cycle. A macro's chip
enable is low unless it reads or writes.

``commit_count`` counts slots whose six beats are all in the macros. Beats drain in any order, so
each macro counts its writes modulo 4 and the count advances when every macro is ahead of it.
Because the reduction writes macros 0 to 5 in order, no macro gets more than three slots ahead of
the count, which modulo 4 can tell apart.

Clock gating
~~~~~~~~~~~~

Seven ``kbd_clock_gate`` cells, each an ``ICGx2_ASAP7_75t_R`` with its test enable on
``scan_en``, gate the parser, reduction, context store, staging, search, LLR and egress clocks.
Each enable is a flop beside its gate, loaded one cycle ahead:

================  =========================================================
Enable            Next value
================  =========================================================
parser            reset, parser busy, FIFO valid
reduce            reset, reduce busy, ``h_valid``
search            reset, search busy (S)
ctx               reset, ctx busy, reduce busy, S
stage             reset, stage busy, parser busy, S
llr               reset, llr busy, S
egress            reset, egress busy, llr busy
================  =========================================================

The reset term holds every gate open during a core reset. The context store, staging and the LLR
unit run whenever the search runs, which keeps their fixed-cycle reads safe.

The wake-up latency is one cycle: a request that appears in cycle c loads the enable at the end
of c, and the unit's first gated edge is at the end of c+1. The units AND every valid and every
pop or ready they send with their own ``clock_on``, so a transfer happens only at an edge that
both clocks pass.

Verification
~~~~~~~~~~~~

Each unit has a self-checking bench in ``tests/unit``, run in the Verilator simulator by
``tests/unit/run.sh NAME SEED`` with random initial state. The SRAM and clock-gate models in
``tests/models`` stand in for the kit's cells. Each bench was also run on a copy of its unit with
one fault put in, or with a wrong expectation, and failed as it should.

=======================  =======================================================  ============
Bench                    Cases                                                    Result
=======================  =======================================================  ============
``kbd_ingress_fifo``     power-up, a one-cycle ingress reset in traffic, each     pass on 8
                         reset with the FIFO full and empty, short core resets    seeds and in
                         with a beat offered in the first cycle, resets just      four states
                         after a flush, overlapping and random resets, drifting
                         clock phase
``kbd_parser``           every malformed input, a cut marker in each state, a     pass on 5
                         reset in mid-group followed by the old group's vectors,  seeds
                         full H buffer, descriptor queue and staging, the
                         largest group, random gating of its clock
``kbd_staging``          read-write collisions, full buffer, frame lengths 6 to   pass on 3
                         9                                                        seeds
``kbd_context_store``    reads by the frame schedule while writes wait, commit    pass on 3
                         count, idle with contexts held                           seeds
``kbd_clock_ctrl``       enable equations, gated edges against ``clock_on``,      pass
                         gates open in reset, wake-up latency, scan enable
=======================  =======================================================  ============

Faults put in, each caught by its bench: ``s_axis_tready`` left high during the flush, the
synchronised reset left out of ``s_axis_tready``, the flush clear of the write pointer left out
(caught only by the four-state run), the parser starting in CHANNEL after reset, no truncation
flag on a short group, a cut marker ignored in mid-group, writes given priority over reads in
staging and in the context store. The blanking count sets only the time of the first beat after
a core reset, which the top-level testbench checks.
