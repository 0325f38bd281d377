Search
------

The search (``kbd_search``) takes one received vector per frame of K cycles from the staging
buffer, rotates it by Q^H and runs a K-best tree search over the four layers in the reduced
integer domain. It is a fixed-timing pipeline with no stall. Every event of a vector happens at a
fixed number of cycles after its issue, so each stage reads its own context fields by slot in its
own frame cycle and always sees its own group's context, also across group boundaries. The
search is placed under the staging, Q and R macros and runs behind its own clock gate.

It has these parts:

- the issue logic (``kbd_search_issue``), which owns ``frame_cycle``, the group and credit counts
  and a record of every vector in flight,
- the rotation (``kbd_rotate``), which forms y~ = G y with four complex 12 x 12 multipliers,
- four layer units (``kbd_layer``, one per layer with ``LAYER`` = 4 to 1), each with its own
  reciprocal of R(i,i) (``kbd_layer_recip``), child enumeration (``kbd_layer_enum``) and minimum
  tree (``kbd_layer_select``).

Issue
~~~~~

``frame_cycle`` counts 0 to K-1 at every edge that passes the search clock gate and is cleared by
reset. All issue decisions are taken in frame cycle 0, when ``clock_on`` is 1, and at most one
action is taken per frame. The issue logic keeps these counts.

=======================  ======  =====  ===================================================
Register                 Width   Reset  Meaning
=======================  ======  =====  ===================================================
``frame_cycle``          4       0      cycle in the frame, 0 to K-1
``finished_count``       8       0      descriptors popped, modulo 256
``issued_in_group``      12      0      vectors issued for the head descriptor
``issued_beats``         4       0      vectors and closing beats issued, modulo 16
``record`` (per frame)   11      valid  valid, slot, last and close of each vector in flight
=======================  ======  =====  ===================================================

The head descriptor is ready when ``desc_valid`` is 1 and ``commit_count`` differs from
``finished_count``. Slots are given in descriptor order, so the head's slot is the next one the
context store commits. A credit is free when ``issued_beats - credit_count`` (modulo 16) is below
``EGRESS_DEPTH``. In frame cycle 0 the issue logic takes the first action that applies:

============================================  ==========================================================
Condition (head ready)                        Action
============================================  ==========================================================
``issued_in_group < desc_count``,             issue a vector: ``stage_pop``, ``q_rd_en``; last if
``stage_valid``, credit free                  ``issued_in_group + 1 = desc_count`` and not
                                              ``desc_trunc``, and then ``desc_pop``
``issued_in_group = desc_count``,             issue a closing pseudo-vector with ``cand_close`` and
``desc_trunc``, credit free                   ``cand_last``, and ``desc_pop``
``issued_in_group = desc_count``, not         finish an empty group: ``desc_pop`` only, no beat and no
``desc_trunc``                                credit
============================================  ==========================================================

The third row can only meet a group whose configured size is 0, because a non-empty group pops
its descriptor with its last vector. A truncated group whose last accepted vector has already
been issued gets its closing beat in a later frame, and a truncated group with no vector at all
gets only the closing beat. ``desc_count`` may drop while the group is arriving, but never below
the vectors already in staging, so the vector at the head of staging always belongs to the head
descriptor while ``issued_in_group < desc_count``. ``stage_pop``, ``desc_pop`` and ``q_rd_en``
are ANDed with ``clock_on``.

Each issued vector or closing beat takes one credit and enters the record pipeline. The record
is shifted at the end of every frame cycle 0, so record n holds the vector issued n frames
earlier during cycles nK+1 to nK+K after its issue. A closing beat does not pop staging and its u
and distances are not defined, but otherwise it runs through the pipeline like a vector, with
all of its context reads.

Frame schedule
~~~~~~~~~~~~~~

Times are in cycles after the issue cycle (t = 0, frame cycle 0). The pipeline contains a pad of
``PAD = (-55) mod K`` cycles in front of layer 4 so that the candidates leave layer 1 on frame
cycles 0 to K-1. T3(i) is the cycle in which the centre stage of layer i works on the layer's
first parent.

=========================  =====================  =========  ===========================================
Event                      Cycle                  K = 8      Frame cycle
=========================  =====================  =========  ===========================================
Staging pop, Q read        0                      0          0
y and G arrive, captured   2                      2          2
Rotation output, row i     15 - 2i                7 to 13    row 4 first (10 - i for K < 8)
T3(4)                      8 + PAD                9
T3(3)                      T3(4) + 13             22
T3(2)                      T3(3) + K + 12         42
T3(1)                      T3(2) + K + 12         62
Candidate c on the port    3K + 55 + PAD + c      80 + c     c
=========================  =====================  =========  ===========================================

Each layer reads its macro so that its capture lands in the window T3 - 4 - K to T3 - 5 (for
layer 4, whose constants are due one cycle early, T3 - 5 - K to T3 - 6). With the
read frame cycles fixed (layer 4 and layer 3 in cycle 1, layer 2 and layer 1 in cycle 2) exactly
one frame fits. At K = 8 the reads are at cycles 1 (layer 4, macro 3), 9 (layer 3, macro 4),
34 (layer 2, macro 4) and 50 (layer 1, macro 3). Each layer captures the read data in the cycle
two after its read and in no other cycle, because the other readers of the same macro replace
the capture register in the following cycles.

The Q macros have one reader, so their capture registers hold the word until the next rotation
read in the next frame. The rotation therefore takes G from ``q_rd_data`` one row or half row at
a time in cycles 2 to 9 (K < 8: rows in cycles 2 to 5) without a copy of its own. The received
vector is captured in cycle 2.

The rows of y~ for layers 1 to 3 wait in short shift registers that advance once per frame, so
that each layer finds its row in cycle T3 - 2. Layer 4 takes the real part of its row in cycle
T3 - 2 and the imaginary part in cycle T3 - 1. At K = 8 the registers hold 0, 2, 4 and 6 rows for
layers 4 to 1, and layer 4 takes its row straight from the rotation, which holds each row for two
cycles.

The pipeline depth from the issue cycle to the last candidate is 4K + 54 + PAD cycles.

======  =====  ==================  ====================  ====================
K       PAD    Candidate 0         Last candidate        Records in flight
======  =====  ==================  ====================  ====================
6       5      78                  83                    13
7       1      77                  83                    11
8       1      80                  87                    10
9       8      90                  98                    10
======  =====  ==================  ====================  ====================

The credit test is made in the issue cycle itself, so the search part of the credit loop is the
cycle of candidate 0 (80 at K = 8). With the 19 cycles of the LLR unit and the egress this makes
a loop of 3K + 55 + PAD + K + 19 cycles and an egress depth of ceil(loop / K) + 1, which is 15 at
K = 8 and K = 9, 16 at K = 7 and 19 at K = 6. Depths above 15 need a credit count wider than
4 bits.

Rotation
~~~~~~~~

The rotation forms y~[r] = sum over c of G[r][c] y[c] with exact products and sums
(G in Q1.10, y in Q0.11) and rounds to the scale of R (Q2.11 units, 11 fraction bits):

    y~ = saturate16((sum + 512) >> 10)

with an arithmetic shift, separately for the real and imaginary parts. Each part is a 16-bit
two's complement number. The rows are done in the order row 4, 3, 2, 1, each in three stages:
12 x 6 partial products of the complex products, their sum, and rounding with saturation. For
K of 8 and more a row takes two cycles with two entries in each (``ROW_CYCLES`` = 2), so the
rotation needs eight of the frame's cycles and half the multipliers. The sum stage keeps the
first half's sum and adds the second half to it. Two copies of the y half are registered, one
for the products of the real part of G and one for those of the imaginary part. For K below 8
the frame is too short, and a row is done per cycle with four entries.

Layer arithmetic
~~~~~~~~~~~~~~~~

Layer i works on parents, each a path u(i+1) to u(4) with a distance D (layer 4 has one root with
no path and D = 0). For every parent it forms, exactly and separately for both parts,

    b = y~(i) - sum over j > i of R(i,j) u(j)

and saturates b to 18 bits (value range +-64). R(i,i) is used as r = max(R(i,i), 0), a 13-bit
unsigned number, because the diagonal is real and not negative. The centre b / r is formed with
the layer's reciprocal (below), x1 and the shift L:

    cH = saturate10((b * x1) >> (11 + L))            centre in half units, floor
    k  = (cH + 2 - 2p) >> 2                          p is the layer's parity bit
    c0 = clamp(2k + p, -125 + (1 - p), 125 - (1 - p))

so c0 is the point of the right parity nearest to the centre, ties going up, kept within +-125
(odd) or +-124 (even) so that every child fits in 8 bits. Then

    e0 = b - r c0                                    exact
    s  = +1 if e0 >= 0, else -1
    m0 = min(abs(e0), 65535), m1 = abs(m0 - 2r), m2 = m0 + 2r
    q(a) = min(m(a) >> 4, 511)
    E(a) = (q(a) * q(a)) >> 4

The children along one part are c0, c0 + 2s and c0 - 2s (index a = 0, 1, 2), so m(a) is the exact
residual of child a unless m0 was clamped, and E(a) is its squared residual with 7 fraction bits
kept before squaring. The clamp of m0 changes no E(a), because every q above it is saturated. The
distance of child (a, b), with a the real and b the imaginary index, is

    d(a, b) = min(D + Er(a) + Ei(b), 16383)

The distance unit is 2^-10 in the scale of R squared, so the 14-bit distance saturates near 16,
that is at a residual of 4 (two constellation half-spacings of a unit diagonal). With y = R u
exactly and u of the right parity the first child has residual and distance 0.

Reciprocal
~~~~~~~~~~

The context word has no room for 1/R(i,i), so each layer forms its own once per vector while the
layer's first parent is on its way. r is normalised to m = r << (12 - L), with L the position of
the leading one, so m is 4096 to 8191. A seed from a 16-entry table on m[11:8] takes one
Newton-Raphson step:

    x0 = seed(m[11:8]),  seed(n) = round(8192 / (33 + 2n))
    t  = m * x0
    x1 = (x0 * ((2^21 - t) >> 8)) >> 8

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
n      0      1      2      3      4      5      6      7      8      9      10     11     12     13     14     15
seed   248    234    221    210    200    191    182    174    167    161    155    149    144    139    134    130
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

x1 is 2047 to 4092 (12 bits unsigned) and 4096 x1 / m is within 0.13% of 1 for every m, so the
centre is off by at most 0.17 at the clamp. Near a rounding boundary this can only swap the
nearest two children, and the residuals stay exact. R(i,i) = 0 (or a negative code) gives x1 = 0
and L = 0, so the centre is 0, c0 = p, and every child has the residual b. The smallest non-zero
R(i,i) (one LSB) gives L = 0 and a centre of about b in LSBs, which clamps for any b above 125 LSB.
The largest (8191) gives L = 12. The reciprocal takes four cycles: normalise and seed, t,
2^21 - t, and x1. The two products fall in different cycles, so one 8 x 13 multiplier forms both
from the seed register and an operand register that holds m and then (2^21 - t) >> 8.

Frontier and child order
~~~~~~~~~~~~~~~~~~~~~~~~

A layer first collects and prepares all K parents of a vector (layer 4 its one root), in the
order in which the layer above emitted them (slot 0 to K-1). Each slot then holds its best
unexpanded child with its distance. In each of K selection cycles the layer takes the slot with
the smallest distance, the lowest slot winning a tie, emits that child as the next survivor and
replaces it with the slot's next child. A layer therefore takes exactly K cycles per vector and
emits exactly K survivors. Layer 4 has one slot, which emits its first K children.

The children of one parent are taken in a fixed order of (a, b) pairs:

=====  ======  ======  ======  ======  ======  ======  ======  ======  ======
n      0       1       2       3       4       5       6       7       8
(a,b)  (0,0)   (1,0)   (0,1)   (1,1)   (2,0)   (0,2)   (2,1)   (1,2)   (2,2)
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======

Each pair comes after every pair that it dominates, so the first child is the nearest one and a
parent never emits a child before a nearer one along the same part. The order is not sorted by
distance, for example (1,0) may be farther than (0,1). We accept this for a loop that only selects
and writes back. A slot emits at most K children, so the nine pairs cover K up to 9.

The survivor's u(i) is the pair's point: the real part is c0 + 0, c0 + 2s or c0 - 2s for
a = 0, 1, 2 with the real c0 and s, and the imaginary part likewise with b. Its path is the
parent's path with u(i) below it, and its distance is d(a, b).

Selection loop
~~~~~~~~~~~~~~

The loop is the one path of the layer that must close in one cycle. Each slot holds its current
distance in a register and computes the distance of its next child all the time from registered
values only. It keeps the (a, b) of its next child as two one-hot selects, so that the next
distance is a choice of D + Er(a) and of Ei(b), one add and a saturation, and it looks up the
pair after that in the order table for the write-back. In the loop the
minimum tree picks the winner, and the winner's register loads its precomputed next distance.
The tree is binary for K up to 8 (three levels of 2-input minimum at K = 8) and made of 3-input
minimums for K = 9 (two levels). Only distances travel up the tree. The winner's one-hot write
enable is the AND of the decisions along its path, with the root decision last. The one-hot
winner, a copy of every slot's child number, the root's input distances and its decision are
registered, and the output stage takes the winner's path, point, child number and distance from
them in the next cycle. The root's last choice of distance is thereby kept out of the loop.

The preparation of a parent takes eleven stages (interference products, interference sum,
centre products, centre sum, centre shift, rounding, r c0, e0, residuals, squares, distances).
The interference products are formed on the two nibbles of u (the low one unsigned) and added
with their weights in the sum stage, because a whole 14 x 8 product does not fit one stage.
Layers 4 to 2 register their output path twice. The products of the real part of R(i,j) take
u from one copy and those of the imaginary part from the other, so that each register drives half
of them.
The prepared values go into a shadow bank at the slot of the parent. All K slots move into the
active registers at the end of the cycle in which the last parent leaves the preparation, and
that parent goes there straight from the pipeline. The shadow bank holds D + Er(a) and Ei(b) but
no first distance. In the load cycle the next-child adder of each slot adds D + Er(0) and Ei(0)
from the shadow bank instead, which gives the same saturated sum. The path and the child points
move one cycle later, because the output stage needs the previous vector's paths in that cycle. The winner of each selection cycle
is registered, and in the next cycle its path and point are selected and registered as the
layer's output, which is the next layer's input (or the ``cand_*`` ports for layer 1).

The per-vector values (r, the parity bit, the off-diagonal R entries, x1, L and the row of y~)
are held only at the stages that use them. A register loaded at the end of cycle T3 - 4 + s
serves stage s for K cycles, and a value passes from one such register to the next. The diagonal
goes through registers for stages 0, 4, 7 and 9, so that no step is longer than six cycles and
K = 6 still works. The off-diagonal entries need an extra register only when the capture falls
at the very start of its window (``EARLY_CAPTURE``), which happens for no layer at K = 8.

Layer 4 has a single root per vector, so it prepares the two parts one after the other in one
datapath. The real part enters in cycle T3 - 2 and the imaginary part in cycle T3 - 1. At the end
of the preparation the real part's point, sign and terms wait one cycle in a register and join
the imaginary part. Because the constants and the reciprocal of layer 4 are due one cycle early,
they start in cycle T3 - 5. The imaginary part has the timing of a parent of the other layers
and completes the root.

Outputs
~~~~~~~

======================  ===  =====  ==========================================================
Port                    Dir  Width  Use
======================  ===  =====  ==========================================================
``frame_cycle``         out  4      0 to K-1, advancing at every passing edge
``cand_valid``          out  1      K cycles per vector or closing beat, ANDed with clock_on
``cand_index``          out  4      equals ``frame_cycle``
``cand_u``              out  64     layer i at [16(i-1) +: 16], real [7:0], imaginary [15:8]
``cand_dist``           out  14     distance of the candidate
``cand_slot``           out  8      the group's slot
``cand_last``           out  1      last vector of the group, or its closing beat
``cand_close``          out  1      closing beat
``*_rd_en``             out  1      context reads as in the frame schedule
``stage_pop``           out  1      frame cycle 0 of an issue
``desc_pop``            out  1      frame cycle 0 of a group's last action
``busy``                out  1      see clock gating
======================  ===  =====  ==========================================================

Candidate c of a vector is layer 1's c-th survivor, on frame cycle c. The first candidate is not
always the one with the smallest distance.

Clock gating and reset
~~~~~~~~~~~~~~~~~~~~~~

``busy`` is 1 while any record or the output record is valid, and while ``commit_count`` differs
from ``finished_count``. So the clock runs from the commit of a group's context until its last
action and then until the last candidate of the last vector has left, and it stops otherwise.
Every event of a vector is decoded from ``frame_cycle`` and the record, so a vector's events
cannot be missed while the clock runs, and nothing is in flight when it stops. The shift
registers of y~ advance every frame while the clock runs, whether or not they hold a vector.

The synchronous reset clears ``frame_cycle``, the counts, the records, the output record and the
valid flags of the layer pipelines. Vectors in flight are discarded. Datapath registers have no
reset and none is used before a valid flag or a frame event has loaded it.

Verification
~~~~~~~~~~~~

The reference model is ``search_vector`` in ``model/kbd_model_search_pkg.sv``. It follows the
arithmetic above step by step for one vector and returns layer 1's K candidates (``u``) and their
distances (``distance``, because ``dist`` is a keyword of SystemVerilog) in emission order. It
does not model the pipeline.

The unit testbench ``tests/unit/kbd_search_tb.sv`` runs ``kbd_search`` behind a modelled clock
gate with an enable that follows ``busy`` one cycle late. Its context store returns read data only
in the cycle two after a read (random values otherwise, and an extra reader of macros 3 to 5 in
frame cycle 3), and its staging buffer does the same for the received vector. It checks:

- the model's noiseless case (G = I, y = R u for a u of the right parity) returns u with distance
  0 as the first candidate, and the RTL does the same,
- every candidate of every vector against the model, with random contexts in groups of 1 to 8
  vectors that alternate between contexts, empty groups, truncated groups with and without a last
  vector and slow commits, slow staging and scarce credits,
- R(i,i) of 0, 1 and 8191,
- the slot, ``cand_last`` and ``cand_close`` of each beat, a closing beat after each truncated
  group, and that outstanding beats never exceed ``EGRESS_DEPTH``,
- that the clock stops with ``busy`` low at the end.
