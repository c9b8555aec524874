Patch evaluator specification
=============================

The patch evaluator sits between the hull-shader output buffer and domain shading in each of the twelve
geometry engines. It takes bicubic quad patches and cubic PN-triangle patches, walks their tessellated domain,
evaluates every new domain point with FP32 fused multiply-add (FMA) lanes, and emits deduplicated vertices and
triangles. It is one flat block, ``patch_evaluator``, on ASAP7 with the metal stack cut to M1 to M7, clocked at
900 MHz (1.111 ns) at the slow corner (SS, 0.63 V, 100 C).

Three releases are delivered. Release 1.2 is the block at 900 MHz on the outline of the requirements. Release
2.2 is the same RTL at 1.0 GHz on the same outline and pins, the chip's faster grade (see The 1.0 GHz grade).
Release 3.2 runs at 900 MHz on a smaller outline with spare cells (see The compact outline and Spare cells), and
adds a control of the triangles' winding (see The winding control). RTL freeze gives the sources and builds of
each. The ports, words and registers are specified in the interface specification (Patch evaluator interface),
which you need to drive or check the block.

The evaluation follows the de Casteljau method and the PN-triangle normal patch of *PN Triangle Generation
Unit Based on the de Casteljau Algorithm* (section 2.3, equations 2.4 and 2.5, and section 3.2).

Data flow
---------

A patch arrives on the patch input as one header beat and sixteen control-point beats. The header is decoded
and normalized, the patch takes the lowest free of 64 slots, and its points are written into the
control-point store. Once the sixteenth point is written, the slot number joins a queue in arrival order.

Setup takes the oldest queued slot, reads its sixteen points in four cycles (one point per bank pair per
cycle), loads them into the patch constant buffer, computes the first-level differences of a bicubic patch
with its own FMA, frees the slot and hands the normalized header to the domain walker.

The walker steps over the domain and emits triangles. Every vertex of every triangle is looked up in the
vertex-reuse cache. A hit returns the sequence number of a vertex that was evaluated earlier. A miss allocates
the next sequence number and sends the domain point to the evaluation sequencer, which groups up to three misses
of one patch and runs the vertex program on the three lanes in lockstep, one vertex per lane.

Each evaluated vertex is written into the output FIFO at its sequence number modulo 128, which is also the
vertex slot that domain shading sees. The vertex port presents vertices in sequence order. A triangle waits in
the 16-entry triangle queue until all three of its vertices have been accepted by the vertex port.

.. table:: Units

   ===================  =================================================  ==========================================
   Unit                 Function                                           Storage
   ===================  =================================================  ==========================================
   Patch input          skid buffer, header decode, framing, slots         2 x 130-bit registers, 64-bit free mask,
                                                                           64-entry slot queue
   Control-point store  point p of slot s at bank pair p mod 4,            8 x ``fakeram_256x64``
                        address 4s + p/4
   Setup                points and differences into the constant buffer    one FMA
   Domain walker        integer partitioning, strips and bands             registers
   Vertex-reuse cache   128 entries, 64 sets x 2 ways, age limit 124       2 x ``fakeram7_64x21``, 128 valid and
                                                                           128 x 8-bit sequence registers
   Sequencer            groups of up to three misses of one patch          registers
   Lanes (x3)           FMA, 5 pipeline stages                             48 x 32 register file per lane
   Constant buffer      points and differences, three broadcast ports      84 x 32 registers
   Output FIFO          128 vertices in sequence order                     4 x ``fakeregfile_128x64``
   Triangle queue       triangles waiting for their vertices               16 entries
   Ring node            control, status, error and counters                registers
   ===================  =================================================  ==========================================

Header decode
-------------

Factors above 64 are clamped to 64. A patch with an invalid type, or with a factor of 0 on one of its used
edges (four for a quad, three for a triangle), is culled at header decode. A culled patch takes no slot, its
sixteen point beats are accepted and dropped, and it produces no output. While all 64 slots are in use,
``patch_in_ready`` is low wherever a header is expected, so a header waits even if it will be culled.

An inside factor of 0 counts as 1. If every used factor is 1, the patch is a single cell (two triangles for a
quad, one for a triangle). Otherwise a quad inside factor below 2 is raised to 2, and a triangle inside factor
below 3 is raised to 3. These are the smallest inside factors that give an inner point, so the outer edges
always have an inner ring to stitch to.

The normalized header is kept in the slot, in the flags words of points 0 and 1, so all 64 slots can hold a
patch without a separate header store.

A point beat where a header is expected is dropped. A header where a point is expected cuts the current patch
off: its slot is freed at once, it produces no output, and the new header is decoded normally. Both set the
framing error bit.

Domain walk
-----------

Coordinates are unsigned 1.15 fixed point (0x8000 is 1.0). A point at step ``a`` of ``n`` has the coordinate

- t(a, n) = floor(a x 32768 / n) when 2a <= n, and
- t(a, n) = 32768 - t(n - a, n) when 2a > n.

The ends of every edge are exact, the middle step of an even factor is exactly 0x4000, and t(a, n) + t(n - a, n)
= 32768 at every step, so a point and its mirror image along an edge get weights that sum to exactly 1.0. The
walker forms the floor with a reciprocal table that is rounded up, which gives the exact floor for every n up to
64. For a triangle, w = 1 - u - v is formed in fixed point, so it is exact too.

Quad domains
~~~~~~~~~~~~

A quad has edge factors e0 (v = 0), e1 (u = 1), e2 (v = 1) and e3 (u = 0), and inside factors iu and iv. The
inner grid has (iu - 1) x (iv - 1) points at (t(c + 1, iu), t(r + 1, iv)) for column c and row r. The ring
between the outer edges and the inner grid is cut into four strips, one per edge, each stitched from the edge's
e + 1 points to the matching side of the inner grid.

Triangle domains
~~~~~~~~~~~~~~~~

A triangle has corners (0, 0), (1, 0) and (0, 1) in (u, v), edge factors e0 (v = 0), e1 (w = 0) and e2 (u = 0),
and one inside factor i. The inner triangle holds the points whose three barycentric steps are all at least 1,
so its rows r = 0 to i - 3 hold i - 2 - r points at (t(c + 1, i), t(r + 1, i)). The outer ring is cut into three
strips, one per edge.

Stitching
~~~~~~~~~

A strip joins outer points O_0 to O_m with inner points I_0 to I_n. Starting at (a, b) = (0, 0), each step
emits one triangle. The walker advances the outer side when the inner side is exhausted, or when
(a + 1) x d < (b + 2) x m, and the inner side otherwise, where d is the inside factor along the strip (iu for the bottom and top strips, iv for the side strips, i for
every strip of a triangle). A tie
is an inner step. A strip therefore has m + n triangles, and the two sides meet in order of their coordinates.
The ends of an edge (steps 0 and m) are the domain's corners and take the corner's domain index. On triangle
edge 1 the coordinates are u = 0x8000 - t(a, e1) and v = t(a, e1), so u = t(e1 - a, e1).

Band order
~~~~~~~~~~

Triangles are emitted in bands, so a vertex is reused within about one row of misses:

1. The cache is cleared and the points of edge 0 are looked up in order, before any triangle. This gives the
   corners of the first edge the oldest sequence numbers of the patch, while they are still needed.
2. The corner piece of the left strip (its triangles before its first inner step), the whole bottom strip, and
   the corner piece of the right strip.
3. For each band between inner rows j and j + 1: the left strip's next piece, the band's cells, and the right
   strip's next piece.
4. For a quad, the top strip.

A piece of a side strip is its inner step to row j + 1 followed by its outer steps at that row, and the last
piece holds all remaining outer steps up to the far corner. The pre-lookups of step 1 exist only in the general
case. A single-cell patch looks up its corners as part of its triangles. The walker starts a patch only after
the end of the previous one has been passed to the sequencer. Quad cells are
split along the diagonal from the lower-left to the upper-right corner. The vertex order of every triangle is
counter-clockwise in (u, v). In a strip, O_a and O_a+1 are the strip's current and next outer points, and I_b
and I_b+1 its current and next inner points, with the inner points counted in the direction of the edge's
steps. Each step lists its triangle's vertices in this order:

.. list-table:: Vertex order of a strip's triangles
   :header-rows: 1

   * - Strip
     - Outer step
     - Inner step
   * - bottom (edge 0)
     - O_a, O_a+1, I_b
     - O_a, I_b+1, I_b
   * - right (quad edge 1, triangle edge 1)
     - O_a, O_a+1, I_b
     - I_b, O_a, I_b+1
   * - top (quad edge 2)
     - I_b, O_a+1, O_a
     - I_b, I_b+1, O_a
   * - left (quad edge 3, triangle edge 2)
     - O_a, I_b, O_a+1
     - I_b, I_b+1, O_a

A quad cell with inner corners A (row j, column c), B (j, c + 1), C (j + 1, c + 1) and D (j + 1, c) gives
(A, B, C) and then (A, C, D). A triangle band gives, for each column c, (I(j, c), I(j, c + 1), I(j + 1, c)),
followed, except in the band's last column, by (I(j, c + 1), I(j + 1, c + 1), I(j + 1, c)), where I(j, c) is
the inner point in row j and column c. A single cell gives (corner 0, corner 1, corner 2), and a quad adds
(corner 0, corner 2, corner 3).

Ordering and reuse
------------------

These rules fix what the ports show. They do not depend on timing, so the reference model predicts both
output streams exactly.

- Every miss takes the next sequence number (8 bits at the ports, 0 after reset). The vertex slot is the
  sequence number modulo 128, and the vertex port presents vertices in sequence order.
- A cached vertex is reused only if it is at most 124 sequence numbers older than the newest one. An older copy
  counts as a miss and is evaluated again under a new slot. All vertices of one triangle therefore lie within
  127 sequence numbers.
- A triangle is presented only after the vertex port has accepted all three of its vertices.
- The vertex with sequence number n + 128 is presented only after every triangle that refers to vertex n has
  been accepted.
- The first vertex of a patch is presented only after the last triangle of the previous patch has been
  accepted, so every vertex belongs to the patch whose last triangle follows it.
- A miss is allocated only while fewer than 128 vertices are allocated and not yet presented, so every live
  sequence number is unambiguous in 8 bits.
- The cache valid bits are cleared when the walker starts a patch.

The cache has 64 sets of two ways, keyed by the patch slot and the 14-bit domain index (the interface
specification lists the index of every kind of domain point). The set of an inner point in row r and column c is
(c - 7r) mod 64, the set of a point at step a of edge k is (a + 32, 15, 62 or 45 for k = 0 to 3) mod 64, and the
corners take sets 28, 43, 58 and 9. The skew of seven sets a row keeps the two rows of a band apart, and the
offsets keep the strip points off the sets that the rows are using. A lookup hits a way that is valid, holds the
key and is at most 124 sequence numbers old. On a miss, the first way that is invalid or too old is replaced,
way 0 first, and otherwise the older way. The hardware keeps 8-bit sequence numbers, so a scrubber clears every
entry that has aged past 124 well before its 8-bit age could wrap around. The scrubber changes no outcome,
because such an entry can never hit again.

The output unit fetches vertex n + 128 only when no waiting triangle refers to vertex n. The check reads the
sixteen entries of the triangle queue, the triangle being pushed, and the up to four finished triangles that the
walker holds while the queue is full (``held_valid`` and ``held_seq``). The walker keeps looking up vertices while
it holds finished triangles, so a check without them could let vertex n + 128 pass ahead of a held triangle that
refers to n. A triangle that the walker is still assembling needs no check. Its three lookups are consecutive, and
the cache gives a hit only for a vertex at most 124 allocations old, so vertex n + 128 can't be allocated before
every triangle that refers to n has reached the walker's queue.

With the band order and this cache, every domain point of a patch leaves the vertex port exactly once for every
uniform factor of a triangle from 1 to 64, and of a quad from 1 to 43 and at 64. Quads at uniform factors 44 to
63 send 19 vertices twice in all, one to five per patch, where a strip point meets two live row points in one
set. Factor sets with a long edge against a small inner grid exceed the age window itself (a quad with edges of
64 and inside factors of 2, where the centre joins 256 outer points, sends 68 repeats). Repeated vertices are
sent again under new slots, and the reference model predicts every one. ``tests/cases/factor_table.csv`` gives
the vertices, triangles, hits, misses and repeats of every uniform factor, from ``model/gen_cases.py``.

Arithmetic
----------

Each lane evaluates its own vertex. Every value is a fixed chain of FP32 fused multiply-add operations
fma(x, y, z) = x * y + z with a single rounding to nearest even. Subnormal operands are read as zero of the same
sign. A result whose magnitude, rounded to 24 bits with an unbounded exponent, is below 2^-126 is flushed to
zero with the sign of the exact result. Overflow gives infinity. Every NaN result is 0x7FC00000 (a NaN operand,
infinity times zero, or infinity minus infinity). An exact zero sum is +0 unless both the product and the
addend are -0.

The lane parameters come from the fixed-point coordinates: u, v and w are exact FP32 values, and for each of u
and v the lane also holds hi = (t > 0x4000) and s = hi ? -(1 - t) : t.

Interpolation
~~~~~~~~~~~~~

lerp(a, b, t) takes d = fma(a, -1, b) and returns fma(s, d, b) when hi is set and fma(s, d, a) otherwise. It
returns a exactly at t = 0 and b exactly at t = 1, so the corners of a patch are its corner control points and
the vertices on a patch edge depend only on that edge's control points. The first level of a bicubic patch uses
the same form with d computed once per patch by setup, so it issues in one cycle.

Because the lane interpolates from the nearer end point, and fma(a, -1, b) is the exact negative of
fma(b, -1, a), lerp(a, b, t) equals lerp(b, a, 1 - t) bit for bit whenever t is not 1/2. At t = 1/2 the result
depends on the end point that the lane starts from. hi is therefore set at t = 0x4000 only on a patch edge whose
orientation bit says so (see Shared edges).

Bicubic patches
~~~~~~~~~~~~~~~

Point 4i + j is P[i][j], with i along v and j along u. For each coordinate:

1. L1[i][j] = lerp(P[i][j], P[i][j + 1], u) for j = 0 to 2, and N[i][j] = lerp(L1[i][j], L1[i][j + 1], u) for
   j = 0 and 1.
2. M1[i][j] = lerp(N[i][j], N[i + 1][j], v) for i = 0 to 2, and Q[i][j] = lerp(M1[i][j], M1[i + 1][j], v) for
   i = 0 and 1.
3. A = lerp(Q[0][0], Q[1][0], v) with difference D0, and B = lerp(Q[0][1], Q[1][1], v) with difference D1.
4. The position is lerp(A, B, u), whose difference is the u tangent du, and the v tangent is
   dv = lerp(D0, D1, u).

The normal is du x dv with each component formed as fma(a, b, -fma(c, d, +0)), for example
n_x = fma(du_y, dv_z, -fma(du_z, dv_y, +0)). It is not normalized. A vertex takes 174 operations.

Cubic triangles
~~~~~~~~~~~~~~~

The sixteen points are b300, b030, b003, b210, b120, b021, b012, b102, b201, b111 and then n200, n020, n002,
n110, n011, n101, where b_ijk carries the weight w^i u^j v^k. One de Casteljau step is
tri(Pw, Pu, Pv) = fma(v, Pv, fma(u, Pu, fma(w, Pw, +0))), which is exact at the three corners. Three levels
(six, three and one steps per coordinate) give the position. The normal is the quadratic PN normal of
equation 2.5, accumulated in the order n200 w^2, n020 u^2, n002 v^2, n110 wu, n011 uv, n101 wv from products
formed once per vertex. A vertex takes 114 operations.

Shared edges
~~~~~~~~~~~~

A vertex on a patch edge gets the same position, bit for bit, as the vertex at the same point of any neighbour
of the same patch type whose edge holds the same four control points, in either order and on any of its edges, at
every edge factor from 1 to 64. Three rules give this. The symmetric coordinates above make a point's two edge
weights sum to exactly 1.0 in both patches. The orientation bits make both quads start every interpolation at
t = 1/2 from the same end. The triangle's corner order makes both triangles round the terms of the same corner
first.

The key of a control point is the 96-bit unsigned number formed by the bit patterns of x, y and z, x in the most
significant word. A field that holds -0 (0x80000000) counts as +0 (0x00000000). Keys are compared as unsigned
numbers, and the sign bit has no other meaning in them.

A quad edge has a first corner at parameter 0 and a last corner at parameter 1, with the inner points between
them in the same order:

.. table:: Quad edges in parameter order

   ======  =============  ============  ===========  ======================
   Edge    Parameter      First corner  Last corner  Inner points
   ======  =============  ============  ===========  ======================
   0       u, at v = 0    P[0][0]       P[0][3]      P[0][1], P[0][2]
   1       v, at u = 1    P[0][3]       P[3][3]      P[1][3], P[2][3]
   2       u, at v = 1    P[3][0]       P[3][3]      P[3][1], P[3][2]
   3       v, at u = 0    P[0][0]       P[3][0]      P[1][0], P[2][0]
   ======  =============  ============  ===========  ======================

Setup gives each quad edge k an orientation bit o_k. It is 1 when the first corner's key is larger than the last
corner's. When the two corner keys are equal, it is 1 when the first inner point's key is larger than the second
inner point's. When both pairs are equal the edge is a palindrome, which reads the same in both directions, and
o_k is 0. The lane's hi bits are then

- hi_u = (t_u > 0x4000), or t_u = 0x4000 and either (t_v = 0 and o_0) or (t_v = 0x8000 and o_2), and
- hi_v = (t_v > 0x4000), or t_v = 0x4000 and either (t_u = 0x8000 and o_1) or (t_u = 0 and o_3).

At t = 1/2 on an edge both patches therefore start each interpolation from the corner with the smaller key (or,
with equal corners, from the end whose inner point has the smaller key). Away from the patch edges, and on
triangles, hi is (t > 0x4000) as before.

A triangle's corners are C0 = b300 (weight w), C1 = b030 (u) and C2 = b003 (v). Setup decides, for each pair of
corners, which one comes first: the one with the smaller key. When the keys are equal, the corner whose
neighbouring inner point on their common edge has the smaller key comes first. The inner points next to the
corners are b210 (C0) and b120 (C1) on edge C0-C1, b021 (C1) and b012 (C2) on edge C1-C2, and b102 (C2) and
b201 (C0) on edge C2-C0. When those are equal too, the edge is a palindrome and the corner with the lower index
comes first. The three decisions give the order (c0, c1, c2) of the corners. If they form a cycle, which needs
three equal corner keys, the order is C0, C1, C2.

The triangle is then evaluated with its corners relabelled: c0 takes the place of the w corner, c1 of the u
corner and c2 of the v corner. Control point b_ijk of the program reads the point whose weights are
c0^i c1^j c2^k in the patch as loaded, and normal point n_ijk likewise, so every chain of the program runs
unchanged on relabelled points. The constant buffer is loaded in the order of the input, and the relabelling is
applied to the point field of its read address. Each lane takes the weights (w, u, v) of (c0, c1, c2) in the
same way. On a shared edge both triangles then round the term of the corner with the smaller key first, and
the third corner's weight is zero.

Setup computes the orientation bits and the corner order with one 96-bit comparator while the points stream
in. Its operands come from the store's read data and from the constant buffer's first points, which are loaded
a cycle after each row is read. A quad's compares end before setup hands the patch to the walker. A
triangle's order is ready two cycles after the hand-over, which is the earliest cycle in which a group of its
misses can issue. An assertion in the sequencer checks this in every simulation. The sequencer takes the order
with each group as it issues, so a quad's last group and the next triangle's first can overlap in the
pipeline. The triangle's weights follow the order through the program word's parameter selects, and port A of
the constant buffer reads through one relabelling table per order, ahead of the read stage's register. The
relabelling changes only read addresses and parameter selects, so the evaluation chains, their length and the
throughput are the same for every corner order.

The rule does not cover the cases below. In most of them a shared edge can still differ in the last bit. Two
differ by more:

- a zero coordinate may be +0 in one patch and -0 in the other, because a product of +0 turns a -0 addend into +0
  and the two patches add in different orders;
- control points that are not finite, or whose differences overflow, because infinity times a weight of zero
  gives NaN at one end. A patch with such a point next to an edge can give NaN (7fc00000) on that edge, corners
  included, where the neighbour gives a finite value;
- a quad edge shared with a triangle edge, because the two patch types use different operations. The corners
  match, and the inner points differ in the low bits. Where terms cancel this can be many units in the last place
  of the coordinate (at most 32 units, and 7.1e-8 of the largest control point, in the generated cases);
- normals, which depend on the control points off the edge;
- a triangle edge whose two corners have equal keys and whose two inner points have equal keys (a palindrome),
  because each patch then puts its own lower-index corner first, and the terms of the two equal corners are
  rounded in opposite orders when the neighbour runs the edge the other way (a quad palindrome matches);
- a triangle whose three corner keys are equal and whose inner points order its corners in a cycle, which falls
  back to the order C0, C1, C2.

The reference model gives every position and normal exactly, these cases included.

Evaluation hardware
-------------------

The three lanes run one micro-operation per cycle in lockstep from a microprogram ROM. The ROM is scheduled and
checked against the reference chains by ``model/microcode.py``, which generates ``rtl/pe_microcode.sv``. Each
lane has a 48-entry register file with two read ports and one write port. Operands come from the lane
parameters, the register file, the constant buffer, the constant -1, or the lane's last result where a third
register operand would be needed (the cross product). The constant buffer has three broadcast read ports, so
the first bicubic level reads the difference and both end points in one cycle, and each lane picks its end
point by its own hi bit.

A group issues when it holds three misses, when its patch has ended, or when the walker is stalled with a group
waiting. The last condition keeps a lone miss from holding back the triangles that need it. The constant
buffer is loaded for the next patch once the last group of the current patch has made its last read from it.

Clocks and resets
-----------------

``core_clk`` (1.111 ns, and 1.000 ns in release 2.2) clocks everything but the ring node, which runs on
``ring_clk`` (10 ns). The clocks are asynchronous. Each reset pin is synchronized by two registers in its own
domain, and every register resets synchronously, so every register can be a scan register.

A reset of one domain alone clears that domain. It is also synchronized into the other domain, which clears its
half of the ring handshake and reports back. The domain that was reset keeps its handshake logic in reset until
that report arrives, so a short reset of either domain never replays an old request and never leaves one
pending. A ring access to a core register that a core reset cuts off is answered with an error. The first
transfers after each reset are given in the interface specification (Resets).

``patch_in_ready``, ``vtx_out_valid`` and ``tri_out_valid`` are their port registers gated by the core's
synchronized reset, taken from the second synchronizer stage. If ``core_rst_n`` is first sampled low at edge K,
that stage rises after edge K + 1, so the three signals are low from edge K + 2, one edge before the registers
themselves are cleared. The synchronized reset is a register output, so no output has a path from an input, but
the three ports' worst setup paths start at the synchronizer. If ``core_rst_n`` is first sampled high at edge E,
the gate opens before the registers leave reset, so the release timing is that of the registers, and the first
beat is taken at edge E + 3.

Clock gates sit only on wide data registers with a load enable that need no reset: the lane pipelines, the lane
register files, the constant buffer, the output staging and the cache sequence registers. Control state is on
the ungated clock, so a synchronous reset always acts. The test enable of every gate is ``scan_en``.

Test modes
----------

The block has sixteen scan chains on ``core_clk`` and one on ``ring_clk``, so no chain mixes clocks. Scan
flip-flops are swapped in during layout, and the chains are stitched by location after placement and again by
clock-tree leaf once the tree is built. ASAP7 scan flip-flops have only
an inverted output, so each chain inverts at every stage. Scan shift runs at 100 MHz on both clocks.

Scan enable timing
~~~~~~~~~~~~~~~~~~

``scan_en`` is held at 0 in functional mode and at 1 in shift mode, so sign-off never times a change of it. It
must settle at every scan register's SE pin and every clock gate's test enable before the first clock edge of the
new mode. On the final layout of release 3.2 (commit 84fe7de, with the flow's extracted parasitics at SS), the
delay from the pin is at most 384 ps to a scan register and 306 ps to a clock gate. Timed with the 500 ps budget
of a core input, every SE pin meets setup with 58 ps and hold with 27 ps to spare, so ``scan_en`` can be driven
like any other core input. Each release's integration notes give the measurement on its own layout and how to
repeat it.

Throughput
----------

The lanes set the size of the block. The specification allows three to five, chosen after the first synthesis to
come nearest to 50,000 cells. That synthesis gave 64,877 cells with four lanes, of which each lane took about
8,080, so three lanes are built (58,473 cells). The lane count can be read from the STATUS register.

The required figures are 224 lane-cycles per bicubic vertex and 128 per triangle vertex, which is 74.7 and 42.7
cycles per vertex with three lanes. A full group costs the program length: 181 cycles for a bicubic group and 115
for a triangle group (174 and 114 operations, plus the cycles in which a result is not ready yet). Partial groups
at the end of a patch cost as much as full ones, and setup overlaps the last group of the previous patch.

The sustained workload is what a geometry engine sees under adaptive tessellation. Each edge factor follows the
projected length of its edge, so a mesh at mid distance gives edge factors of 8 to 24 that differ from edge to
edge, and neighbouring patches share the factor of their common edge. Inside factors follow the largest edge
across them. The testbench's ``workload`` run sends a 2 x 3 grid of bicubic patches on one control net and then
a fan of eight cubic triangles, with factors from a smooth level-of-detail field. It measures each phase from its
first beat to its last vertex.

.. list-table:: Throughput, testbench run ``workload``, three lanes
   :header-rows: 1

   * - Patch type
     - Vertices
     - Cycles per vertex
     - Lane-cycles per vertex
     - Required
   * - Bicubic
     - 1,507
     - 60.72
     - 182.2
     - 224
   * - Cubic triangle
     - 1,165
     - 38.66
     - 116.0
     - 128

``doc/factor_figures.csv`` gives the figures for every uniform factor from 1 to 64, from a testbench run of each
(``scripts/factor_sweep.py``). From factor 11 upward they settle at about 181 and 115 lane-cycles. Small patches
pay for partial groups: a bicubic patch at factor 1 (four vertices) takes 272 lane-cycles per vertex, and cubic
triangles at factors 1 to 3 take 134 to 156. These are above the required figures, which the specification sets
for the sustained workload.

Floorplan
---------

Releases 1.2 and 2.2 are laid out on the outline of the requirements, a rectangle 1.6 times as wide as tall. The
outline was derived at RTL freeze from 48% starting utilization (see RTL freeze) and is fixed from then on, so
that a netlist change moves neither the pins nor the supply straps. Release 3.2 has an outline and floorplan of
its own (see The compact outline). The store banks stand along the north and south edges in the west part, bank
pair k in column k, with their pins facing east. The tag macros stand in the west middle band, with the patch
input and slot allocator between them and the west edge. The output FIFO macros stand in two columns of two at
the east edge, pins facing west.

No region or guide holds the logic. The placer fills the channel between the store rows with the setup logic
and the constant buffer, and puts the three lanes east of the store columns, each lane in one piece with its
register file. Two lanes stand side by side in the north half, the eastern one reaching the FIFO macros, and the
third below them in the middle and south. The walker and the cache logic lie along the south edge under the
lanes. The vertex output path stays in a strip about 50 um wide at the east edge, from the lanes' staging
registers to the FIFO macros and the east pins. The run record Layout maps gives the measured position of
every unit and lane on the layout of release 1.0.

.. table:: Pin edges

   ===========================  =========================
   Interface                    Edge
   ===========================  =========================
   Patch input                  west
   Vertex and triangle ports    east
   Register ring                north
   ``core_clk``                 south, middle
   Scan and ``scan_en``         south
   ===========================  =========================

Releases 1.2 and 2.2 keep the pin places of release 1.1, so that a top level can take either one in the same
place. Both read them from one list (``flow/settings/1ghz/pin_places.tsv``, written from release 1.1's final
DEF). Without the list the scan pins would follow the ends of the scan chains, which move with the placement.

Clock tree and power grid
-------------------------

The tree builder builds the core tree from the port, with clock wires estimated on M5 and the root nets on a
double-width, double-spacing rule. The SRAM clock pins are hung on the register tree after the tree is built,
beside the registers they serve. Insertion delay is at most 350 ps and skew at most 80 ps at SS, counted at
registers and macro clock pins.

The grid has M1 and M2 rails, M5 vertical straps, M6 horizontal straps and M7 vertical straps. Each rail's M7
straps lie on a 20 um pitch, VSS offset from VDD by 10 um, and the top level feeds them at every 20 um. Straps
take at most 30% of the M6 and of the M7 tracks. Static IR drop is at most 3% per rail from the M7 feed points
at SS, with SRAM power of 3.0 mW per 256x64, 2.0 mW per 128x64 and 0.6 mW per 64x21. The block is one level,
so the whole 3% is its own and the top level budgets its own drop to the feed points.

RTL freeze
----------

The RTL is frozen at commit 79fb269, after the first full layout and sign-off runs. A later RTL change needs a
reason from a report, a review or a failing test, and is made as an ECO. The frozen RTL stays as it is, and the
change is a patch that the build applies, in order, to a copy in the release's build folder. The build then
regenerates the test cases in the copy with the patched model. Every delivered release is a layout of its own.

.. list-table:: Sources and builds of the releases
   :header-rows: 1

   * - Release
     - Patches on the frozen RTL, in order
     - ``core_clk``
     - Outline
     - Build folder and make targets
     - Sign-off configuration
   * - 1.2
     - ``eco/shared_edge.patch``, ``eco/retire_reset_1_1.patch``
     - 1.111 ns
     - of the requirements, 237.222 x 148.500 um
     - ``build/outline``, ``make outline-TARGET``
     - ``signoff/patch_evaluator_outline.toml``
   * - 2.2
     - those of release 1.2, then ``grade/1ghz.patch``
     - 1.000 ns
     - the same
     - ``build/ghz``, ``make ghz-TARGET``
     - ``signoff/patch_evaluator_1ghz.toml``
   * - 3.2
     - ``eco/shared_edge.patch``, ``eco/winding.patch``, ``eco/retire_reset.patch``
     - 1.111 ns
     - compact, 214.380 x 133.380 um
     - ``build/respin``, ``make respin-TARGET``
     - ``signoff/patch_evaluator_respin.toml``

``eco/shared_edge.patch`` makes shared edges match in both directions (see Shared edges), for review case C3.
``eco/retire_reset_1_1.patch`` and ``eco/retire_reset.patch`` make the same RTL change, the slot check of
Ordering and reuse and the gated core ports of Clocks and resets, and differ only in the testbench that each is
set on. ``eco/winding.patch`` adds CONTROL bit 1 (see The winding control), and ``grade/1ghz.patch`` changes only
the core clock's period (see The 1.0 GHz grade).

Releases 1.0 to 3.1 are no longer built and stay at their release commits. Where this specification names one of
them, it gives a figure measured on that release's layout or a place taken from it.

The outline of the requirements was derived once from the synthesized design and is now fixed. The synthesized
standard cells took 9,253.9 um2 and the macros 6,864.9 um2, so a starting utilization of 48% asks for a core of
33,580.8 um2. At an aspect of 1.6 with a 2.16 um margin and whole rows and sites, the core is 232.902 x 144.180 um
(33,580 um2) and the die 237.222 x 148.500 um (35,227 um2), at 48.00% starting utilization. The die area is the
figure to hold from here on (``die_area_um2`` in the sign-off figures).

The 1.0 GHz grade
-----------------

The chip's faster grade runs its geometry engines at 1.0 GHz. Release 2.2 is the patch evaluator of that grade,
with ``core_clk`` at 1.000 ns at SS (0.63 V, 100 C) with the 5% derates, and it drops into the place of release
1.2 in the top level. It is a new layout of release 1.2's function. The function, the three lanes, the
microprogram, the memories and the ports are those of release 1.2, and every target that the table below does
not name stays as it is.

.. list-table:: Targets of the two grades
   :header-rows: 1

   * - Target
     - 900 MHz (release 1.2)
     - 1.0 GHz (release 2.2)
   * - ``core_clk`` in functional mode
     - 1.111 ns
     - 1.000 ns
   * - ``ring_clk``, and both clocks in shift mode
     - 10 ns
     - 10 ns
   * - Clock uncertainty, setup / hold
     - 33 / 8 ps
     - 33 / 8 ps
   * - External delays of the patch input, vertex port, triangle port and ring
     - 500, 555 and 445 ps, 4.0 ns
     - the same, in ns
   * - Reset pins to the first synchronizer stage, and paths between the clocks, in both modes
     - 1,111 ps
     - 1,000 ps
   * - Insertion delay / skew at SS
     - 350 / 80 ps
     - 350 / 80 ps
   * - SLVT share of the cells
     - 25%
     - 25%
   * - Static IR drop per rail from the M7 feed points
     - 3%
     - 3%
   * - Lane-cycles per vertex, bicubic / triangle
     - 224 / 128
     - 224 / 128
   * - Outline, pins and feed points
     - 237.222 x 148.500 um, with release 1.1's pins and feed points
     - the same

Sources and flow
~~~~~~~~~~~~~~~~

The grade's sources are release 1.2's, with ``grade/1ghz.patch`` applied to a copy after release 1.2's two patches
(``make ghz-src``). That patch may change RTL files and, in the design file, the list of RTL files and the core
clock's period. It may change nothing else, because a speed grade changes no function. The model, the testbench and
the test cases are release 1.2's.

The grade runs the stages of the first layout in a build folder of its own (``make ghz-TARGET``), with its own
functional constraints at 1.000 ns, its own shift constraints and settings of its own for a stage that needs them.
The shift constraints are those of the 900 MHz releases with the reset pins' bound and the bound between the two
clocks at 1,000 ps, because both follow the functional core period. The grade has its own hand-off views,
integration tables and a top-level trial at 1.0 GHz. Its abstract must have the outline, pins and feed points of
release 1.2.

Port paths
~~~~~~~~~~

The external delays are the neighbouring blocks' own clock-to-output and wire delays, which a faster clock does
not shorten. They stay in ns, so every port path inside the block loses the whole 111 ps (the interface
specification gives the budgets). The table shows what remains at 1.000 ns if each group keeps the delay that it
has in release 1.1.

.. list-table:: Port paths at SS (ps)
   :header-rows: 1

   * - Ports
     - Inside at 1.111 ns
     - Inside at 1.000 ns
     - Release 1.1, sign-off setup slack
     - Left at 1.000 ns
   * - Patch input valid and data
     - 611
     - 500
     - +172.0
     - +61
   * - ``patch_in_ready``
     - 611
     - 500
     - +317.8
     - +207
   * - Vertex valid and data
     - 556
     - 445
     - +164.4
     - +53
   * - ``vtx_out_ready``
     - 556
     - 445
     - +123.7
     - +13
   * - Triangle valid and data
     - 666
     - 555
     - +294.7
     - +184
   * - ``tri_out_ready``
     - 666
     - 555
     - +169.8
     - +59

The slacks are release 1.1's, which had no gate on ``patch_in_ready``, ``vtx_out_valid`` and ``tri_out_valid``.
The gate of Clocks and resets starts their worst setup paths at the reset synchronizer. In release 3.2 at
1.111 ns it leaves ``tri_out_valid`` +68.3 ps, ``vtx_out_valid`` +106.0 ps and ``patch_in_ready`` +238.1 ps at
sign-off, so the grade must time these three signals on its own layout. On release 2.2's layout the triangle
port group keeps +127.0 ps of setup margin at SS at 1.000 ns (its integration notes, Port timing).

The ring ports keep their 6.0 ns, because ``ring_clk`` does not change. The scan ports take the patch input's
budget in functional mode and keep more than 200 ps. Setup at FF binds no port, since every port setup slack of
release 1.1 at FF is above +300 ps.

``vtx_out_ready`` is the tightest port by this estimate. It reaches the output skid's valid registers, the
transfer count and the enables of the skid's two clock gates. It can't simply be registered at
the pin, because the vertex that is presented in the cycle of a transfer must change in that same cycle, or it
transfers twice. A two-entry output buffer whose output pointer and valid bits take the ready, with the vertex
data leaving through a 2:1 multiplexer on that pointer, would keep the ready away from every clock gate. It
costs the vertex data that multiplexer.

The grade keeps the skid. On the grade's earlier layout, before the final hold repair, the ready kept +56.0 ps
at SS on the flow's extraction, and a trial of the two-entry buffer gained the ready 44.5 ps but took 65 ps from
the vertex data (run record Levers of the 1.0 GHz grade). The hold repair of the grade's ECO stage then put its
delay on the ready too, and in release 2.1 the ready's path to the skid's clock gate was the grade's worst setup
path at sign-off, +24.9 ps at SS (run record Sign-off of the 1.0 GHz grade). The two-entry buffer remains the
lever for the ready. The integration notes of the grade give the port timing of release 2.2.

Reset pins
~~~~~~~~~~

The reset pins carry a bound of one core period, 1,000 ps, from the pin to the first synchronizer stage, timed
without clock latency. Release 1.1's sign-off slacks against its 1,111 ps bound are +1,049.7 ps (``core_rst_n``)
and +1,053.0 ps (``ring_rst_n``) at SS, and +1,079.9 ps and +1,081.4 ps at FF. The reset paths therefore take
less than 65 ps, and more than 900 ps remain at both corners. Note that the hand-off models' figures for the
reset pins (+166.4 ps at SS and +89.1 ps at FF for ``core_rst_n``) are their difference from the block, not
slacks.

Tag lookup
~~~~~~~~~~

The tag lookup stays within one cycle, from the tag macro's read through the 20-bit compare and the hit decision
to the walker's response. The read takes 218 ps on the macro's typical-only view and 240 ps with the 10% derate
that the constraints give the macros. After the 33 ps uncertainty and the capturing register's setup time,
about 690 ps of the 1.000 ns remain for the compare, the hit decision and the response.

FMA first stage
~~~~~~~~~~~~~~~

The worst path of release 1.1 at SS runs from a lane's operand register to the partial-product registers of the
FMA's first stage. It has +44.2 ps at sign-off and +28.8 ps on the flow's parasitics. Its data takes 994 ps from
the launch clock at the register (261.7 ps) to the D pin, and its capture clock, with the common-path credit,
arrives 23.4 ps earlier than the launch clock (run record Worst paths of the ECO layout). At 1.000 ns the data,
the 31.5 ps setup time and the 33 ps uncertainty need 1,059 ps even with no skew, so the path misses by about
60 ps however the clock is balanced.

The period less the uncertainty and the setup time leaves about 935 ps. With about 20 ps kept for the difference
between launch and capture clocks, the FMA's first stage is budgeted at about 915 ps of data delay at SS with
derates, about 80 ps less than in release 1.1. Every stage of the lane pipeline is budgeted against that figure
from the first trial placement on.

Recovery order
~~~~~~~~~~~~~~

The worst paths of the first trial placement are broken down into data, clock, derate, common-path credit and
parasitics before a lever is chosen. The levers are then applied at their causes, in this order:

1. RTL. Logic moves between the FMA's five stages (for example the last reduction levels of the first stage into
   the second), or between a read stage and its user, with no change of latency. The microprogram's schedule and
   the per-vertex figures then stay as they are, which matters because the triangle figure has only about 10%
   headroom (115.98 of 128). A change of latency is the last resort. It needs a new schedule, a new measurement
   of both figures and its reason in this specification.
2. Cells. The lanes, the constant buffer's read and the walker's lookup take LVT cells as their base and SLVT
   cells on their critical cones, within the 25% SLVT share (release 1.1 uses 2.21%). LVT cells are not limited.
   Both raise leakage, and the power is reported.
3. Clock. The launch and capture registers of the lane pipeline hang on the same gate level with balanced leaves,
   which recovers the few tens of ps that a path such as the one above loses to skew. Balancing moves slack
   between neighbouring stages and creates none, so it is judged on the paths of both stages. The skew bound and
   the insertion cap stay, so no useful skew is used that would break them.

The output buffer of ``vtx_out_ready`` (see Port paths) is judged on the port paths in the same way.

Hold, power and drop
~~~~~~~~~~~~~~~~~~~~

The shorter period changes no hold check, but faster cells and moved clock leaves do. Release 1.1 has +4.2 ps
at FF (a scan hop inside a lane register file) and +24.8 ps at SS, and a lane leaf moved by 25 ps at SS can take
the whole SS margin of a neighbouring hop. Hold is therefore repaired at both corners, the scan chains are
ordered so that the two registers of a hop share a clock branch, and hold is reported at FF and at SS.

The logic part of release 1.1's 91.5 mW scales with the clock, while the specified SRAM power (33.2 mW) does
not. The grade is therefore expected near 98 mW before the added leakage of LVT cells, about 100 mW in all. The
static drop then stays near 2.3% on VSS, within the 3% limit, and the strap plan is unchanged.

Changes and results
~~~~~~~~~~~~~~~~~~~

``grade/1ghz.patch`` changes only the core clock's period, so the grade's RTL is release 1.2's
(``make ghz-rtl-same``). Given the 1.000 ns clock, synthesis built the FMA's first stage with 883.5 ps of data on
the grade's trial layout, within the budget above, by taking more LVT and SLVT cells (12.9% and 4.5% of the
cells). No path report called for an RTL change, so no latency, schedule or per-vertex figure changed. The trial,
the levers and the sign-off of the grade's earlier layout are in the run records Trial of the 1.0 GHz grade,
Levers of the 1.0 GHz grade and Sign-off of the 1.0 GHz grade.

The ECO stage of releases 1.2 and 2.2 times the routed database as sign-off does, with the port budgets measured
on the extracted clock tree and ``scan_en`` held at 0, and repairs hold up to 10 ps (``backend_eco.tcl`` in the
release's settings folder, run record Timing agreement between the flow, the path records and sign-off). The
margin is there because a top level that times the block flat reads hold inside it a few ps worse than the
block's own timing does.

The compact outline
-------------------

Release 3.2 is laid out at 900 MHz on the outline that a 60% starting utilization gives. On the requirements'
outline, which 48% gave, the routed cells and macros of release 1.1 fill 54% of the core, and the chip pays for
that margin in each of its twelve blocks.

The compact outline departs from the requirements only in the starting utilization and in the outline, pin
positions and feed points that follow from it. Every other target holds as in the 900 MHz column of the table
Targets of the two grades, and the constraint files, the macros and the ports are those of release 1.2. A top
level that takes release 3.2 must take its own abstract, because the outline and the pin positions differ from
release 1.2's.

.. list-table:: The two outlines
   :header-rows: 1

   * - Item
     - Releases 1.2 and 2.2
     - Release 3.2
   * - Constraint files
     - functional and shift mode (release 2.2 has its own at 1.000 ns)
     - release 1.2's files, unchanged
   * - Starting utilization of the derivation
     - 48%
     - 60%
   * - Die
     - 237.222 x 148.500 um (35,227 um2)
     - 214.380 x 133.380 um (28,594 um2)
   * - Pins
     - edges, layers and bit order of the table Pin edges
     - the same edges, layers and bit order, placed on the new edges
   * - Feed points, VDD / VSS
     - 84 / 77
     - 77 / 70

The constraint files carry no figure that follows the layout, because their port budgets count from the measured
mean clock arrival. From the clock tree on, every stage times the design as sign-off does. It reads the
constraints again on its estimated wires, so that the port budgets count from the tree's mean arrival, and holds
``scan_en`` at 0 except in electrical repair.

Outline
~~~~~~~

The outline is derived as the requirements' one was (see RTL freeze), from the sources of release 1.1 (the frozen
RTL with ``eco/shared_edge.patch``) synthesized with the settings of the first layout.

1. The synthesis report gives 16,119.4 um2 in all. The macros take 6,717.4 um2 of it by their Liberty area
   (5,503.8 um2 for the eight 256x64 banks, 1,100.8 um2 for the four 128x64 FIFO macros and 112.9 um2 for the two
   tags), which leaves 9,402.0 um2 of standard cells.
2. By their LEF outlines the macros take 6,864.9 um2, so cells and macros take 16,266.9 um2.
3. At 60% starting utilization the core must hold at least 16,266.9 / 0.60 = 27,111.5 um2.
4. A die 1.6 times as wide as tall with a 2.16 um margin on every side has a core of (1.6 H - 4.32) x (H - 4.32)
   for a die height H. Setting this to 27,111.5 um2 gives a core height of 129.36 um.
5. The core height is rounded down to whole row pairs of 0.540 um, 239 pairs or 129.060 um. The width that then
   gives 27,111.5 um2 is 210.069 um, rounded down to whole sites of 0.054 um: 3,890 sites or 210.060 um.
6. The core is 210.060 x 129.060 um (27,110.3 um2), and the starting utilization is 16,266.9 / 27,110.3 =
   60.00%. Both roundings go down, so the utilization is never below 60%.
7. With the margin the die is 214.380 x 133.380 um, 28,594.0 um2, with an aspect of 1.607.

The locked limit is ``die_area_um2`` at most 28,600 um2. Against the requirements' 35,227 um2 the outline saves
6,633 um2 a block, about 79,600 um2 over the twelve blocks of the chip. A netlist that synthesizes smaller keeps
this outline. Release 3.2's netlist synthesizes to 9,395.8 um2 of standard cells, so its starting utilization on
the outline is 59.98% (60.29% with the spares).

The floorplan stage reports the cell area, the macro area and the starting utilization. The floorplan check
(``scripts/check_floorplan.py``, ``make respin-floorplan``) holds the final DEF to the outline
(``--outline 214.380 133.380 210.060 129.060``), the macros, the pins and the chains of the settings, and reports
the starting utilization without a least figure, because the outline is kept for a smaller netlist.

Floorplan
~~~~~~~~~

The data flow is that of the requirements' outline. Patches enter on the west into the patch input and setup, the
store holds them, the lanes read the banks and the constant buffer, and vertices leave through the FIFO macros at
the east edge. What the smaller outline can't keep is the channel between the two store rows. The banks are
42 um tall, so the channel would fall from 59.5 um to about 44.4 um, while its width and its horizontal demand
stay. It was already the tightest spot of the route on the requirements' outline (101% at (58, 72) um in release
1.0).

The compact outline therefore places the eight store banks in one row along the north edge, which leaves no
channel at all:

- The banks stand side by side from the core's west edge (x 2.16 to 165.76 um), bank pair k as two neighbours,
  with about 4.3 um between banks and their pins facing east. The row is flush with the top of the core.
- The two tag macros stand side by side in the band below the store, in its west part at mid height, so that
  they pinch no channel.
- The output FIFO macros stand in two columns of two at the east edge, pins facing west, as on the requirements'
  outline.
- The ring pins follow the store's east end on the north edge.
- No region or guide holds the logic. The placement density target is 0.70, against 0.60 on the requirements'
  outline, because the rows are about 60% full once the scan cells are swapped in.

A second floorplan kept the two store rows, moved the constant buffer into a region east of the store
beside the lanes and stood the tag macros side by side in the channel. Both were taken through the clock tree and
global route on the locked outline, and both reached no overflow after the router's own passes:

.. list-table:: Floorplans at global route, first pass
   :header-rows: 1

   * - Figure
     - Two store rows (run 38)
     - North row of banks (run 39)
   * - Derated tracks used, all layers
     - 32.43%
     - 27.31%
   * - M4 / M5 / M6
     - 39.9 / 24.4 / 39.7%
     - 38.2 / 16.8 / 41.1%
   * - Congested gcell edges
     - 1,853
     - 125
   * - Tightest area
     - 110% at (99.2, 62.7) um
     - 98% at (95.8, 76.4) um
   * - Setup at SS after repair on global routes
     - +45.8 ps
     - +34.7 ps

The north row was chosen because it needs fewer tracks, has a fifteenth of the congested edges and no area above
98%.

Pins
~~~~

The pins keep the edges, layers and bit order of the requirements' outline (table Pin edges), at the same
0.288 um pitch, and are placed on the new edges by the same rules. Only their positions differ.

.. list-table:: Pin positions on the compact outline
   :header-rows: 1

   * - Pins
     - Edge and layer
     - Position along the edge
   * - Patch input (130 pins)
     - west, M4
     - 25.740 to 62.892 um, centred on the band below the store
   * - Vertex port (233 pins)
     - east, M4
     - 32.028 to 98.844 um, centred on the FIFO columns
   * - Triangle port (26 pins)
     - east, M4
     - 114.492 to 121.692 um, above the FIFO columns
   * - Ring frames in and out (49 pins each)
     - north, M5
     - 168.780 to 197.436 um, from 3 um east of the store
   * - ``ring_clk``, ``ring_rst_n``, ``ring_node_id``
     - north, M5
     - east of the store
   * - ``core_clk``, ``core_rst_n``
     - south, M5
     - middle of the edge, the reset 4 um east of the clock
   * - Scan
     - south, M5
     - beside the ends of the scan chains

The integration notes of release 3.2 give the place of every pin.

Power grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is that of the requirements' outline, with the same layers, pitches and strap widths. The feed points keep
the rule: each rail's M7 straps lie on a 20 um pitch, VSS 10 um east of VDD, and the top level feeds every strap at
every 20 um in y from y = 10 um. On the compact outline this gives 11 VDD straps (x = 7.16 to 207.16 um) and 10 VSS
straps (x = 17.16 to 197.16 um), each fed at seven points, so 77 VDD and 70 VSS feed points. Sign-off reads them
from ``signoff/feed_points_compact.toml``, which ``scripts/feed_points.py`` writes from the final DEF.

The smaller outline puts about 23% more current on each feed pitch, and about 40% more in the east part, where the
lanes and the constant buffer lie. The estimate is a static drop near 2.6% on VSS and 2.2% on VDD, against 2.12%
and 1.76% on the requirements' outline in release 1.1. If the drop calls for more metal, you must reinforce M7
(7.0% of its tracks) and M5 first, because the M6 straps are already at their widest (26.9%). Each tag macro must
lie within about 8 um of a VSS strap. The macro power is that of the requirements and is never lowered to meet the
drop.

Spare cells
-----------

Release 3.2 carries spare cell groups over the rows of the compact outline, so that a revision of the metal
layers alone can change its function.

Spare groups
~~~~~~~~~~~~

Every group holds the same thirteen cells, each at the smallest size that the flow allows (the ``xp`` sizes
are barred), about 1.40 um2:

.. list-table:: Cells of a spare group
   :header-rows: 1

   * - Cells
     - Master
     - Used for
   * - 1
     - ``SDFHx1_ASAP7_75t_R``
     - a new register bit, of the design's own register type, already on a leaf of the core tree and in a chain
   * - 2
     - ``AO22x1_ASAP7_75t_R``
     - a 2:1 multiplexer bit (with a shared inverter), a register's hold term, or an AND-OR of two terms
   * - 2 and 2
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - decodes and gated conditions, any function with inverters, and a multiplexer of three NAND2 where no
       AO22 is left
   * - 2
     - ``INVx1_ASAP7_75t_R``
     - a changed polarity, a select's complement, a slew repeater
   * - 1
     - ``XOR2x1_ASAP7_75t_R``
     - a polarity under control, a compare bit
   * - 1
     - ``BUFx2_ASAP7_75t_R``
     - a repeater on a long new net, a hold buffer
   * - 1 and 1
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - the group's own ties, and a constant input of a gate that the change uses

The mix follows the netlist's own use of functions, in which registers, inverters and AND-OR or OR-AND gates
(the hold terms and multiplexers of the registers) are the most common cells, ahead of two-input gates and
exclusive ORs, and the kinds of change that a block like this receives. These are a control bit (a flop, its
hold multiplexer and a decode gate), a multiplexer on a bus, a gated condition, an inverted polarity, and a hold
or slew buffer. The mix was checked against the winding control's exchange made with metal alone, which needs 14
multiplexers beside the triangle port register. At least 7 groups within 40 um of that register hold 14 AO22.

Groups are placed after global placement and legalized with the design. A greedy cover of the rows with a
reach of 19 um (1 um inside the 20 um that the groups must reach, which legalization may take back) gives the
groups of the plain cover, and groups are added where changes land until the triangle port register has at
least 8 within 40 um and the core registers at least 3 within 20 um. Each gate's inputs are tied to the group's
own tie cells, about half to each, and its output is left open. Every spare is ``dont_touch`` except the flop,
which the tree builder clocks and the scan stitch chains like any register. Its data input is tied low. Spare
instances are named ``spare_cell_GGG_KIND_N`` (group, kind and index), because ``spare`` names the vertex port's
second entry in the RTL. Row pieces narrower than 1 um, which the 4.32 um channels between the north row's
banks leave after the macros' halo, are cut from the rows, because no group fits in them.

From the scan stitch on, every spare cell is held in place (``SPARE_HOLD`` in the layout settings of release
3.2). Otherwise the legalization after the clock tree moves spare flops far from their groups, and since a
group's centre is the mean of its cells, the group no longer covers the rows it was placed for.

``make respin-spare-figure`` (``scripts/spare_report.py``) gives the groups, the cells and area by type, the
starting utilization with and without spares, the farthest row point from a group, the groups near the
triangle port register and the core registers, and a map. It fails when a row point lies beyond 20 um of every
group, when fewer than 7 groups stand within 40 um of the triangle port register or fewer than 2 within 20 um
of the core registers, when a group misses a cell, or when a spare has an ``xp`` size.

Release 3.2 carries the winding control in its RTL. The metal-only change that made the control on the spares of
release 3.1 is not delivered. Its scripts stay in the tree outside the build (``flow/metal_eco.mk`` and the files
beside it) and run at commit d56a107.

The winding control
-------------------

Release 3.2 has one function that releases 1.2 and 2.2 lack. Bit 1 of CONTROL, ``clockwise``, makes the triangle
port list every triangle clockwise in (u, v) instead of counter-clockwise. The walk, the vertices, the triangle
order and every figure of throughput and latency are those of release 1.2. The interface specification gives the
bit and the triangle word, and ``eco/winding.patch`` carries the change (see RTL freeze).

The register and the exchange
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clockwise`` is a register of the core registers beside ``pause``. It is written from bit 1 of the write data
at the core clock edge where the core registers perform a write of CONTROL, and it is cleared by the core reset
like ``pause``. The ring reset does not reach it. A read of CONTROL returns it in bit 1.

The output unit reads the bit where it loads a triangle into ``tri_out_data``. With the bit set, the second and
third slots of the word (bits 13:7 and 20:14) are exchanged, and the first slot and the flags are kept. A word
that waits on the port, with ``tri_out_valid`` high and ``tri_out_ready`` low, is not loaded again, so it never
changes. Exchanging after the port's register instead would change a waiting word at the edge where the bit
changes (design review, case 33).

Writes in mid-traffic
~~~~~~~~~~~~~~~~~~~~~

A write of CONTROL can be made while triangles flow. The edges below decide which triangles take it:

.. list-table:: Edges of a write of CONTROL
   :header-rows: 1

   * - Edge
     - Clock
     - Event
   * - R
     - ``ring_clk``
     - the node takes the write request from ``ring_in_frame``
   * - W
     - ``core_clk``
     - the core registers perform the write, and ``clockwise`` takes the new value
   * - A
     - ``ring_clk``
     - the node sends the write response on ``ring_out_frame``
   * - L
     - ``core_clk``
     - a triangle is loaded into ``tri_out_data`` and first presented

The request reaches the core through the two synchronizer stages, so W comes after R, and the acknowledge returns
the same way before the node can send the response, so A comes after W. A triangle loaded at an edge L up to and
including W has the old order, and one loaded after W has the new order. Each triangle is loaded at a later
edge than the one before it, and the whole word is loaded at once. At the ports this gives:

- every triangle first presented at or before edge R, when the request is still on its way, is in the old
  order,
- every triangle first presented after edge A, once the response is out, is in the new order,
- every triangle first presented between R and A is wholly in one of the two orders, and once one of them is in
  the new order, every later one is too.

A write that the node refuses in place never reaches the core and changes nothing. After a core reset the bit
is 0, whether or not a write was cut off by it, because the core never acts on such a write after the reset. A
write cut off by a ring reset may have been performed before the reset acted, so read CONTROL to learn the bit.

Exchanging at the triangle queue's write instead would give a triangle that waited in the queue across the write
the order of the time it was queued, so it could still come out in the old order after edge A (design review,
case 34).

Checks
~~~~~~

The testbench compares every triangle with both words of the reference model (``triangles.hex`` and
``clockwise.hex`` of each case) and follows each write of CONTROL from the ring agent: before the request is sent
the old order is required, after the response is back the new one, and in between one switch at most. The run
``winding`` makes its writes in the middle of patches, after stalling the triangle port so that the queue fills,
and every third one while a triangle waits on the port. The run ``workload`` runs with the bit set and must
still meet the throughput table. The run record Winding control tests describes the runs.
