Back-transform, LLR and egress
------------------------------

The LLR unit (``kbd_llr``) turns the K final candidates of each vector into one beat of 24
five-bit max-log LLRs. The egress (``kbd_egress``) holds the beats and drives the ``m_axis_*``
port. Both sit in the east region beside the T macro, each behind its own clock gate. The LLR
unit takes one candidate per cycle from layer 1 without a handshake, and the egress takes every
beat that the LLR unit sends, because the search issues a vector only against a free credit.

A vector goes through four steps:

- the context read, which fetches the group's T, modulation, LLR scale and cap flag by slot,
- the back-transform x = T u of each candidate, with the constellation check and the bit decode,
- the running minima over the inside candidates,
- the differences, the scaling and the saturation of the 24 LLRs, one stream per cycle.

Vector timing
~~~~~~~~~~~~~

The K candidates of a vector leave layer 1 on frame cycles 0 to K-1 of one frame, with
``cand_index`` equal to the frame cycle and ``cand_valid`` high on all K cycles. ``cand_slot``,
``cand_last`` and ``cand_close`` are the same on all K cycles. A closing pseudo-vector takes a
whole frame like a vector. The unit keys its timing on ``cand_index`` alone, and an assertion
checks it against ``frame_cycle``.

Candidate 2 is in the input register during frame cycle 3, so the unit drives ``llr_rd_en`` and
``llr_rd_slot`` from flops in that cycle. The context store returns macros 3, 4 and 5 two cycles
later, and the unit captures T and the tag fields at the end of frame cycle 5. It uses the read
data in no other cycle. Each candidate waits six cycles in a delay line, so that candidate 0
meets the captured T in frame cycle 6 and candidate K-1 in cycle K+5, which is the last cycle
before the next vector's capture replaces it. The vector's modulation, scale, cap flag, slot and
flags follow the candidates in registers that load when candidate 0 enters their stage. The
schedule holds for every K from 6 to 9.

The table gives the cycle in which each stage works on candidate j of a vector whose candidate 0
leaves layer 1 in cycle 0. Each stage registers its result at the end of that cycle.

=========================  ==============  ===================================================
Stage                      Cycle           Work
=========================  ==============  ===================================================
Input register             j               candidate registered, read request for j = 2
Context read               3               ``llr_rd_en`` with the vector's slot
Delay line                 j+1 to j+5      five more stages
Context capture            5               T, modulation, scale, cap, slot, last, close
Product                    j+6             32 complex products T[r][c] u[c]
Row sum                    j+7             x[r] as 15-bit real and imaginary parts
Check                      j+8             constellation check and bit decode
Minimum                    j+9             best candidate and the 24 counter minima
Difference                 K+9             24 differences, clamped to 8 bits
Scale of stream s          K+10+s          one 8 x 4 product per field
Round of stream s          K+11+s          sum, rounding and saturation
Field of stream s          K+12+s          sign, mask, six fields shifted into the beat
Output                     K+16            ``out_valid`` high for one cycle
=========================  ==============  ===================================================

A beat therefore leaves the LLR unit 17 cycles after the vector's last candidate leaves
layer 1, and at full rate one beat leaves every K cycles, in vector order.

Back-transform and constellation check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each candidate is mapped to x = T u, where u holds the reduced coordinates of layers 1 to 4 and T
already contains the column permutation of the sorted QR, so x is in stream order 1 to 4. The
entries of T are 4-bit and the parts of u are 8-bit, both two's complement. Products and sums are
exact. A real or imaginary part of x needs at most 15 bits, also for an entry of -8, which the
reduction never writes.

A candidate is inside when both coordinates of every stream are odd and within the limit of the
stream's modulation. Candidates outside are dropped. The parity bits of the layers should make
every coordinate odd, but we check it anyway, so that a wrong parity bit gives dropped candidates
and not wrong bits.

==========  ====  =====================  ==========
Modulation  Code  Coordinates            LLR bits
==========  ====  =====================  ==========
QPSK        0     -1, +1                 b0, b1
16-QAM      1     -3 to +3, odd          b0 to b3
64-QAM      2     -7 to +7, odd          b0 to b5
Reserved    3     any, not checked       none
==========  ====  =====================  ==========

The parser rejects code 3, so it reaches the unit only through a fault upstream. The table
defines the result anyway: such a stream never drops a candidate and its six fields are zero.

Bit mapping
~~~~~~~~~~~

The bits follow the unnormalised mapping of 3GPP TS 38.211, section 5.1. Even bits come from the
real part and odd bits from the imaginary part of the stream's coordinate. For a coordinate v of
an inside candidate:

=================  ===========  ==============================
Bit (real, imag)   Modulation   Bit is 1 when
=================  ===========  ==============================
b0, b1             all          v < 0
b2, b3             16-QAM       abs(v) = 3
b2, b3             64-QAM       abs(v) = 5 or 7
b4, b5             64-QAM       abs(v) = 1 or 7
=================  ===========  ==============================

In the RTL the level w = (abs(v) - 1) / 2 is v[2:1] XORed with the sign, so the decode needs only
the three low bits of v once the range check has passed.

Max-log LLR
~~~~~~~~~~~

For bit b of stream j, let D1 be the minimum distance over the inside candidates whose bit b is 1,
and D0 the minimum over those whose bit is 0. The LLR is D1 - D0 times the group's LLR scale S,
an unsigned 8-bit gain with four fraction bits (S = 16 is a gain of one). The field is

    LLR = sign(D1 - D0) * min(15, floor((abs(D1 - D0) * S + 8) / 16))

so the magnitude is rounded half up and the result is symmetric about zero. Positive means that
bit 0 is more likely. Distances are used as they arrive, saturated ones included.

- When every inside candidate has the same value of bit b, the field is +15 if that value is 0
  and -15 if it is 1, whatever the scale.
- When no candidate of a vector is inside, every field is zero and ``out_user[9]`` is set.
- Fields beyond the stream's modulation, the fields of a reserved stream, and
  ``tdata[127:120]`` are zero.

The unit does not keep 48 minima. It keeps the best inside candidate so far (its distance and its
24 bits), and for each bit the minimum distance over the candidates whose bit differs from the
best one's, with a flag for "no such candidate". A candidate closer than the best makes the old
best the counter minimum of every bit in which the two differ. Any other candidate lowers the
counter minimum of each bit in which it differs from the best. A tie with the best does not
replace it, and the bits in which the two differ then get an LLR of zero, as the formula gives.
At the end of the vector the field of bit b is formed from the counter minimum minus the best
distance, with the sign of the best candidate's bit, and the result equals the formula above.

A product abs(D1 - D0) * S of 232 or more saturates, so the difference is clamped to 255 when
it is taken. One 8 x 4 product then covers every case. With S below 16 it is the difference
times the low nibble of S. With S of 16 or more every difference of 16 or more saturates, and the
product is the low nibble of the difference times S. Six lanes handle one stream per cycle over
four cycles, which is possible because a vector takes K of at least 6 cycles.

Output beat
~~~~~~~~~~~

The unit sends ``out_valid`` for one cycle with the beat. ``out_data`` places the field of bit b
of stream j at ``[5(6j+b) +: 5]``.

===============  ============  ===================================================================
``out_user``     Name          Value
===============  ============  ===================================================================
[7:0]            tag           ``cand_slot``
[8]              truncated     ``cand_close``, with every LLR field zero
[9]              no candidate  no candidate of the vector was inside; 0 on a closing beat
[10]             cap           bit 10 of tag half A of the vector's group
===============  ============  ===================================================================

``out_last`` is ``cand_last`` OR ``cand_close``. A closing pseudo-vector gives exactly one beat,
with every field zero, ``out_user[8]`` set, ``out_user[9]`` clear, the cap flag of its group and
``out_last`` set. Its u and distances are not used.

Egress
~~~~~~

The egress holds up to ``EGRESS_DEPTH`` beats: the output register, which drives ``m_axis_*``,
and a FIFO of ``EGRESS_DEPTH`` - 1 entries behind it. A beat is stored as 132 bits (the 120 LLR
bits, ``tuser`` and ``tlast``), and ``m_axis_tdata[127:120]`` is tied low.

Every beat from the LLR unit is written at the FIFO's write pointer. The output register loads
when it is empty or its beat is being taken (``load = !m_axis_tvalid | m_axis_tready``). It loads
the FIFO's head, or the arriving beat when the FIFO is empty. In that second case the read pointer
advances with the write pointer, so the entry is consumed as it is written, and the FIFO's write
enables never depend on ``m_axis_tready``. The output register is empty only when the FIFO is.

===================================  ==========  ======  ============================================
Register                             Width       Reset   Update
===================================  ==========  ======  ============================================
``m_axis_tvalid``                    1           0       on ``load``: a beat is at the head
``m_axis_tdata[119:0]``              120         none    on ``load``: the head beat
``m_axis_tuser``, ``m_axis_tlast``   12          0       on ``load``: the head beat
FIFO entries                         132 each    none    on ``in_valid``, at the write pointer
Write and read pointers              3 each      0       modulo ``EGRESS_DEPTH`` - 1
FIFO count                           3           0       entries behind the output register
Handshake copy                       1           0       ``m_axis_tvalid & m_axis_tready``
``credit_count``                     4           0       plus the handshake copy, modulo 16
===================================  ==========  ======  ============================================

Pointer and count widths are given for ``EGRESS_DEPTH`` = 8 and follow the package constant.

The port follows AXI4-Stream. ``m_axis_tvalid`` stays high and the beat stays unchanged until it
is taken, and every beat leaves exactly once, in the order it arrived. ``credit_count`` rises by
one in the cycle after each handshake and never falls, and the search reads it as a level.

The ``m_axis_*`` outputs come from the output register's flops, ``tvalid``, ``tuser`` and ``tlast``
through one AND gate at the top (470 ps output delay, about 600 ps from flop to pin at the east
edge). ``m_axis_tready`` arrives 590 ps into the cycle, which leaves about 500 ps for one OR gate
and a buffer tree to the 133 enables of the output register and the next-state muxes of the read
pointer, the count and ``m_axis_tvalid``. We write those next-state values as two precomputed
choices with ``m_axis_tready`` as the last select, so the cone from the pin stays at one gate plus
the tree. The handshake copy is the only other load.

Credit loop and egress depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit is in use from the cycle in which the search issues a vector until the cycle in which
``credit_count`` shows the vector's beat gone. At full rate the search issues every K cycles, so
issue never waits for a credit when

    EGRESS_DEPTH >= ceil(L / K) + 1

where L is the loop in cycles. We split it where the candidates leave layer 1:

- L_search is the time from the issue cycle to the cycle in which candidate 0 leaves layer 1,
  plus the cycles that the search needs from a change of ``credit_count`` to an issue. The search
  chapter gives it.
- Our part from candidate 0 to the new ``credit_count`` is K + 19 cycles: K - 1 cycles to the
  last candidate, 17 cycles to ``out_valid``, one cycle until the output register is loaded
  (through the bypass, with ``m_axis_tready`` high), one cycle to the handshake, and one cycle for
  the handshake copy to advance ``credit_count``.

So L = L_search + K + 19, and the search chapter combines the two parts into the depth for each
K. The egress storage equals the number of credits, because every beat that a credit covers may
wait in the egress while ``m_axis_tready`` is low. Each step of the depth adds one 132-bit FIFO
entry.

Clock gating and reset
~~~~~~~~~~~~~~~~~~~~~~

``busy`` of the LLR unit is the OR of the valid flags of every stage, the read request and its two
wait flags, the end-of-vector flag of the minima, the scale step flags and the output valid. The
unit's ``llr_rd_en`` and ``out_valid`` are ANDed with its ``clock_on``. The egress ``busy`` is
``m_axis_tvalid``, a non-zero FIFO count or the handshake copy.

The egress has no ready towards the LLR unit, so a beat must never meet a stopped egress clock.
``out_valid`` is part of the LLR unit's ``busy``, and the egress enable follows ``llr_busy`` one
cycle ahead, so the egress clock passes every edge at which ``out_valid`` is high.
``m_axis_tvalid`` leaves a flop without ``clock_on``. It is safe because the enable of the cycle
in which it rises comes from the beat being in the LLR unit or the FIFO one cycle earlier, and in
every later cycle from ``m_axis_tvalid`` itself, so the egress clock passes every edge at which
the decoder can take a beat. The top ANDs ``m_axis_tvalid``, ``m_axis_tuser`` and ``m_axis_tlast``
with ``llr_stream_on`` from the ingress FIFO, so no beat is offered from the edge at which the
synchronised core reset asserts until the units have left their reset.

Both units use the synchronous core reset. It clears every valid flag, the pointers, the count,
``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``, the handshake copy and ``credit_count``.
Vectors in flight are discarded. The search clears its own credit count in the same reset, so the
two counts start equal. Datapath registers have no reset, and none of them is read before a valid
flag has marked it written.

Ports
~~~~~

The units have the ports of the integration list. These are the ones that are specific to them.

======================  ===  =====  ==========================================================
Port                    Dir  Width  Use
======================  ===  =====  ==========================================================
``cand_*``              in   -      candidates from layer 1, see vector timing
``llr_rd_en``           out  1      read of macros 3, 4 and 5 in frame cycle 3
``llr_rd_slot``         out  8      the vector's slot
``ra_rd_data``          in   128    macro 3, tag half A at [127:112], used in frame cycle 5
``rb_rd_data``          in   128    macro 4, tag half B at [127:112], used in frame cycle 5
``t_rd_data``           in   128    macro 5, T, used in frame cycle 5
``out_valid``           out  1      one beat, LLR unit to egress
``out_data``            out  128    LLR fields
``out_user``            out  11     see output beat
``out_last``            out  1      last beat of a group
``credit_count``        out  4      beats taken at the port, modulo 16
======================  ===  =====  ==========================================================

Verification
~~~~~~~~~~~~

The reference model is ``llr_vector`` in ``model/kbd_model_llr_pkg.sv``. It takes a context word,
the K candidates and their distances, and returns the 128 bits of ``tdata`` and the no-candidate
flag. It forms both minima of every bit directly from the formula above, so it does not share the
best-and-counter method of the RTL. The slice-level model adds the tag, the flags and ``tlast``.

The unit testbench ``tests/unit/kbd_llr_tb.sv`` runs the LLR unit and the egress together, each
behind a modelled clock gate whose enable follows the rules above, with a context store that
returns read data only in the cycle two after the read and random values in every other cycle.
It draws unimodular T with entries in -7 to +7, and candidates from constellation points through
T^-1, some moved outside or to even coordinates, some fully random. It covers groups of one to
six vectors, closing pseudo-vectors, vectors with no inside candidate, ties, saturated
distances, scales from 0 to 255 and the reserved code. It checks:

- every beat against ``llr_vector``, and the tag, flags and ``tlast``,
- each beat exactly once and in order, with ``m_axis_tready`` held high, random, alternating, and
  held low for long stretches,
- that ``m_axis_tvalid`` and the beat hold until taken,
- ``credit_count`` against one credit for each handshake, one cycle later,
- that the egress clock passes at every handshake and both units go idle at the end.
