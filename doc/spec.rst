==========================================
Porbandar-TESS tessellation unit
==========================================

.. contents::
   :depth: 1
   :local:

1. Description
==============

The RTL is frozen at commit ``8a454af``. A later change to it needs a
reason from a report, a review finding or a failing test.

Porbandar-TESS is the fixed-function tessellation unit of one graphics
cluster. It accepts one patch a clock from the hull stage, generates the
patch's domain points and triangles, and delivers them to primitive assembly
in API order, up to eight 64-bit records a clock. The unit is implemented in
ASAP7 and runs on the cluster clock ``clk`` at 1.1 GHz (909 ps). Configuration
and counters are reached over a 200 MHz APB port on ``pclk``, which is
asynchronous to ``clk``.

The unit has two levels. The tile ``tess_tile`` is hardened once and placed
eight times. The top ``tess`` contains the distributor, eight crossbar slices
in two pockets, four index-builder lanes, the output queue of eight
``fakeregfile_128x64`` macros, the drain and the APB block.

The planned sizes are given below. Section 10 records the counts of the first
synthesis against them.

.. table:: Levels and planned sizes

   ========== ============= ====== ================ ===================================
   Level      Module        Copies Instances, own   Macros
   ========== ============= ====== ================ ===================================
   Tile       ``tess_tile`` 8      26,000           none
   Top        ``tess``      1      19,000           8 x ``fakeregfile_128x64``
   ========== ============= ====== ================ ===================================

2. Patch word
=============

A patch is one 128-bit word on ``patch_data``. The fields are listed in the
following table. Factors are unsigned 8.8 fixed point (256 is 1.0).

.. table:: Patch word

   =========== ========== =====================================================
   Bits        Field      Meaning
   =========== ========== =====================================================
   [15:0]      edge0      edge factor 0
   [31:16]     edge1      edge factor 1
   [47:32]     edge2      edge factor 2
   [63:48]     edge3      edge factor 3 (quad only)
   [79:64]     inner0     inner factor 0 (u for a quad, the only one for a triangle)
   [95:80]     inner1     inner factor 1 (v, quad only)
   [96]        domain     0 quad, 1 triangle
   [97]        spacing    0 integer, 1 fractional-even
   [127:98]    reserved   ignored
   =========== ========== =====================================================

Fields that the domain does not use (edge3 and inner1 of a triangle) are
ignored everywhere, including by the cull test.

3. Function
===========

3.1 Culling and clamping
------------------------

A patch is culled when any edge factor that its domain uses (edge0 to edge3
for a quad, edge0 to edge2 for a triangle) is zero in the raw patch word.
Inner factors never cull. A culled patch produces no record. It still takes
a sequence tag and releases it in order, without a beat on the record port.

Every used factor ``F`` (raw 8.8 value) is then clamped. With integer spacing
the range is 256 to 16384 (1.0 to 64.0), with fractional-even spacing 512 to
16384 (2.0 to 64.0).

3.2 Segment counts and reciprocals
----------------------------------

A clamped factor gives a segment count ``n`` and a reciprocal ``R`` in
unsigned Q0.20. The reciprocal table holds ``T[m] = round(2^20 / m)`` for
``m`` = 1 to 64 (``T[1]`` = 1048576, 21 bits).

.. table:: Segment count and reciprocal

   ================ ===================================== ==========================================================
   Spacing          Segment count ``n``                   Reciprocal ``R``
   ================ ===================================== ==========================================================
   integer          ``(F + 255) >> 8``                    ``T[n]``
   fractional-even  ``((F + 511) >> 9) << 1``             ``T[m] - (((T[m] - T[m+1]) * x + 255) >> 8)``, ``m = F >> 8``, ``x = F & 255``
   ================ ===================================== ==========================================================

For fractional-even spacing ``R`` is a linear interpolation of ``1/F`` between
the integers on either side, with the step rounded up so that ``R`` errs
low. A rounded step would let the two middle segments of factors just above
an even integer (for example 0x3801) round to zero length. When ``x`` is zero
the table entry is used directly, so ``T[65]`` is never read.

The inner segment counts are rounded up to an even number (``n + (n & 1)``)
before ``R`` is looked up, so that the innermost ring closes on a point or a
line. This only changes integer spacing, because fractional-even counts are
already even. Edge segment counts are used as they are.

3.3 Point positions
-------------------

Coordinates are unsigned Q1.15, so 1.0 is 32768 and every coordinate lies in
0 to 32768. The position of point ``k`` (0 to ``n``) along a subdivided edge
of ``n`` segments with reciprocal ``R`` is

.. table:: Position function p(k)

   ================= ===================================================
   Condition         ``p(k)``
   ================= ===================================================
   ``2k < n``        ``(k * R + 16) >> 5``
   ``2k = n``        16384
   ``2k > n``        ``32768 - (((n - k) * R + 16) >> 5)``
   ================= ===================================================

The function is symmetric, ``p(n - k) = 32768 - p(k)``. With integer spacing
every segment is ``1/n`` long. With fractional-even spacing the outer
segments are ``1/F`` long and the two segments that meet at the middle share
what remains, so they shrink smoothly as ``F`` falls below ``n``.

3.4 Rings
---------

A patch is covered by concentric rings, numbered from 0 at the domain edge.
Ring 0 is subdivided by the edge factors. Rings 1 and above lie on the grid
of the inner factors. Each ring is a closed polygon of sides walked
counter-clockwise, except the innermost, which may be a line or a point.

For a quad let ``nu`` and ``nv`` be the inner segment counts, ``pu`` and
``pv`` their position functions, and ``e0`` to ``e3`` the edge segment
counts with position functions ``p0`` to ``p3``. The last ring is
``rl = min(nu, nv) / 2``. For ring ``r`` of at least 1, ``au = nu - 2r`` and
``av = nv - 2r``. The sides and their points are given in the following
table. A side of length ``a`` contributes its points ``t = 0`` to ``a - 1``,
so its start corner belongs to it and its end corner to the next side.

.. table:: Quad rings

   ======== ======== ============ ================================================
   Ring     Side     Length       Point ``t`` (u, v)
   ======== ======== ============ ================================================
   0        0        ``e0``       ``(p0(t), 0)``
   0        1        ``e1``       ``(32768, p1(t))``
   0        2        ``e2``       ``(32768 - p2(t), 32768)``
   0        3        ``e3``       ``(0, 32768 - p3(t))``
   r >= 1   0        ``au``       ``(pu(r + t), pv(r))``
   r >= 1   1        ``av``       ``(pu(nu - r), pv(r + t))``
   r >= 1   2        ``au``       ``(pu(nu - r - t), pv(nv - r))``
   r >= 1   3        ``av``       ``(pu(r), pv(nv - r - t))``
   ======== ======== ============ ================================================

Ring ``rl`` is degenerate when ``au`` or ``av`` is zero. With ``av = 0`` and
``au > 0`` it is a line of ``au + 1`` points ``(pu(r + k), pv(r))``,
``k = 0 .. au``. With ``au = 0`` and ``av > 0`` it is a line of ``av + 1``
points ``(pu(r), pv(r + k))``. With both zero it is the single point
``(pu(r), pv(r))``.

For a triangle the corners are A = (0, 0), B = (1, 0) and C = (0, 1) in
(u, v). Let ``n`` be the inner segment count of inner0 and ``pn`` its
position function. The last ring is ``rl = n / 2``, and ring ``r`` of at
least 1 has sides of ``a = n - 2r`` segments. Ring ``r`` is the outer
triangle scaled towards the centroid, and its points are formed from
``c = pn(r)``, ``q = (c * 43691 + 32768) >> 16`` (two thirds of ``c``) and
``d = pn(r + t) - c``. These are the interpolation multiplies of the ring
walker.

.. table:: Triangle rings

   ======== ======== ============ ================================================
   Ring     Side     Length       Point ``t`` (u, v)
   ======== ======== ============ ================================================
   0        0 (AB)   ``e0``       ``(p0(t), 0)``
   0        1 (BC)   ``e1``       ``(32768 - p1(t), p1(t))``
   0        2 (CA)   ``e2``       ``(0, 32768 - p2(t))``
   r >= 1   0 (AB)   ``a``        ``(q + d, q)``
   r >= 1   1 (BC)   ``a``        ``(32768 - 2q - d, q + d)``
   r >= 1   2 (CA)   ``a``        ``(q, 32768 - 2q - d)``
   ======== ======== ============ ================================================

The last triangle ring (``a = 0``) is the single point ``(q, q)``.

3.5 Vertex indices
------------------

Every point has a position ``k`` along its ring, counted from the start
corner of side 0 in walking order (along the line for a degenerate ring, 0
for a single point). Its vertex index is ``base(r) + k``, where ``base(0)``
is 0 and ``base(r + 1) = base(r) + size(r)``. The ring sizes follow.

.. table:: Ring sizes

   ========================= ===============================================
   Ring                      Size
   ========================= ===============================================
   quad ring 0               ``e0 + e1 + e2 + e3``
   quad ring r, au, av > 0   ``2 au + 2 av``
   quad line                 ``au + av + 1``
   quad or triangle point    1
   triangle ring 0           ``e0 + e1 + e2``
   triangle ring r, a > 0    ``3a``
   ========================= ===============================================

A patch has at most 4,225 points (quad, all factors 64), so indices are 13
bits wide.

3.6 Stitching
-------------

Pass ``r`` (0 to ``rl - 1``) stitches ring ``r``, the outer ring, to ring
``r + 1``, the inner ring, side by side in side order. Side ``s`` of the
outer ring has ``a`` segments and side ``s`` of the inner ring ``b``
segments. For a degenerate inner ring the sides are taken as follows, with
positions counted along the line.

.. table:: Inner sides of degenerate rings

   ================ ================== ====================== =====================
   Inner ring       Side lengths       Side start positions   Direction
   ================ ================== ====================== =====================
   line along u     ``au, 0, au, 0``   ``0, au, au, 0``       side 2 backwards
   line along v     ``0, av, 0, av``   ``0, 0, av, av``       side 3 backwards
   point            ``0, 0, 0, 0``     ``0, 0, 0, 0``         none
   ================ ================== ====================== =====================

Let ``O[i]`` be the outer ring's point ``i`` steps from the start of side
``s`` (modulo the ring size), and ``I[j]`` the inner ring's point ``j``
steps from its side start, forwards or backwards as the table gives and
modulo the ring size for a closed ring. A side is stitched by the merge walk
below, starting at ``i = j = 0``, until ``i = a`` and ``j = b``.

* The outer ring advances when ``j = b``, or when ``i < a`` and
  ``(2i + 1) * b <= (2j + 1) * a``. This emits the triangle
  ``(O[i], O[i+1], I[j])`` and increments ``i``.
* Otherwise the inner ring advances. This emits the triangle
  ``(O[i], I[j+1], I[j])`` and increments ``j``.

Every triangle is counter-clockwise in (u, v), and the position function is
strictly increasing for every factor. A side gives ``a + b`` triangles. At
the coordinate resolution, three fractional-even triangle inner factors
(0x3201, 0x3801 and 0x3E01) put the innermost ring's side points on the
centre point, so two triangles at the centre have zero area. No other factor
gives a zero-area triangle.

3.7 Record order
----------------

The records of a patch are the triangles in stitching order, each preceded
by those of its three vertices that have not been emitted yet, in the
triangle's vertex order. Every point is therefore emitted exactly once, and
always before the first triangle that names it. This is the order rule, and
it is the API order on the record port.

Records are paired into steps: step ``j`` holds records ``2j`` and
``2j + 1`` in slots 0 and 1. When the record count is odd, slot 1 of the
last step is empty. A factor-4 integer quad has 25 points and 32 triangles,
57 records and 29 steps.

3.8 Record format
-----------------

Every record on ``rec_data`` is 64 bits, in one of the two layouts of the
next table. Bits not listed are zero.

.. table:: Record format

   ========= ==================== ====================
   Bits      Point record         Triangle record
   ========= ==================== ====================
   [15:0]    u                    vertex 0 in [12:0]
   [31:16]   v                    vertex 1 in [28:16]
   [44:32]   vertex index         vertex 2 in [44:32]
   [61:58]   tag                  tag
   [63:62]   kind = 01            kind = 10
   ========= ==================== ====================

``tag`` is the patch's 4-bit sequence tag (section 4.1). Kind 00 marks an
empty slot, which is never marked in ``rec_keep``.

The reference model (``model/tess_model.py``) implements sections 2 and 3
exactly and is the source of every expected record in the testbench.

4. Microarchitecture
====================

4.1 Data flow
-------------

The units are listed below in data-flow order.

.. table:: Units

   ======================== ======= =====================================================================
   Unit                     Level   Function
   ======================== ======= =====================================================================
   Distributor              top     Registers the patch word, runs the cull test, assigns the tag, hands the patch to a tile
   Patch setup              tile    Clamps the factors, derives segment counts, reciprocals, ring sizes and bases
   Ring walker              tile    Runs the merge walk, one point on each ring a clock, u and v by interpolation multiplies
   Stitcher, step buffer    tile    Orders points and triangles into steps, up to two steps a clock, credit counter
   Crossbar slice (x8)      top     Ten-step FIFO, lane requests, credit return, head pacing (``step_hold``)
   Pocket OR (x2)           top     ORs the lane buses of the pocket's four slices and registers one bus per lane
   Lane arbiters            top     One arbiter per lane over the eight slices
   Index-builder lane (x4)  top     Expands the two records of a step and forms the queue address
   Queue control, drain     top     Per-tag write counters, slot rings, read addressing, 512-bit output stage
   APB block                top     APB slave, clock-domain crossing, registers and counters
   ======================== ======= =====================================================================

The distributor accepts a patch when the next tag is free and a tile can
take the patch. It assigns the tags 0, 1, 2 and so on (modulo 16) in arrival
order, and hands each non-culled patch to the next tile in round-robin order
that has its input register free. A culled patch is marked complete with no
records in queue control and goes to no tile.

The distributor's word register loads ``patch_data`` in every clock in which
``patch_ready`` is high, whether ``patch_valid`` is high or not, because
``patch_valid`` arrives too late to enable a clock gate (section 6.5). A held
patch is never overwritten, because ``patch_ready`` is high with the
register full only in the clock in which that patch moves to a tile or is
culled.

A tile holds one patch in its input register while it walks another, and
walks patches in arrival order. Its steps are sent in order, at most two a
clock. Two steps ``j`` and ``j + 1`` are sent in one clock only when they
fall in one queue row, that is when ``j mod 4`` is not 3.

4.2 Step word
-------------

A tile sends steps on ``step_data``, one step of ``W = 125`` bits in
``step_data[124:0]`` (the older step) and one in ``step_data[249:125]``.
``step_valid[0]`` qualifies the first, ``step_valid[1]`` the second, and
``step_valid[1]`` is never set alone. A slot inside the unit is 47 bits, the
record of section 3.8 without its tag and the 13 zero bits above the index.

.. table:: Step word

   ============= ========= ==============================================
   Bits          Field     Meaning
   ============= ========= ==============================================
   [46:0]        slot0     ``{kind[1:0], record[44:0]}``
   [93:47]       slot1     ``{kind[1:0], record[44:0]}``
   [106:94]      step      step index ``j``
   [107]         last      the patch's last step
   [111:108]     tag       the patch's tag
   [124:112]     left      point records of the patch in later steps
   ============= ========= ==============================================

4.3 Output queue
----------------

The queue is eight banks of ``fakeregfile_128x64``, each behind the wrapper
``queue_ram``. The low three bits of a tag select one of eight slots, and
slot ``s`` owns rows ``16s`` to ``16s + 15`` of every bank. The 16 rows of a
slot form one ring, which the patches of that slot fill in tag order
(``t``, ``t + 8``, ``t + 16`` and so on). One row across all eight banks
holds four consecutive steps of one patch, in order, and is one beat on the
record port: bank ``b`` drives ``rec_data[64b+63:64b]``.

Each patch has a base row ``b`` in its slot. The first patch of a slot after
reset has base 0, and patch ``t + 8`` has base ``b(t) + rows(t)`` modulo 16,
where ``rows(t) = ceil(steps / 4)`` is the number of rows that patch ``t``
occupies. A partial last row is not shared with the next patch, because a
beat carries one patch, and a culled patch occupies no rows. Step ``j`` of a
patch with base ``b`` in slot ``s`` is written to row
``16s + ((b + (j >> 2)) mod 16)`` of bank pair ``l = j mod 4``, slot 0 of
the step to bank ``2l`` and slot 1 to bank ``2l + 1``.

Queue control keeps two row counts for each slot, modulo 32 and without
wrapping at 16: ``read_rows``, the rows that the drain has read across all
patches of the slot, and the end of the last patch of the slot that has
written its last step. That end is the unwrapped base ``B`` of the next
patch, whose base row is ``b = B mod 16``. A row counts as read when the drain issues the read of its four
steps, or of the patch's last step for a partial last row. Rows of an older
patch that the drain has not yet read, because it waits for ``rec_ready``,
do not count. Step ``j`` of a patch may be written only when both of the
following hold:

* the patch before it in the slot has written its last step or was culled,
  so that ``B`` is known, and
* ``B + (j >> 2) < read_rows + 16``, that is, its ring row is free.

Until then the step waits in its slice FIFO without requesting. Only the
oldest patch of a slot that has not written its last step can write, so the
rows of a slot are written in tag order and read in the same order. A step
that is still to be written lies fewer than 32 rows ahead of ``read_rows``,
so the comparison is made modulo 32.

The tag is four bits wide, and up to sixteen patches are in flight, so at
most two patches share a slot. A tag ``t + 16`` is assigned only after
patch ``t`` has drained completely, so the distributor may wait for a tag.
The second set of eight tags hides the tile's setup latency, because a
patch can be taken, set up and written while the patch eight before it
still drains (section 5).

Queue control also keeps, for each tag, the count of steps written and
whether the last step has been written. Steps of one patch are written in
order, because a slice grants them in order and all lanes have the same
latency.

The ring cannot deadlock, because a patch waits only on older patches of
its slot. When a patch becomes the head, the patch before it in the slot has
been read completely, so ``read_rows`` is the head's base plus the rows of
the head already read. The head can therefore always write the 16 rows from
its read position, and the next patch of the slot writes nothing before the
head's last step.

4.4 Arbitration
---------------

Lane ``l`` grants, every clock, one slice whose oldest waiting step has
``j mod 4 = l``. A slice whose oldest step is granted may also be granted its
next step, ``j + 1``, by the next lane in the same clock. A step whose row is
still occupied in its slot does not request.

The slice holding a step of the head patch (the oldest unreleased tag) always
wins. Among the other slices, the one whose waiting step has the largest
``left`` wins, and equal values are broken round-robin. A patch that is
served loses ``left`` and so priority, and a patch that waits keeps it, so a
high-factor patch neither starves the others nor is starved. The priorities
are registered a clock ahead of the grant.

Each slice drives a 104-bit lane word for every lane, which carries the
granted step's two slots, row, tag and last flag in the clock after the
grant and is zero otherwise. The step's index and remaining count stay in
the slice. Because a lane grants one slice at a time, the words of all
slices can be ORed. Each pocket ORs the words of its own four slices in
``tess_pocket`` and registers one word per lane, which is the lane's input
register for the data. The lane ORs the two pockets' registered words
into its record logic, and registers only the step's valid itself, in the
same clock.

4.5 Drain
---------

The drain reads only the head slot, one row a clock, from the head patch's
base row round the ring. Each beat carries the head patch's steps from its
first unsent step up to the end of that row or to the last written step,
whichever comes first. ``rec_keep[b]`` marks the records of that range whose
kind is not 00, so a row that is still being filled can go out in several
beats, each record exactly once. ``rec_last`` marks the beat that carries
the patch's last step. The head advances when the drain issues the read of
the head patch's last row, so the next patch's first row is read in the
following clock, and a culled head is released in one clock without a beat.
The patch's tag becomes free for patch ``t + 16`` when the beat with
``rec_last`` is taken.

4.6 Head-patch bound
--------------------

The bound is 8 cycles from the tile's output register to the record port.
It applies to every record whose step leaves the tile's output register
while its patch is the head patch, with ``rec_ready`` high from then until
the record's beat. The pipeline uses all 8 cycles. The arbitration register
at edge 2 is the one that the plan kept in reserve: the trial placement of
the top showed the request and grant path across the spine at about 1.4 ns,
so the grant is registered and the slices select their steps a clock later.
Steps ``4k + 3`` and ``4k + 4`` are never sent together (section 4.1), so no
step needs a ninth cycle for a second row.

.. table:: Head-patch pipeline

   ====== ======================================================
   Edge   Register
   ====== ======================================================
   0      tile step output register
   1      slice FIFO entry in the notch (the oldest at once when empty)
   2      grant register, after arbitration
   3      pocket register (the lane's input data) and lane valid
   4      lane output register, records and queue address
   5      SRAM write
   6      SRAM read, in the clock after the write counter moves
   7      read-data register beside the macros
   8      output register at the east edge (``rec_data``)
   ====== ======================================================

The bound holds only if a head patch's new steps never queue behind older
ones. A patch that was not the head may have filled its slot and its FIFO,
and those steps take up to 16 beats to drain once it becomes the head. The
slice therefore paces its tile with ``step_hold``, a registered signal that
stops the tile's step output register from loading two clocks after it
rises. Each slice knows the tags of the patches that the distributor gave
its tile. Hold is raised for a patch ``P`` of its tile in two cases.

* ``P`` is not the head, every patch from the head up to ``P`` has its last
  step waiting in a slice FIFO or granted, culled patches counting as done,
  and at most ten queue rows of those patches are left to read. When the
  last of those steps is granted at edge ``g``, its row is read no earlier
  than ``g + 4``, while ``P``'s tile has stopped loading after ``g + 2``.
  With more than ten rows ahead, ``P`` cannot become the head before a hold
  raised later takes effect, so its tile keeps working. A rule that looked
  only at the first patch after the head would fail behind a one-beat
  patch, which passes the head on in one clock.
* ``P`` is the head and has a backlog: one of its steps was not granted at
  the first grant edge after it entered the slice FIFO, or the drain holds a
  written step of it unread because ``rec_ready`` is low.

Hold stays with the tag it was raised for. It falls when ``P`` is the head,
its FIFO is empty and all its written steps are read, or when the tile has
sent ``P``'s last step and its next patch is covered by neither case. From
then on the head wins every lane it asks for, so its FIFO stays empty and
each new step follows the pipeline above. Steps that left the tile before
``P`` became the head are outside the bound.

A step is granted exactly once. A head step is granted at the first grant
edge after it enters the FIFO, so the slice of the head must know in that
clock which of its entries the grant register has just taken. The head
slice can pop them at the grant edge without waiting for the registered
grant to return, because the head always wins. Other slices may lose a
clock after a grant.

4.7 Credit loop
---------------

Each tile has a credit counter that starts at 10, the depth of its slice
FIFO, and sends a step only against a credit. ``step_credit`` returns the
number of steps (0 to 2) granted from the slice FIFO. A step leaves the tile
at edge 0, reaches the slice at edge 1, is granted into the grant register
at edge 2 at the earliest, and its credit is back in the tile's counter at
edge 4, which is within the 5-cycle limit. Ten entries therefore let a tile that sends two steps a clock
and is granted every clock run without waiting for a credit.

5. Throughput and latency
=========================

A factor-4 quad fills 29 steps, which is 8 rows of its slot, so it leaves in
8 beats. Step ``j`` goes to lane ``j mod 4``, so lane 0 carries 8 of the 29
steps and the lanes also need 8 cycles a patch, the same as the drain,
against the 9-cycle target. Three lanes would need at least 29 / 3 = 9.7
cycles, and the queue's mapping of lane ``l`` to banks ``2l`` and ``2l + 1``
would leave bank pair 3 unwritten, so it would need another bank mapping.
``NUM_LANES`` is therefore 4, the only value in the accepted range of 3 to 4
that meets the target. The parameter stays in the RTL, where any other value
stops elaboration.

The tags bound the throughput too. If ``L`` is the number of clocks from
taking a patch to its last beat, ``N`` tags in flight allow at most ``N / L``
patches a clock. A factor-4 quad has ``L`` of about 75 clocks (about 33 of
them in the tile's setup and point pipeline before its first step), so eight
tags would allow only one such patch every 9.4 clocks. The trial RTL with
eight tags measured 9.25 cycles a patch. Sixteen tags remove this bound for
every patch size.

The walker emits one point on each of the two rings a clock. A pass over an
outer ring of ``a`` points and an inner ring of ``b`` takes about
``max(a, b)`` clocks and gives ``a + b`` triangles plus the new points, so a
large patch sends about 1.5 steps a clock.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The clocks and their periods in each mode are given below. Setup
uncertainty is 27 ps and hold uncertainty 8 ps on every clock. On-chip
variation is 5% early and late on cells and nets, and 10% on the queue
macros, whose Liberty view is typical only.

.. table:: Clocks

   ======== ======== =============== =============== =====================
   Clock    Port     ``func``        ``shift``       Domain
   ======== ======== =============== =============== =====================
   ``clk``  ``clk``  0.909 ns        10 ns           tiles, top, queue
   ``pclk`` ``pclk`` 5 ns            10 ns           APB slave
   ======== ======== =============== =============== =====================

Setup is signed off at SS (0.63 V, 100 C), and hold at SS and FF.

``presetn`` may fall during an APB access only while ``clk`` runs at least
1.6 times as fast as ``pclk``. Either clock may stop while the other runs,
and an APB access then waits until ``clk`` runs.

6.2 Port budgets
----------------

Port budgets count from the mean clock arrival at the unit's port registers,
so the boundary clock's latency at every corner equals the planned insertion
delay. Chip integration must give the neighbouring registers the same
latency. The budgets apply to both directions of each port.

.. table:: Port budgets in ``func``

   ============== ========= ============ ====================
   Ports          Clock     Delay        Minimum
   ============== ========= ============ ====================
   ``patch_*``    ``clk``   410 ps       0 ps
   ``rec_*``      ``clk``   455 ps       0 ps
   ``apb_*``      ``pclk``  2.0 ns       0 ns
   ``scan_*``     ``clk``   half period  0
   ============== ========= ============ ====================

In ``shift`` every port is held to half of the 10 ns period.

Every port of the tile is registered inside the tile, and its partner
register sits in the top, in the tile's notch, so each path crosses the
tile's pin once and the period is split there. The top's side holds the
partner register's clock-to-output, the slice logic in the notch and a short
wire to the pin, and it gets 450 ps, a little under half, because its logic
is the deeper one. The tile keeps 909 - 450 = 459 ps. After the 27 ps setup
uncertainty, 432 ps remain for the wire and buffers between the pin and a
port register anywhere along the L, plus that register's setup or
clock-to-output. The tile's ``rst_n`` is timed like data. Inputs are driven
by ``BUFx2_ASAP7_75t_L`` and ``clk`` by ``BUFx4_ASAP7_75t_L``, and every
output carries 3 fF (one register input and about 10 um of wire).

.. table:: Tile port budgets in ``func``

   ================================================================ ========= ============ =========
   Ports                                                            Clock     Delay        Minimum
   ================================================================ ========= ============ =========
   ``rst_n``, ``in_valid``, ``in_data``, ``in_tag``,                ``clk``   450 ps       0 ps
   ``step_credit``, ``step_hold``
   ``in_ready``, ``step_valid``, ``step_data``                      ``clk``   450 ps       0 ps
   ``scan_en``, ``scan_in``, ``scan_out``                           ``clk``   half period  0 ps
   ================================================================ ========= ============ =========

In ``shift`` every tile port is held to half of the 10 ns period.

6.3 Resets
----------

``rst_n`` resets the ``clk`` domain and ``presetn`` the APB slave. Each is
asserted asynchronously into a two-flop synchronizer built of the kit's
asynchronous-reset flop, in its own domain, and that synchronizer's output
then passes through two ordinary flops of the same clock. Only the result,
the internal reset, resets logic (synchronously) and gates port signals. The
internal reset therefore rises at the second clock edge after the reset pin
falls and falls at the fourth clock edge after it rises, or the fifth when
the pin rises within the first flop's recovery window. ``patch_ready``,
``rec_valid`` and ``apb_ready`` change only at clock edges, and none of the
ports accepts a transfer while the logic behind it is in reset. The
synchronizers stay out of the scan chains.

The tile's ``rst_n`` is the top's internal reset, which the tile registers
once at its port.

.. table:: What each reset does alone

   ============ ========================================================================
   Reset        Effect
   ============ ========================================================================
   ``rst_n``    Clears every ``clk`` register: tiles, slices, lanes, queue control, drain,
                configuration registers and counters. Patches in flight are lost and the
                next patch gets tag 0. An APB access whose request reaches the ``clk``
                end before the internal reset rises is performed. It is answered
                normally if its acknowledge reaches the ``pclk`` end a cycle ahead of
                the reset handshake, and with ``apb_slverr`` otherwise. Later accesses
                end with ``apb_slverr`` and are not performed.
   ``presetn``  Clears the APB slave and the crossing. Registers and counters keep their
                values and patches keep flowing. A pending access is performed only
                if its request toggle had already reached the ``clk`` end.
   ============ ========================================================================

6.4 APB crossing
----------------

An APB access crosses to ``clk`` by a request toggle through a two-flop
synchronizer. The address, write data, strobes and direction are held stable
until the acknowledge toggle returns, with the read data and a response
error bit, through a two-flop synchronizer in ``pclk``.

A reset of either domain resets both ends of the handshake by a reset
handshake. The ``clk`` end raises a flag when its internal reset rises; the
``pclk`` end sees the flag through a synchronizer, holds its end in reset
and returns an acknowledge; the ``clk`` end clears the flag once its reset
has ended and the acknowledge has arrived, and stays in reset until the
acknowledge has fallen again. The same exchange runs from the ``pclk`` end.
Each end therefore stays in reset until the other end has been cleared.
While its end is in reset, the ``clk`` end copies the synchronized request
toggle into its own state and answers with the error bit set, so a request
that changed during the reset is never performed and is answered with
``apb_slverr``.

6.5 Modes and test
------------------

The unit has two modes, ``func`` and ``shift``. Scan is full scan: every
register except the synchronizers and the chain ends of the tiles is a scan
flop. ASAP7's scan flop ``SDFHx1`` has only an inverted output, so the chains
invert. The flops are swapped by an odb script after floorplan, and chains
are stitched by location after global placement.

.. table:: Scan chains

   ========== ===================================================================
   Chains     Contents
   ========== ===================================================================
   0 to 31    ``scan_head[4t + c]``, tile ``t`` chain ``c``, then ``scan_tail[4t + c]``
   32 to 38   registers of the top in the ``clk`` domain
   39         registers of the top in the ``pclk`` domain
   ========== ===================================================================

Each tile chain starts on a plain ``clk`` flop of the top, ``scan_head``,
and ends on another, ``scan_tail``. Both are placed beside their ports,
within 45 um of the west edge, and stay out of the top's own chains. They
add two bits to each of chains 0 to 31 in ``shift``. Without them the
west-edge ports reached the east tiles directly, and in ``top-route-9`` at
SS in ``func`` ``scan_out[30]`` missed its budget by 60.4 ps and
``scan_in[30]`` by 34.6 ps, since the tile's timing model keeps its scan
input checks in every mode.

Clock gates are instances of the wrapper ``clock_gate`` around ``ICGx1``,
whose enable is the register group's enable ORed with the internal reset and
whose test enable is ``scan_en``. No clock-gating pass runs in synthesis.

An input port must reach a clock gate's enable only through a register,
because the enable settles in half a clock less the gate's setup and a
port's budget leaves too little of that. The three gates whose register
groups loaded on a port's handshake therefore open on a register, as the
next table shows. Its slack is that of the old enable in ``top-route-9``,
at SS in ``func``.

.. table:: Gates taken off the port handshakes

   ============================== ====================== ================================ ============================ ===========
   Gate                           Registers              Enable, besides the reset        Port taken out               Old slack
   ============================== ====================== ================================ ============================ ===========
   ``u_distributor.u_word_gate``  patch word and tag     ``patch_ready``                  ``patch_valid``              -54.5 ps
   ``u_drain.u_output_gate``      record port outputs    beat in the read-data buffer     ``rec_ready``                +20.0 ps
   ``u_apb_slave.u_held_gate``    held APB request       no access pending                ``apb_sel``, ``apb_enable``  +2,680.9 ps
   ============================== ====================== ================================ ============================ ===========

The word register loads in every ready clock (section 4.1). In the output
register ``rec_ready`` selects between the next beat and the one held. The
held request follows the bus in every ``pclk`` clock until an access
starts, and then holds that access until its acknowledge returns.

7. Memories
===========

The queue uses eight ``fakeregfile_128x64`` macros, 128 x 64 register files
with one read port and one write port (``rclk``, ``wclk``), 8.36 x 33.6 um,
with every signal pin on the left edge on M4. Reads are synchronous: the
data of ``raddr_in`` appears after the rising edge of ``rclk`` in which
``ren_in`` is high. ``wmask_in`` is tied high. The shipped Verilog model has
other ports, so the project's own model (``rtl/fakeregfile_128x64.sv``)
follows the LEF. The Liberty view is typical only, so timing against it is
an estimate. For IR analysis each macro draws 3 mW.

8. Floorplan
============

8.1 Tile
--------

The tile is an L. Its bounding box is 1.5 times as tall as it is wide, with
the long side across the spine, and the notch is half the box's width by
half its height, at the corner that faces the spine. The top places its
crossbar slice in the notch, so every tile signal pin lies on the two edges
of the L that border the notch. The tile routes on M1 to M6, and its grid
ends in M6 straps, which are its supply pins.

The outline is sized for 58% utilization of the placed L. The synthesized
netlist carries about 1,850 buffers that placement removes, so the L is
sized from the synthesized area without them, with the scan flops' extra
area, grown by 8% for timing repair. The width steps by two sites and the
height by four rows, so the notch falls on whole rows and sites. The rows
stop 0.54 um short of the notch, and obstructions on M1 to M7 keep the
tile's straps and wires out of it. The abstract marks the L with OVERLAP
obstructions, so that the top can place its slice in the notch. The sizes
below come from run ``tile-place-1`` (runs, section 2).

.. table:: Tile outline

   ============================================== ==========================
   Quantity                                       Value
   ============================================== ==========================
   Synthesized area without synthesis buffers     2,775.7 um2
   Flops swapped to ``SDFHx1`` (+0.0729 um2 each) 3,779
   Area with scan flops                           3,051.2 um2
   Expected placed area (+8%)                     3,295.3 um2
   Box                                            72.468 x 109.080 um
   Notch                                          36.234 x 54.540 um
   Row area of the L                              5,733.7 um2
   Placed utilization                             55.0%
   ============================================== ==========================

Every signal pin lies on the two edges that face the notch. The step port
(255 pins on M3 at a 0.134 um pitch) runs out along the notch's upper edge
from the inner corner, with ``step_hold``, ``step_credit`` and
``step_valid`` first. ``clk``, the patch port, ``rst_n`` and scan (145 pins
on M4 at a 0.362 um pitch) run down the left edge from the same corner
towards the spine.

The grid has M1 and M2 followpins, M5 straps 0.12 um wide at a 2.7 um pitch
(half the platform's, for the multipliers) and M6 straps 0.288 um wide at a
5.4 um pitch, which are the tile's supply pins for the top's M7 straps. Taps
stand every 25 um in a checkerboard, with end caps on every row end.

8.2 Top
-------

Four tiles sit above a horizontal spine and four below it, with neighbouring
tiles in a row at most 12 um apart. Neighbouring tiles are mirrored in
pairs, so that the notches of tiles 0, 1, 4 and 5 form the west pocket and
those of tiles 2, 3, 6 and 7 the east pocket. The spine is the top's logic
region, not a channel. Data flows west to east along it. The patch input,
the distributor and the APB block sit at the west end, the slices, their
pocket ORs and the arbiters in the pockets, and each lane at the east end
beside its bank pair, with the drain and the output stage. The patch port,
APB, clocks, resets and scan lie on the west edge and the record port on the
east edge, within the spine's height.

Each pocket ORs the lane buses of its own four slices, so that two buses per
lane leave the pockets for the lanes instead of eight. The lanes use 104 of
the 125 bits of a step, so 832 wires run from the pockets to the lanes
against 3,328 from eight slices. The pocket registers its words, and the
last two-input OR of each bit sits in the lane, after the spine's long
wires. The register was moved from the lane into the pocket because in
``top-route-11`` the path from the arbiter's grant register through a
west slice, its pocket and 250 um of spine to the lane's input register
was 99.7 ps short at SS after global route, beyond what repair could
mend. This carries out the fix of finding R5 in the
design review (section 1), which combines the steps in each pocket. In
``top-route-9`` the eight-input OR trees were placed in the middle of the
spine. The last OR gates of all 416 used lane bits lie between x = 203 and
248 um, and 3,668 of the 11,526 cells between the slices' FIFO entries and
the lane input registers lie in the 40 um square at x 200 to 240 um, y 120
to 160 um (a count on that run's routed database by a script that is not in
the repository).

M7 runs vertically and M8 horizontally, and M8 and M9 carry power only. Top
signals therefore cross a tile only vertically on M7, and every horizontal
top route runs in the spine or a pocket.

The banks' pins lie on their left edge on M4, so a bank must stand upright
(R0 or MX) to face the logic. Two upright banks need 67.2 um plus halos,
more than the spine, and eight upright banks side by side with their pin
channels would need 179 um of spine. The banks therefore stand in a bay east
of the tiles, in two columns, each behind a 14 um channel. Bank pair ``l``
stands two high beside lane ``l``: pairs 0 and 1 in the west column, north
and south of the spine, and pairs 2 and 3 in the east column, with the
slot 0 bank nearer the spine. The die sizes follow from the tile's abstract
and the banks, as the next table shows (run ``top-place-1``).

.. table:: Top outline

   =================== ======================= ===============================================
   Item                Value                   Derivation
   =================== ======================= ===============================================
   Tile box            72.468 x 109.080 um     tile abstract
   West margin         4.0 um
   Tile pitch, gap     84.456 um, 11.988 um    0.108 um grid, gap at most 12 um
   Tile rows           329.84 um               4 + 3 x 84.456 + 72.468
   Spine               60.21 um                223 rows of 0.27 um
   Die height          278.64 um               2 x 109.08 + 60.21 + 0.27
   Bank bay            44.87 um                14 + 8.36 + 14 + 8.36, snapped
   Die width           374.71 um               329.84 + 44.87
   =================== ======================= ===============================================

Tiles 0 to 3 sit north of the spine and 4 to 7 south, in the orientations
R0, MY, R0, MY and MX, R180, MX, R180, so that every notch faces the spine.
Tiles 0, 1, 4 and 5 form the west pocket (x from 40.3 to 124.7 um) and 2, 3,
6 and 7 the east pocket (x from 209.2 to 293.6 um), each 169.3 um tall. The
west edge carries 300 pins at a 0.192 um pitch on M4 (scan, patch port,
clocks, resets and APB), centred on the spine. The east edge carries the
record port's 523 pins at a 0.096 um pitch, in the order lane 1, lane 3,
``rec_ready``, ``rec_valid`` and ``rec_last``, lane 2, lane 0, each lane
group being ``rec_data[128l+127:128l]`` with its two keep bits.

The slices are placed in the notches of their own tiles. OpenROAD's
placers and ``tapcell`` read a block as its whole box, so the top's flow
cuts its rows around each tile's L rather than its box, which leaves rows
in the notch, and reads the tile as a cover cell while cells are placed,
legalized, checked and filled. The L has no rows, so no cell lands on it.
Taps and rails reach the notch rows like any others, and the grid keeps
M1 to M6 off the L.

Synthesis keeps the top's units as modules, so every cell carries its
unit's name, and global placement gives each unit a region along the data
flow, as the next table shows. The notches are exclusive regions. The
others keep their own units in but not other cells out, and a buffer that
a later stage puts inside a region joins it. The arbiter stands between
the pockets rather than beside the lanes, because its grant register
feeds the slices of both pockets, whose words then travel east to the
lanes in the next clock.

.. table:: Top regions

   =================== ============================================= ===========================
   Unit                Region                                        Kind
   =================== ============================================= ===========================
   Slice ``t``         notch of tile ``t``, 36.2 x 54.5 um           exclusive
   Pocket OR ``p``     spine between the pocket's four notches       inclusive
   Arbiter             spine between the two pockets                 inclusive
   Lane ``l``          14 um channel beside bank pair ``l``          inclusive
   Drain               spine east of the east pocket to the edge     inclusive
   Distributor, APB    spine west of the west pocket                 inclusive
   Scan chain ends     spine west of the west pocket                 inclusive
   =================== ============================================= ===========================

In ``top-route-6`` the slices were fenced while the lane OR trees were
not, and the first global route overflowed by 28,771 in the notches and
gaps, because all 4,000 lane wires left the notches for trees at the
centroid of the spine. With the trees in the pockets, the placed top of
``top-route-10`` holds every slice cell in its own notch, and a global
route of it without the clock tree leaves 105 overflows after five of its
congestion iterations.

The plan gives the top only M7 over a tile. The grid keeps to it, but the
tile's abstract obstructs only the tile's own shapes on M1 to M6, so top
signal routes may still use the free tracks over a tile. An abstract that
obstructed the whole L on M1 to M6, less a 0.5 um band along the pin
edges, left the global route with 45,115 overflows in the gcell columns
beside the pin edges (``top-route-6``), and the item stays open.

Every top route east and west crosses the upright cuts through the spine
and the pockets on M2, M4 and M6. In the first global route of the top
(``top-route-1``) the worst cut, at x = 208 um where only the spine's
60.5 um are free, carries 2,024 nets on 3,885 tracks, 52.1% of them, and
the route has no overflow. With M2 and M3 half reserved for the cells'
pin access (``top-route-2``) the same cut carries 2,032 nets, again with
no overflow.

9. Power grid and IR drop
=========================

The IR limit of 3% at 1.25 times the power-virus power equals 2.4% at the
power-virus power, which is what sign-off measures. The drops of the two
levels add, so the limit is shared as 0.7% inside the tile, fed from its M6
pins, and 1.7% in the top, from the bumps to the tile pins.

Each rail has its own bump array at a 50 um pitch over the unit, with VSS
offset from VDD by 25 um in x and y. Each bump is given to sign-off as
source points on the M9 straps under a 16 um square pad. The arrays are
centred on the die, so that the outermost pads of both rails stand equally
far from its edges. The first VDD bump is at (12.19, 14.32) um and the first
VSS bump 25 um further in x and y, which gives 48 VDD bumps (8 x 6) with
432 source points and 35 VSS bumps (7 x 5) with 315, three on each of the
three M9 straps under every pad. With the array started at (25, 25) um,
the nearest VDD column lay 45 um from the banks. The grid layers of the top are listed below.

.. table:: Top power grid

   ========== ============================== ==========================================
   Layer      Width and pitch                Where
   ========== ============================== ==========================================
   M1, M2     0.018 um followpins, 0.54 um   logic regions
   M5         0.12 um at 5.4 um, from 0.9 um logic regions
   M5         0.12 um at 1.056 um            over each bank, onto its M4 rails
   M6         0.288 um at 5.4 um             logic regions
   M7         0.544 um at 5.4 um             whole die, onto the tiles' M6 pins
   M8, M9     1.6 um at 4.8 um (67% metal)   whole die
   ========== ============================== ==========================================

The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias
0.114 um, which the kit's rules need.

Power for IR analysis comes from the testbench's ``power_virus`` run. Its
first 512 patches are fitting patches, fractional-even quads and triangles
whose factors are drawn from 2.0 to 8.0 without whole numbers, each patch
drawn again while it has more than 64 steps. The top's own logic takes the
window of these patches, from the first beat of the first to the last beat
of the 512th, in which all eight tiles work and ``rec_ready`` stays high.
The lanes granted are the steps delivered on the record port in that
window, over four a clock. Each tile copy takes its busiest sustained
window, in which a factor-63.5 quad is the head patch and its tile works at
full rate. Each queue macro draws 3 mW.

The top's first IR run, ``top-ir-early-1``, solved the placed top before
routing with this power map, the top's own cells taking a vectorless
activity of 0.2 in place of the power-virus window. The worst drops were
1.21% on VDD and 1.03% on VSS, both in the bank bay, over which the VDD
array has no bump. The run also found the bottom row's VSS rails open
outside the tiles (``top-ir-early-1``, section 4). The top therefore has no
row 0, whose followpins lay on the die's south edge, and its M5 straps
start 0.9 um in, clear of the west edge's M4 pins, which had barred the
rail vias of about half the spine's rows there. On that grid both nets are
connected, and the placed top drops 1.27% on VDD and 0.94% on VSS with
the tile power of ``tile-route-2`` (``top-ir-early-2``).

10. Clock tree
==============

Skew is at most 100 ps and insertion delay at most 595 ps, from the ``clk``
port to every register of the unit across the hierarchy. The tile's own tree
is planned at about 250 ps from its clock pin. The top balances its own
registers and the queue macros to the tile registers.

The tile's tree is built from ``BUFx12f`` LVT buffers. Its mean arrival at
the registers is 205.5 ps at SS, 151.6 ps at TT and 121.5 ps at FF, with
30.5 ps of skew at SS (run ``tile-route-1``); rebuilt in ``tile-route-2``
its mean is 213.2 ps at SS.

The top's tree is built by OpenROAD from ``BUFx12f`` buffers with the
tiles and banks detached. Each tile and bank clock pin then hangs on a
buffer chain of its own from the free tree, aimed at the top registers'
mean less the tile's insertion delay from its Liberty view. A bank is
aimed at the registers' floor, and its 50 ps of hold at every corner is
met by delay cells in the data path. Early leaf groups and clock gates
are then trimmed with buffers towards the late gated groups. A tree
buffer that also drives registers is not trimmed, as delay ahead of it
reaches every group below it. In ``top-route-11`` the registers' leaf
groups came to 395 to 439 ps and the banks to 390 to 413 ps at SS on the
placement estimate, and the registers to 383 to 473 ps and the banks to
400 to 456 ps on global-route wires. In ``top-route-1`` the top registers arrived from 419.1
to 485.0 ps at SS after the tree, but chains of one or two buffers over
long spans came out up to 230 ps later on global-route wires than on the
placement estimate, which put the pins of the far tiles and banks late
(``top-route-1``, section 3). The flow's chains now have a buffer for
every 60 um or so of path, which on the same placement put the bank pins
at 371 to 456 ps and the tile pins at 232 to 271 ps at SS on global-route
wires (``top-cts-2``), and in the flow's own pass ``top-route-2`` the bank
pins at 377 to 449 ps, the tile pins at 236 to 272 ps and the top
registers at 436 to 509 ps. The skew and insertion delay across the
hierarchy are not yet measured, as the top has no extracted parasitics.

10.1 Flat timing
----------------

Sign-off times the top with the tile's Liberty model and therefore sees
neither the paths inside the tiles nor the tile registers on the top's clock
tree. The project's own flat timing (``make flat-timing``) links both
levels' sign-off netlists, reads the tile's SPEF at each of its eight
copies, and times SS and FF in modes func and shift with the SDC's 5%
derates, one session each. It reports setup and hold slack, the worst paths
across a tile boundary, and the ``clk`` arrival at every register and queue
macro clock pin, taken midway between early and late, against the skew and
insertion limits above. Its port budgets count from the mean arrival over
the registers of both levels rather than the top's alone, which moves its
port slacks away from sign-off's, and it checks neither slew, capacitance
nor pulse width. It has been run only on the placed netlists without
parasitics, and no figure from it is given here.

11. Size
========

The cell counts of the first syntheses are given below against the plan's
estimates. Instances are counted without fill, and the tile's placed count
includes its taps.

.. table:: Cell counts

   ================================= ============ ============== ===================
   Level                             Estimate     Synthesized    Placed
   ================================= ============ ============== ===================
   Tile                              26,000       22,862         21,926 (tile-place-1)
   Top, own cells                    19,000       58,084         59,337 (top-place-3)
   Unit, eight tiles and the top     227,000      240,980        --
   ================================= ============ ============== ===================

The top's placed count leaves out its 11,438 taps and end caps, which the
short row segments between tiles and banks need. SLVT cells are 8.7% of the
tile's placed instances and 5.1% of the top's, against a limit of 25%. The
top is three times its estimate. Its eight slice FIFOs alone hold
8 x 10 x 125 = 10,000 flops, and the four lanes only about 760, so three
lanes would not bring the top near the estimate and would miss the
throughput target (section 5). ``NUM_LANES`` stays at 4. The tile is below
its estimate without any padding. Sign-off's size check passes at both
levels, against 1.5 times the specification's planned sizes (57,000 cells
for the top and 78,000 for the tile).
