Reduction engine
----------------

The reduction engine (``kbd_reduce``) turns one group's channel matrix into its context word. It
scales each column of H by half the constellation spacing of its stream, factors the scaled
matrix H' by sorted QR with Givens rotations, reduces the basis with complex LLL (delta = 3/4),
solves the layer parity bits and writes the word to the context store in six beats. It works on
one group at a time and takes the next channel matrix only after the last beat of the previous
word has been accepted.

The engine follows the CLLL processor of *Designing Low-Complexity Equalizers for Wireless
Systems* (section on the hardware implementation of CLLL): sorted QR as preprocessing, the
integer-rounded division of size reduction by a Newton-Raphson reciprocal with a small seed
table, the Lovasz test and the re-triangularising rotation by a Householder CORDIC on a 3-D real
vector, and one shared complex multiplication pipeline. Every internal word is 26 bits with 13
integer and 13 fraction bits, the precision that the same paper shows to track floating point.

It has these parts:

- the shared complex multiplier (``kbd_reduce_cmul``), four 26 x 26 products in four cycles,
- the Householder CORDIC (``kbd_reduce_cordic``), one micro-rotation a cycle,
- the reciprocal (``kbd_reduce_recip``), a seed table and two Newton-Raphson steps on one
  17 x 17 multiplier,
- the register file (``kbd_reduce_regfile``), which holds the working matrix, T and the scalars,
- the sequencer (``kbd_reduce_sequencer``), which runs the fixed schedule below,
- the formatter (``kbd_reduce_format``), which solves the parity bits and drives the beats.

The operation encoding and the constants below are in ``kbd_reduce_pkg``.

The engine has no state that outlives a group. Its result depends only on H, the modulation
byte and the LLR scale, and the bit-accurate model ``kbd_model_reduce_pkg::reduce_group``
gives the same 768 bits for every input.

Ports
~~~~~

===================  =====  =========  ==========================================================
Port                 Width  Direction  Meaning
===================  =====  =========  ==========================================================
``clk``              1      in         reduce clock after its root gate
``rst``              1      in         synchronous reset, active high
``clock_on``         1      in         the next edge of ``clk`` passes the gate
``busy``             1      out        a group is held, or a unit is still running
``h_valid``          1      in         a channel matrix waits in the H buffer
``h_data``           384    in         H, entry (r, c) at [24(4r+c) +: 24], Q0.11
``h_mod``            8      in         modulation byte of the group, 2 bits a stream
``h_scale``          8      in         LLR scale of the group
``h_slot``           8      in         context slot of the group
``h_pop``            1      out        H taken at this edge
``ctx_wr_valid``     1      out        a beat is offered
``ctx_wr_macro``     3      out        beat number, 0 to 5
``ctx_wr_slot``      8      out        context slot
``ctx_wr_data``      128    out        beat data
``ctx_wr_ready``     1      in         the store takes the beat at this edge
===================  =====  =========  ==========================================================

``h_pop`` is ``h_valid & clock_on`` while the engine is idle, and H, ``h_mod``, ``h_scale`` and
``h_slot`` are captured at that edge. ``ctx_wr_valid`` is ANDed with ``clock_on``. The beat,
macro and slot are held until ``ctx_wr_valid & ctx_wr_ready``. Beats go in macro order 0 to 5,
and ``ctx_wr_ready`` may depend on ``ctx_wr_macro``. ``busy`` is the OR of the sequencer state,
the output beat and the CORDIC and reciprocal activity, all own flops. Control flops have a
synchronous reset, and the beat register is cleared by reset, so no output is unknown after
reset. Datapath registers have no reset and are written before they are read.

Number formats
~~~~~~~~~~~~~~

================  ========================================  ================================
Quantity          Format                                    Held in
================  ========================================  ================================
Word (fix)        26-bit two's complement, 13 fraction      every matrix entry and scalar
Complex word      real in [25:0], imaginary in [51:26]      register file, multiplier ports
H entry           12-bit Q0.11, taken as h << 2             load
T entry           4-bit parts, -7 to +7                     register file
mu                6-bit parts, -31 to +31                   register file
CORDIC state      34-bit two's complement, 18 fraction      CORDIC datapath
Reciprocal state  17-bit unsigned, 16 fraction              reciprocal datapath
================  ========================================  ================================

We write rnd(v, s) = (v + 2^(s-1)) >> s with an arithmetic shift (round half up) and sat(v)
for the clamp to the 26-bit range. Every saturation in the engine clamps and never wraps.

Arithmetic units
~~~~~~~~~~~~~~~~

**Complex multiplier.** Every update of the working matrix and T, every norm and every scaling
is one operation of the shared multiplier. An operation takes a coefficient A, an operand B and
an addend C, all complex words, and flags for the conjugate of A and the negation of the product:

    P = (conj A or A) * B, negated if asked, exact (53 bits a part)
    result = sat(rnd(P, 13) + C)        separately for both parts

C is zero, a register, or the previous operation's forward value (below). In the dual mode the
coefficient is a real x, and two products come from one issue: the written result
sat(rnd(x B, 13) + C), and the forward value sat(rnd(x F, 13)), with F the operand B of the
previous operation. In the normal mode the forward value is the result itself. So two operations
in consecutive cycles can add their products without a register write in between. An operation
issued in cycle t reads its operands in cycle t and its result can be read in cycle t + 4.

**Householder CORDIC.** The CORDIC takes a 3-D real vector (x, y, z) of words and rotates it
onto the positive x axis. The inputs are shifted left by 5 into the 34-bit state. If x is
negative it is negated, and the sign is kept for the inverse. Micro-rotation i is a scaled
rotation by half a turn about (1, sy 2^-i, sz 2^-i), with sy and sz the signs of y and z
(+1 for zero):

    x' = x - (x >> (2i-1)) + sy (y >> (i-1)) + sz (z >> (i-1))
    y' = -y + sy (x >> (i-1)) + sy sz (z >> (2i-1))
    z' = -z + sz (x >> (i-1)) + sy sz (y >> (2i-1))

with arithmetic shifts. Vectoring runs i = 1 to 14 and records the 28 signs. The norm output is
sat(rnd(x14, 5)), that is K r with the gain K = prod(1 + 2^(1-2i)) = 1.758400. Each
micro-rotation is its own inverse up to its scale, so the inverse runs the recorded rotations in
the order i = 14 down to 1 on (CORDIC_START, 0, 0), which gives the unit vector (x, y, z) / r.
Its x is clamped at 0 from below, negated again if the input x was negated, and all three parts
are rounded with rnd(., 5) and saturated to words. A zero input vector gives norm 0 and the
unit vector (1, 0, 0) exactly, so a rotation by it is the identity and a phase by it is 1. The
micro-rotations alone would give an arbitrary direction that is not of unit length in the phase
step, which shrank a row of G for a singular H before this rule was added.
Vectoring takes cycles L+1 to L+14 after a load at the end of cycle L, the norm can be read in
cycle L+15, the inverse takes cycles L+15 to L+28, and the unit vector can be read in cycle
L+30 after an output stage. A new load stops an inverse that is still running.

**Reciprocal.** The reciprocal takes a word x and gives a word close to 1/x:

- x <= 0 gives 0.
- p is the position of the leading one of x (0 to 24) and m = (x << (24 - p)) >> 8, so m has
  17 bits with the top one set (1 <= m / 2^16 < 2).
- The seed is y0 = SEED[m[15:12]] << 7 from the table below (2^9 / (1 + (n + 0.5)/16)).
- Two Newton-Raphson steps: q = (m y) >> 16, e = the 17-bit ones' complement of q, and
  y' = (y e) >> 16. The ones' complement stands for 2 - q and saves the subtraction.
- The result is y2 << (10 - p) for p <= 10 and rnd(y2, p - 10) above, clamped at 2^25 - 1, so an
  x of one or two least significant bits gives the largest word.

The reciprocal is issued in cycle t, reads x in cycle t and can be read in cycle t + 12.

Constants
~~~~~~~~~

====================  ============================================================  ==========
Name                  Value                                                         Word
====================  ============================================================  ==========
``SCALE_QPSK``        1/sqrt(2), also used for the reserved code 3                  5793
``SCALE_QAM16``       1/sqrt(10)                                                    2591
``SCALE_QAM64``       1/sqrt(42)                                                    1264
``INV_GAIN``          1/K                                                           4659
``LOVASZ_GAIN``       K sqrt(3/4)                                                   12475
``CORDIC_START``      2^18 / K, in the CORDIC state                                 149081
``HALF``              0.5 + 0.5j                                                    4096
====================  ============================================================  ==========

The seed table SEED[0..15] holds 496, 468, 443, 420, 400, 381, 364, 349, 334, 321, 309, 298, 287,
278, 269 and 260.

Operations
~~~~~~~~~~

The register file holds the working matrix W = [R | G], four rows of eight complex words, with R
in columns 0 to 3 and G = Q^H in columns 4 to 7, and T, 4 x 4 Gaussian integers. At the pop,
W(r, c) = h(r, c) << 2 for c < 4, G = I and T = I. Row operations act on all eight columns of W,
so G H' T = R holds through the whole reduction. Indices below count from 0, so layer i of the
context is index i - 1.

**Scaling.** W(r, c) = rnd(S(c) W(r, c), 13) for every entry of columns 0 to 3 (G = I is not
scaled), with S(c) the scale constant of the code in ``h_mod[2c +: 2]``. Every constellation
point of the stream then has odd integer coordinates, so y = H' x with x the unnormalised 3GPP
symbols.

**Sorted QR.** For i = 0 to 3:

1. Norms (i < 3). For each column j >= i, n(j) is the sum over rows r >= i of abs(W(r, j))^2, each
   term one multiplier operation of W(r, j) with its own conjugate, accumulated through the
   forward value in row order. The column with the smallest n wins, the lowest j on a tie. It
   is swapped with column i in R and in T (G is not touched).
2. Phase. The CORDIC vectors (Re W(i,i), Im W(i,i), 0) and gives p = x + jy. Then
   W(i, i) = rnd(INV_GAIN norm, 13), real, and every other entry of row i in columns i+1 to 7 is
   multiplied by conj(p).
3. Givens rotation for each r = i+1 to 3. The CORDIC vectors (Re W(i,i), Re W(r,i), Im W(r,i))
   and gives (x, w) with w = y + jz. Then W(i, i) = rnd(INV_GAIN norm, 13), W(r, i) = 0, and the
   rotation below acts on columns i+1 to 7 with top row i, bottom row r, F = W(r, j) and
   S = W(i, j).
4. Reciprocal. Once W(i, i) is final, rinv(i) = 1/W(i, i).

**Rotation.** For each column j of a rotation, three operations in consecutive cycles:

1. conj(w) times F, forward only,
2. dual mode with x: top = x S + forward, written, and forward = x F,
3. w times S, negated, plus forward: bottom = x F - w S, written.

In the QR this is the Givens rotation [[x, conj w], [-w, x]] of rows (i, r). In the LLL it is
the Hermitian reflection [[conj w, x], [x, -w]] of rows (k-1, k), which keeps the new R(k, k)
real and not negative.

**LLL.** The reduction runs iterations with a column index k, starting at k = 1, until k = 4,
24 iterations have run, or a T bound stop. One iteration:

1. Size reduction of column k for l = k-1 down to 0:
   mu = floor(sat(rnd(rinv(l) R(l, k), 13) + HALF) / 2^13) for both parts, which is R(l,k) /
   R(l,l) rounded to the nearest Gaussian integer with ties up. If a part of mu is outside -31
   to +31, the reduction stops (T bound). If mu = 0 nothing happens. Otherwise
   T(:, k) = T(:, k) - mu T(:, l) is formed for all four rows, and if any part is outside -7 to
   +7 the reduction stops (T bound) with none of the step written. Else T(:, k) is written and
   R(j, k) = sat(rnd(-mu R(j, l), 13) + R(j, k)) for rows j = 0 to l, with mu entered as the
   word mu 2^13, so that R(j, k) = sat(R(j, k) - mu R(j, l)).
2. Lovasz test. The CORDIC vectors (R(k,k), Re R(k-1,k), Im R(k-1,k)), with R(k-1,k) as it is
   after step 1 for l = k-1. The columns are swapped when the norm is below
   D = rnd(LOVASZ_GAIN R(k-1,k-1), 13), which is the test delta R(k-1,k-1)^2 > abs(R(k-1,k))^2 +
   R(k,k)^2 with both sides scaled by K.
3. Swap. Columns k-1 and k of R and of T are exchanged, W(k, k-1) = 0,
   W(k-1, k-1) = rnd(INV_GAIN norm, 13), and the rotation acts on columns k to 7 with top row
   k-1, bottom row k, F = W(k-1, j) and S = W(k, j). Then rinv(k-1) and rinv(k) are formed
   again, and k = max(k-1, 1).
4. Without a swap, k = k + 1.

The size reduction of all rows l < k-1 before the test differs from the textbook order (which
reduces only R(k-1,k) before the test), but every step is unimodular and the result is size
reduced and Lovasz reduced in the same sense. It lets the CORDIC run in parallel with the
size-reduction chain.

**T bound.** T starts as a permutation and changes only by column swaps and the size-reduction
steps. A step whose T column would leave -7 to +7 is not written, and the reduction ends with the
basis of the last written step, which still satisfies G H' T = R. A mu outside -31 to +31 can
never give an in-range column (any Gaussian integer t with abs(t) >= 1 makes abs(mu t) too large for
two entries of -7 to +7), so it stops the same way. Tag half A bit 11 records the stop.

**Singular H.** A zero column gives a zero diagonal. Its reciprocal is 0, so mu = 0 and size
reduction against it does nothing. A zero CORDIC vector gives norm 0. Every operation is
defined for every input, so a singular or rank-deficient H ends in at most 24 iterations with a
defined word, with no unknown value and no division.

**Parity.** With M(r, c) = Re T(r, c) xor Im T(r, c) in their least significant bits (T modulo
1 + j), the parity vector b solves M b = (1, 1, 1, 1) over GF(2). The formatter tries the 16
candidates and takes the smallest b (bit 0 for layer 1) that solves it. T is unimodular, so M is
invertible and exactly one candidate solves it. The rule for none (b = 0) is only a definition.

Context word
~~~~~~~~~~~~

=====================  ====================================================================
Field                  Value
=====================  ====================================================================
G[r][c], macros 0-2    sat12(rnd(W(r, 4+c), 3)), 12-bit Q1.10, both parts
R(i, j), i < j         sat14(rnd(W(i, j), 2)), 14-bit Q2.11, both parts
R(i, i)                sat14(rnd(Re W(i, i), 2)), real, never negative
T[r][c], macro 5       4-bit parts, real [3:0], imaginary [7:4]
Tag A                  [0] b(layer 1), [1] b(layer 4), [9:2] modulation byte, [10] cap,
                       [11] T bound stop, [15:12] zero
Tag B                  [0] b(layer 2), [1] b(layer 3), [9:2] LLR scale, [15:10] zero
=====================  ====================================================================

The cap bit is 1 when 24 iterations ran and k had not reached 4 (a T bound stop in the 24th
iteration gives the T bound bit instead). The field positions in the macros are those of
``kbd_pkg``.

Schedule
~~~~~~~~

The schedule is fixed by the sequencer and depends on the data only through the number of
iterations, the k of each, which mu are zero, the swaps and a stop. Cycle 0 is the cycle of
``h_pop``, and cycles are counted at edges that pass the engine's clock gate. A CORDIC step is
one vectoring and its inverse with a load in cycle L. Its multiplier operations start in cycle
L+30 with the scaling of the norm, followed by the phase products or the rotation from L+31. The
next CORDIC step of the same column loads in cycle L+34, the first cycle in which that scaled
norm can be read, so the steps of one column overlap.

================  =======================================================  ===========
QR step           Timing                                                   Operations
================  =======================================================  ===========
Scaling           cycles 1 to 16                                           16
Norms, column i   from cycle s, (4-i)^2 operations, column swap in cycle   16, 9, 4
                  s + (4-i)^2 + 3
Phase, column i   load in cycle L0 = s + (4-i)^2 + 4                       8 - i
Givens, column i  loads in cycles L0 + 34m, m = 1 to 3-i                   22 - 3i
Column end        the next column starts at L + 33 + n of its last step
Reciprocal i      issued in cycle L + 34 of the column's last step
================  =======================================================  ===========

Column 0 starts in cycle 20, column 1 in 197, column 2 in 330, and column 3, which has no
norms, loads its phase step in cycle 421. Its reciprocal can be read in cycle 467, where the LLL
starts, so the QR always takes 467 cycles.

Each LLL iteration runs from its cycle 0 to its end E, the cycle 0 of the next one:

==================  ================================================================
Cycle               Event
==================  ================================================================
0                   mu operation for l = k-1
1                   operation for D
4                   mu known and checked, preview R(k-1,k) - mu R(k-1,k-1), which
                    is written nowhere but loaded into the CORDIC at the end of cycle 7
5 to 8              T operations when mu is not zero, then from cycle 9 the R
                    operations of row k-2 first, then rows down to 0, then row k-1
t                   the mu operation of the next step l: 13 after a non-zero mu for
                    l = k-1, 5 after a zero one
t+4 to t+7          T operations of a step l < k-1, R operations from t+8 with row
                    l-1 first; the next step starts at t+12, or at t+4 after a zero mu
22                  norm known, swap decision
37                  swap: columns exchanged, norm scaled; rotation from 38,
                    3 operations a column for columns k to 7
41, 53              swap: reciprocals of rows k-1 and k issued
==================  ================================================================

A T check is known 4 cycles after the step's last T operation, and a stop takes effect there.
The size-reduction chain is done in cycle A, 4 cycles after its last operation (for a last mu
of zero, 4 cycles after that mu operation). The iteration ends at

- E = max(23, A + 1) without a swap,
- E = 65 - 3k with a swap (62, 59 and 56), which comes after A because the longest chain
  (k = 3 and no zero mu) is done in cycle 37,
- E = d + 4 when a stop is found in cycle d, and the reduction ends.

The first beat is offered in cycle f + 1, with f the end of the last iteration, and the beats
follow one a cycle while ``ctx_wr_ready`` is high. The longest iteration is a swap at k = 1, 62
cycles, well inside the 64 that the plan allows. From pop to the first beat:

================================  =========  ========
Case                              Cycles     us
================================  =========  ========
Shortest (3 iterations, mu = 0)   537        0.63
Longest seen in the unit test     1,491      1.75
Bound, 24 swaps at k = 1          1,956      2.30
================================  =========  ========

The plan assumed about 1,700 cycles. The QR takes 467 of them, because each of its 10 CORDIC
steps is a vectoring and an inverse of 14 micro-rotations each. A group of at least 245 vectors
at K = 8 hides the bound behind the search.

Size
~~~~

A trial synthesis at SS (RVT and LVT, 1,176 ps) met the clock on the estimate of the layout
with these cell counts, 32,700 in all against the planned 21,000:

==========================  ======  =========
Unit                        Cells   Registers
==========================  ======  =========
Complex multiplier          11,100  1,131
Register file               8,800   2,104
Formatter                   4,000   140
CORDIC                      3,400   243
Reciprocal                  1,500   131
Sequencer                   1,000   60
Operand selection (top)     2,900   8
==========================  ======  =========

The multiplier is four 26 x 26 products with their stage registers, and the register file
holds the 32 complex words of [R | G] with a write path from the multiplier, the load, the
column exchange and the clear. The estimate is recorded here, and nothing was cut to meet it.

Verification
~~~~~~~~~~~~

- ``tests/model/reduce_model_tb.sv`` checks the model against a floating-point reduction written
  in the same test, on 4,000 random i.i.d. Rayleigh channels (standard deviation 0.35 a part,
  half with one modulation for all streams, half mixed), and checks every result: R upper
  triangular with a real diagonal that is not negative, size reduced and Lovasz reduced within
  2% and 1%, det T a unit, G H' T within 6e-3 of R and G G^H within 5e-3 of I. It also checks
  the CORDIC (unit vector within 4e-4, norm within 1e-3) and the reciprocal (2.5e-4) against
  real arithmetic, limit cases at every modulation, and two channels that reach the cap.
- ``tests/unit/kbd_reduce_tb.sv`` drives ``kbd_reduce`` through its ports behind a clock gate
  that the bench also closes at random, with a ``ctx_wr_ready`` that is random and depends on
  the macro in every other group. It compares every beat with the model bit for bit and every
  pop-to-first-beat count with the model's count, over 1,500 random channels, limit cases at
  every modulation (zero H, a zero column, equal columns, a weak column, the largest and
  smallest entries, the identity and a tiny diagonal), both cap channels, channels that stop at
  the T bound, and a reset in the middle of a reduction.

==================================================  =====================
Result of the model test                            Value
==================================================  =====================
T equal to float, one modulation / mixed            95.8% / 87.2%
R error when T agrees, mean relative / worst abs    2.6e-3 / 4.1e-3
T bound stops, one modulation / mixed               27 / 213 of 2,000
CORDIC unit vector error, worst                     2.6e-4
==================================================  =====================

The mixed groups stop at the T bound more often, because a 64-QAM column is 4.6 times shorter
than a QPSK column after scaling, and the reduction then needs larger T entries. The R error is
a few least significant bits of the Q2.11 field.
