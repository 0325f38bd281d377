KBD slice interface
===================

The KBD slice takes resource-block groups on a 128-bit AXI4-Stream on ``ingress_clk`` and returns
one beat of max-log LLRs per received vector on a second 128-bit AXI4-Stream on ``core_clk``. The
two clocks are asynchronous. The slice has no software registers, so everything that can be
observed is on the ports below. Both streams follow the AXI4-Stream handshake: a beat moves at a
rising edge where ``tvalid`` and ``tready`` are both high, and a source holds ``tvalid`` and its
data until the beat moves.

Ports
-----

=================  =====  =========  ============  ===============================================
Port               Dir    Width      Clock         Meaning
=================  =====  =========  ============  ===============================================
``ingress_clk``    in     1                        ingress clock, 245.76 MHz
``ingress_rst_n``  in     1          async         ingress reset, active low
``s_axis_tdata``   in     128        ingress_clk   configuration, channel matrix or vector beat
``s_axis_tuser``   in     1          ingress_clk   1 on a configuration beat
``s_axis_tlast``   in     1          ingress_clk   last beat of a group
``s_axis_tvalid``  in     1          ingress_clk   source has a beat
``s_axis_tready``  out    1          ingress_clk   slice takes the beat, driven from flops
``core_clk``       in     1                        core clock, 850 MHz
``core_rst_n``     in     1          async         core reset, active low
``m_axis_tdata``   out    128        core_clk      LLRs of one vector, or zero, any value while
                                                   ``m_axis_tvalid`` is low
``m_axis_tuser``   out    11         core_clk      group tag and status flags
``m_axis_tlast``   out    1          core_clk      last beat of a group
``m_axis_tvalid``  out    1          core_clk      slice has a beat, withdrawn in a core reset
``m_axis_tready``  in     1          core_clk      decoder takes the beat
``scan_en``        in     1                        scan shift enable, low in functional mode
``scan_in``        in     36                       scan chain inputs (0 to 33 core, 34 and 35 ingress)
``scan_out``       out    36                       scan chain outputs, tied low in the RTL
=================  =====  =========  ============  ===============================================

Streams and layers are numbered 1 to 4 here. Complex values pack the real part in the low half
and the imaginary part in the high half.

Ingress stream
--------------

A group is an optional configuration beat, three channel-matrix beats and one beat per received
vector. A configuration applies to every following group until the next one, and travels with
each group, so a new configuration never changes a group already taken.

Configuration beat
~~~~~~~~~~~~~~~~~~

A configuration beat has ``s_axis_tuser`` = 1. Its ``s_axis_tlast`` is ignored.

============  ==================================================================================
Bits          Field
============  ==================================================================================
[7:0]         modulation, two bits per stream, stream 1 in [1:0]: 0 QPSK, 1 16-QAM, 2 64-QAM,
              3 reserved
[15:8]        LLR scale, unsigned
[27:16]       group size in vectors, 0 to 4095
[127:28]      reserved, ignored (sources should send zero)
============  ==================================================================================

Channel matrix
~~~~~~~~~~~~~~

Three beats with ``s_axis_tuser`` = 0 form a 384-bit word, beat b at bits [128b +: 128]. Entry
H[r][c] (receive antenna r, stream c, both counted from 0) is at bits [24(4r+c) +: 24], real part
[11:0] and imaginary part [23:12], each 12-bit two's complement Q0.11 (value = integer / 2048).

Received vector
~~~~~~~~~~~~~~~

One beat with ``s_axis_tuser`` = 0. Antenna r is at ``s_axis_tdata[24r +: 24]`` in the format of
the channel entries. Bits [127:96] are ignored. The last vector of a group carries
``s_axis_tlast``. For a group of size 0 the third channel beat carries it.

LLR stream
----------

Every received vector of a group gives one beat, in arrival order, and groups leave in arrival
order. ``m_axis_tdata[5(6j+b) +: 5]`` is the LLR of bit b of stream j+1 (j and b from 0), with
bits b0 to b(2m-1) as in 3GPP TS 38.211, section 5.1. An LLR is 5-bit two's complement in -15 to
+15, positive when the bit is more likely 0. Fields beyond a stream's modulation and bits
[127:120] are zero.

============  ==================================================================================
tuser bits    Meaning
============  ==================================================================================
[7:0]         group tag, the group's context slot
[8]           closing beat of a group that ended short (no vector, all LLR fields zero)
[9]           no candidate: every candidate of the vector fell outside the constellation
              (all LLR fields zero)
[10]          the group's reduction reached the 24-iteration cap (on every beat of the group)
============  ==================================================================================

``m_axis_tlast`` is high on the last beat of each group: its last vector, or its closing beat.
``m_axis_tlast`` and ``m_axis_tuser`` are low whenever ``m_axis_tvalid`` is low.
The group tag is the group's sequence number modulo 256, counted from 0 after a core reset over
the groups that take a slot. A group takes a slot when its third channel beat arrives and its
size is not 0. A group that takes no slot gives no beat.

A group that ends short is closed by a separate closing beat with ``m_axis_tuser[8]`` = 1, so the
decoder never has to guess whether the last beat holds a vector. A group ends short when it is
cut before its configured number of vectors by a configuration beat, by an ingress reset, or by
``s_axis_tlast`` on its third channel beat. A group that ends early with ``s_axis_tlast`` on a
vector is not short: that vector's beat carries ``m_axis_tlast`` and no closing beat follows.

``m_axis_tready`` may be low in any cycle. The slice holds the beat and never drops one.

Malformed input
---------------

Every case below has a defined outcome, and none stops the slice.

===========================================  ===================================================
Input                                        Outcome
===========================================  ===================================================
Beat without ``s_axis_tuser`` before the     Discarded. This covers the rest of a group cut by
first configuration after a reset            either reset.
Configuration with a reserved code (3) in    The configuration is discarded, and so is every beat
any stream                                   after it up to the next configuration beat. A group
                                             in progress is closed as for a configuration in
                                             mid-group.
Configuration during a group's vectors       The group ends short with the vectors received so
                                             far and a closing beat. The new configuration
                                             applies to the following groups.
Configuration during the channel matrix      The partial matrix is dropped. No slot, no output.
``s_axis_tlast`` on a configuration beat     Ignored.
``s_axis_tlast`` early, on vector n below    The group ends with vector n, whose beat carries
the group size                               ``m_axis_tlast``. No closing beat.
No ``s_axis_tlast`` on the vector at the     The group ends at its size, and its last beat
group size (late or missing)                 carries ``m_axis_tlast``. Following beats are
                                             discarded up to and including the next beat with
                                             ``s_axis_tlast``, or up to the next configuration.
``s_axis_tlast`` on channel beat 1 or 2      The matrix is cut short. No slot, no output. The
                                             next beat is the first channel beat of a new group
                                             with the same configuration.
``s_axis_tlast`` on channel beat 3 of a      The group takes a slot and gives one closing beat.
group of size 1 or more
Group size 0                                 Its three channel beats are consumed. No slot, no
                                             output. Without ``s_axis_tlast`` on the third beat,
                                             the late-tlast rule applies.
Oversize group                               Every size from 1 to 4095 is legal. More vectors
                                             than the size is the late-tlast case.
Channel matrix cut short by a reset          No slot, no output.
===========================================  ===================================================

Shared resources
----------------

Where two requests meet on one resource, the outcome is fixed as below. None of these cases is
visible at the ports except as back-pressure on ``s_axis_tready``.

===========================================  ===================================================
Requests                                     Outcome
===========================================  ===================================================
Search read and parser write on the staging  The read wins. The write waits in the staging skid
macros in one cycle                          register for a cycle without a read.
Search read and reduction write on one       The read wins. The write waits in that macro's
context macro in one cycle                   write register for a cycle without a read.
Two readers on context macro 3 or 4 in one   Cannot occur under the frame schedule. An assertion
cycle                                        checks it.
Staging full (256 vectors)                   The next vector waits in the skid register, the
                                             parser stops, the FIFO fills and
                                             ``s_axis_tready`` falls.
H buffer full                                The parser waits at the first channel beat of the
                                             next group until the reduction takes the matrix.
Descriptor queue full (4 groups)             The parser waits at the third channel beat.
Context ring full                            Cannot occur. At most 23 slots are live, against
                                             256.
Descriptor append and pop in one cycle       Both take effect.
Descriptor update and pop of one entry       Cannot occur. Only the open group's entry changes,
                                             and the search cannot finish an open group.
Ingress FIFO write and read of one entry     Cannot occur. An entry is read only after its
                                             write pointer has passed the synchroniser.
===========================================  ===================================================

Resets
------

Each reset may be asserted alone at any time, also in mid-traffic. Neither reset needs the other,
but both clocks must run while a reset completes, because the two handshakes cross between the
domains. Otherwise either clock may stop, and the slice carries on when it runs again. After
either reset the source must send a configuration beat before its next group.

======================  ====================================  ====================================
Item                    Ingress reset alone                   Core reset alone
======================  ====================================  ====================================
Shortest legal pulse    3 ``ingress_clk`` cycles              16 ``core_clk`` cycles
``s_axis_tready``       Low from the edge at which the        Low from the ingress side's sight of
                        synchronised reset asserts, until     the flush request (at most 4
                        the core has taken the cut marker     ``ingress_clk`` cycles after
                                                              ``core_rst_n`` falls) until the
                                                              pointers are aligned
Beats already accepted  Kept and processed. The group in      Discarded, together with every beat
                        progress is closed at the last        accepted until ``s_axis_tready``
                        accepted beat                         falls
``m_axis_*``            Unaffected                            Withdrawn from the third
                                                              ``core_clk`` edge after
                                                              ``core_rst_n`` falls until the
                                                              core's units leave reset. Slot
                                                              numbering restarts at 0
First accepted beat     At least 6 ``ingress_clk`` edges      55 to 61 ns after ``core_rst_n``
                        after the synchronised reset ends     rises, by the clocks' phase, once
                        with an empty FIFO, later while the   the handshake completes
                        core drains beats ahead of the
                        marker
======================  ====================================  ====================================

Each reset is asserted and released through a two-flop synchroniser of its own clock, so a reset
needs its clock running to take effect. A raw reset edge may be taken one clock edge late, and a
pulse shorter than one cycle may be missed, which is the same as no reset. Shorter pulses than
the table's are not allowed. With 16 core cycles the ingress side has lowered ``s_axis_tready``
before ``core_rst_n`` rises, so no beat that the source offers after the rise is lost. The source
sends its configuration beat after the reset port rises, for either reset.

A core reset acts on the ports first and on the core's units after the ingress side has stopped.
The synchronised reset asserts at the second ``core_clk`` edge after ``core_rst_n`` falls. From
that edge the LLR stream is withdrawn, with ``m_axis_tvalid``, ``m_axis_tuser`` and
``m_axis_tlast`` low, so no beat moves at the third edge after ``core_rst_n`` falls or later. A
beat transferred at the second edge or before is complete and counts as delivered. With beats
waiting and the decoder ready, exactly two beats move, at the first and second edges after the
fall. At the third edge the core requests a flush of the ingress FIFO and stops reading it. The
ingress side lowers ``s_axis_tready``, clears its write pointer and then acknowledges. Beats
accepted before ``s_axis_tready`` falls are in flight and are discarded by the flush.

The core's units keep running until the core sees the acknowledge, and enter reset together at
that edge. They stay in reset for at least three edges and until the synchronised reset ends, at
the second edge after ``core_rst_n`` rises (an ingress reset during it lets them out until the
acknowledge returns, with the stream withdrawn), and the stream stays withdrawn until they leave
reset. The acknowledge comes from the ingress side, so while ``ingress_rst_n`` is held low the
units wait for the end of the ingress reset. After the units have left reset the flush ends, and
the ingress side raises ``s_axis_tready`` again at the time that the table gives.

``core_rst_n`` is also the reset of the ``m_axis`` interface: a beat offered and not yet taken
when the stream is withdrawn is lost, its group gets no closing beat, and the decoder's receive
side must be reset with ``core_rst_n``.

A slice held in core reset keeps every unit clock running, so an idle slice is parked by
idling its stream, never by holding its reset.

The ingress reset starts at the edge at which the synchronised reset asserts, which is the second
``ingress_clk`` edge after ``ingress_rst_n`` falls. A beat accepted at that edge or before it
comes ahead of the cut. With a pulse of at least 3 cycles the cut always comes before
``ingress_rst_n`` rises, and the parser discards beats after the cut until the next
configuration beat, which the source sends after the rise.

An ingress reset that cuts a group closes it as the table of malformed input describes: a group
with its matrix complete ends short with the vectors accepted before the reset and a closing beat,
also when its last accepted vector has already left, and a partial matrix gives no output.

At power-up both resets must be asserted with both clocks running, and ``core_rst_n`` must fall at
least 4 ``ingress_clk`` cycles before ``ingress_rst_n`` rises. The first flush then defines the
FIFO pointers.
