Tile
====

``btu_tile`` tests the children of one node against one of its two rays. A node enters
through the input register, a twelve-cycle pipeline forms bounds on every plane of its
four children, two children a cycle, and the node leaves as one result or as one
straddle entry for each straddling child. Its ports are those of the tile interface in
the design plan. ``PLANE_BITS`` is a parameter with default 12.

Datapath
--------

The setup takes eight cycles per node and the tests four (two child pairs, one cycle
apart). Every quantity below is per axis unless it is called a node quantity.

Setup
~~~~~

Inputs are decoded with subnormals read as zero and the scale exponent field clamped to
1 to 254, as in the reference test. An axis takes no products when ``r`` is infinite, or
when ``e(s) + e(r)`` is 128 or more, which is exactly the overflow of ``fl(s * r)``. An
``r`` that is zero after flushing makes the node escape (see Escape). A negative ``r``
also adds the operand ``255 s``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Form
     - How it is formed
   * - ``d = p + 255 s - o`` (negative ``r``), else ``p - o``
     - 31-bit two's complement on a grid of ``2^(e_max-27)``
     - ``e_max`` is the largest operand exponent; smaller operands are truncated
   * - ``d`` normalized
     - sign, exponent, 25-bit mantissa
     - truncated
   * - ``A = d * r``
     - sign, exponent, 26-bit mantissa
     - 25 x 24 product in three partial products, truncated
   * - ``B = s * r``
     - exponent ``e(s) + e(r)``, mantissa of ``r``
     - exact
   * - ``t0`` (node)
     - binary32-like, 26-bit mantissa
     - largest ``A`` over the axes with products, rounded down to a multiple of ``delta``

With the extra operand, ``A`` is the parent box's near plane on every axis, so ``t0`` is
the parent's latest near plane. The plane of offset ``q`` is ``A + q' |B|`` with
``q' = q`` for positive ``r`` and ``q' = 255 - q`` (the bitwise complement) for negative
``r``. The near plane of a child uses ``q_lo`` (positive ``r``) or ``q_hi`` (negative
``r``), and ``q'`` is then never larger than on its far plane.

Units
~~~~~

Each axis counts in its own unit ``g_a = 2^(e(B_a) + 1 - PLANE_BITS)``, so that ``|B_a|``
is ``2^(PLANE_BITS-1)`` to ``2^PLANE_BITS`` units. A plane step of axis ``a`` is
``delta_a = 256 g_a``. The node step is ``delta = 2^(m - PLANE_BITS)`` with
``m = e_min + 9``, where ``e_min`` is the smallest exponent of ``B`` over the axes with
products, and ``delta_a = 2^k delta`` with ``k = e(B_a) - e_min``. The window is
``-2^(PLANE_BITS+1)`` to ``+2^(PLANE_BITS+1)`` steps of ``delta`` around ``t0``.

Units of its own keep an axis whose ``|B|`` is many times the node step exact: its
parent planes may lie far outside the window while a child's plane lands inside it, and
the sum ``(A - t0) + q' |B|`` must not be clipped before it is formed.

``A - t0``, ``t_min - t0`` and ``t_max - t0`` are found by truncating both operands onto
a frame grid of ``2^F`` and subtracting. Each truncation is short of its operand by less
than one grid unit, so the difference is widened by one unit for each inexact operand,
down for the lower value and up for the upper. ``F`` is the larger of the axis unit and
``e(t0) - 25``, so ``t0`` fits in 27 bits. The result is then shifted left by ``F`` minus
the unit into units, and clamped at ``+-2^(PLANE_BITS+10)`` units:

* a lower value above the range becomes the top of the range, one below becomes minus
  infinity;
* an upper value above the range becomes plus infinity, one below becomes the bottom.

The shifter takes the low four bits of the shift. ``F`` is 16 or more units above the
unit only for a ray nearly parallel to that axis, whose ``t0`` lies ``2^41`` or more of
the axis's units away, and the shift then falls short. A lower value that is not negative
and an upper value that is not positive are still bounds when shifted too little, so they
are kept. A negative lower value becomes minus infinity and an upper value that is not
negative becomes plus infinity. For a near ray such a ``t0`` lies far beyond ``t_max``, so
``t_max`` keeps its bound below the range and every child misses.

``B`` in axis units is the top ``PLANE_BITS`` bits of the mantissa of ``r``, with a flag
when the bits below are not zero, so the upper step is one unit larger.

Plane bounds
~~~~~~~~~~~~

For each child, axis and plane (near and far) the tile forms, in axis units,

``L = floor((a_lo + q' b_lo) / 256)`` and
``U = ceil((a_hi + q' b_hi) / 256)``

in steps of that axis, where ``a_lo <= (A - t0) / g_a - e``, ``a_hi >= (A - t0) / g_a + e``
and ``b_lo <= |B| / g_a <= b_hi``. ``e`` is the error term below in units, a power of two
and at least one, and is applied on the frame grid, rounded up to whole grid units.
``L`` and ``U`` are multiplied by ``2^k`` into steps of ``delta``, which is exact, and
saturated into ``PLANE_BITS + 3`` signed bits:

.. list-table::
   :header-rows: 1

   * - Value
     - ``L`` (lower bound)
     - ``U`` (upper bound)
   * - above ``+2^(PLANE_BITS+1)``
     - ``+2^(PLANE_BITS+1)``
     - plus infinity
   * - below ``-2^(PLANE_BITS+1)``
     - minus infinity
     - ``-2^(PLANE_BITS+1)``
   * - from a lower ``A - t0`` below the range, or an error term of
       ``2^(PLANE_BITS+10)`` units or more
     - minus infinity
     - (as the row of ``A``)
   * - from an upper ``A - t0`` above the range, or that error term
     - (as the row of ``A``)
     - plus infinity

Each rule replaces a bound by a value that is still a bound, so
``L <= (t_ref - t0) / delta <= U`` holds after saturation. ``t_min`` and ``t_max`` are
converted in the same way (``t_min`` and ``t_max`` rounded down for the lower, up for the
upper). Infinities are the codes ``-2^(PLANE_BITS+2)`` and ``2^(PLANE_BITS+2) - 1``, so
every comparison is a plain signed comparison.

Slab and verdict
~~~~~~~~~~~~~~~~

The outward and inward intervals are those of the design plan. A child is a miss when
it is empty (``q_lo > q_hi`` on an axis), when ``t_min > t_max`` (binary32 order, so -0
equals +0), when an axis without products is certainly outside, or when the outward
entry is above the outward exit. It is a hit when it is not a miss, the inward entry is
not above the inward exit, no axis without products is uncertain and the node has not
escaped. Every other child straddles.

Entry distance
~~~~~~~~~~~~~~

The distance of a child that hits or straddles is the larger of two lower bounds of the
binary32 entry: ``t_min`` rounded down to the 12-bit code, and ``t0`` plus the outward
entry times ``delta``. The second is summed on a grid whose top lies above both terms,
with twelve fraction bits below the 19 bits that the code is taken from. ``t0`` is exact on
that grid, so rounding the entry term down there gives the exact sum rounded down, and its
truncation to the code is the design plan's rounding. It is used only when it is
positive, the node has not escaped, has an axis with products and the outward entry is not
minus infinity. A negative entry is therefore reported through ``t_min``. A miss reports
``12'h7F8``.

Error bound
-----------

Let ``u = 2^-24``, ``P = |p| + 255 s``, ``T = (p + q s - o) r`` the exact plane and
``M = max(|A|, |A + 255 B|)``, which bounds ``|T|`` for every ``q``. The reference test
rounds three times and flushes subnormal results, so

``|t_ref - T| <= u P |r| (1 + u)^2 + (2u + u^2) M + 2^-123 (|r| + 1)``.

The tile's ``A`` differs from the exact one by the truncation of ``d`` (less than
``2^(e_max-26)``, and ``2^e_max`` is at most ``P + |d|``), of its normalization
(``u |d|``) and of the product (``u/2 |A|``):

``|A_tile - A| <= 2^-26 P |r| + (2^-26 + u + u/2) M``, to first order.

The sum, ``1.25 u P |r| + 1.875 * 2u M`` plus the flush term, is below the design plan's

``E = 2^-21 (P |r| + M) + 2^-123 (|r| + 1)``

by a factor of more than two, which also covers the second-order terms. The tile bounds
``E`` from exponents and the top three mantissa bits alone. Each magnitude is bounded by
``2^(n/4)`` with ``n`` an integer (quarter octaves). A sum of two such bounds is bounded
by the larger plus 4, 3, 2 or 1 quarters for exponent gaps of 0 to 2, 3 to 5, 6 to 9 and
10 or more quarters. ``|A|`` takes one quarter more for its own rounding. ``e`` is
``2^ceil(n_E/4)`` divided by the axis unit, and one unit when that is smaller.

Axes without products
---------------------

The reference slab of such an axis is unbounded when ``fl(p + q_lo s) <= o`` and
``fl(p + q_hi s) >= o``. ``fl(p + q s)`` is within ``h`` of ``p + q s``, where ``h`` is half
a unit in the last place of ``P`` or the flush of a subnormal sum. The tile forms
``v = (o - p) / s`` in units of ``2^-16`` of a step from ``d`` and bounds its own error
(truncations of ``d``) together with ``h`` by one power of two ``w``:

``w = 2^max(k_P - 23, e_max - 24, e(s) - 13, -124) / s``

where ``k_P = max(e(p) + 1, e(s) + 8) + 1``, so that ``P < 2^k_P``. Since ``ulp(P)/2`` is
at most ``2^(k_P - 25)``, ``w`` is never below the design plan's widening
``max(ulp(P)/2, 2^-126) / s``.

With ``n_a = floor(v - w - 2^-16)`` and ``n_b = floor(v + w + 2^-16)``, both clamped to
-1 to 256:

.. list-table::
   :header-rows: 1

   * - Test
     - Certainly true when
   * - ``fl(p + q_lo s) <= o``
     - ``q_lo <= n_a``
   * - ``fl(p + q_lo s) > o``
     - ``q_lo > n_b``
   * - ``fl(p + q_hi s) >= o``
     - ``q_hi >= ceil(v + w + 2^-16)``
   * - ``fl(p + q_hi s) < o``
     - ``q_hi < ceil(v - w - 2^-16)``

A child whose axis is certainly outside misses, one certainly inside is unbounded on that
axis, and any other straddles. For ``p = 1024``, ``s = 2^-15`` and ``o = 1024 + 2^-13``,
``v`` is 4 and ``w`` is 16, so children ``(5, 20)`` and ``(0, 3)`` both straddle, as do
``(6, 20)`` and ``(0, 2)``, which binary32 misses.

Escape
------

Every non-empty child of a node straddles (and its distance is ``t_min`` rounded down)
when, on any axis, ``r`` is zero after flushing, ``|p|`` or ``|o|`` is ``2^124`` or more
or ``e(s)`` is 117 or more, or, on an axis with products, ``e(A)`` is 123 or more or
``e(B)`` is 116 or more. With these bounds no reference value overflows. They contain the
design plan's escapes: ``|p| + 255 s`` of ``2^125`` or more needs ``|p|`` of at least
``2^124`` or ``e(s)`` of at least 117, and ``|A|`` or ``|t0|`` of ``2^125`` or more
needs an exponent of 123 or more. ``t_min > t_max`` and empty children still miss.

Pipeline
--------

A node enters stage 0 at edge T, which is its acceptance edge unless it waits (see Flow
control).

.. list-table::
   :header-rows: 1

   * - Registered at edge
     - Contents
   * - T
     - parent origin, scales, slot; the node is written to its store entry
   * - T+1
     - aligned ``d`` per axis, interval of the ray, ``t_min > t_max``
   * - T+2
     - normalized ``d``, magnitude bounds in quarter octaves
   * - T+3
     - partial products of ``A``, ``(o - p) / s`` of axes without products
   * - T+4
     - ``A``, limits of axes without products
   * - T+5
     - latest near plane, finest step exponent, bound on ``E``
   * - T+6
     - ``t0``, frame exponents, ``B`` and ``e`` in axis units
   * - T+7
     - differences from ``t0`` on the frame grid
   * - T+8
     - node constants in axis units and ``delta``; offsets of children 0 and 1
   * - T+9
     - plane bounds of children 0 and 1; offsets of children 2 and 3
   * - T+10
     - verdicts of children 0 and 1; plane bounds of children 2 and 3
   * - T+11
     - distance codes of children 0 and 1; verdicts of children 2 and 3
   * - T+12
     - result in the store, and in the output registers when the node is at the head;
       ``res_valid`` or ``str_valid`` is high in this cycle

Flow control
------------

Nothing in the pipeline stalls. A store of eight entries holds every node from its
acceptance until its result or its last straddle entry is transferred, and serves as
the credit for the input. An entry lives thirteen cycles when the output is not held.
With one node every two cycles at most seven entries are in use, so the store never
closes the input in steady traffic.

``in_ready`` and ``ray_ready`` are registers. ``in_ready`` is set at an edge when an
entry will be free after that edge, unless a node was accepted at that edge while the
node before it was still in stage 0. ``ray_ready`` is set at every edge with that same
exception. Neither has a path from ``in_valid``, ``ray_valid``, ``res_ready`` or
``str_ready`` that does not pass through a register.

The plane stage takes a node every second cycle.

.. list-table::
   :header-rows: 1

   * - Node accepted at edge E
     - Node enters stage 0
     - Reads its ray in cycle
     - ``in_ready`` and ``ray_ready`` after edge E
   * - no node accepted at E-1
     - from edge E
     - E to E+1
     - ``in_ready`` high when an entry is free, ``ray_ready`` high
   * - a node accepted at E-1
     - from edge E+1, after waiting one cycle in the input register
     - E+1 to E+2
     - both low

Ray writes arrive on their own port and are taken at any edge where ``ray_ready`` is
high, whatever the node input does. A write updates its slot at the edge where it is
taken, and stage 0 reads the slot of the node in the input register. A node accepted at
the write's edge or later therefore sees the new ray. A node accepted earlier has
already read its ray, except a waiting node, which reads it in the cycle after its own
acceptance edge. ``ray_ready`` is low for that one cycle, so no write lands before the
waiting node has read its ray. A waiting node has a latency of thirteen cycles.

Every output of the three channels is driven by a register. These registers are loaded
at each edge from the entry that will be at the head after that edge, with a result that
completes at the same edge passed straight through, so they add no cycle.

Results and straddle groups leave in acceptance order. A node whose straddle mask is
set and whose ``replay_enable`` is high sends its straddle entries on consecutive cycles
while ``str_ready`` is high, in child order, and frees its entry with the last one. Any
other node presents one result. With ``replay_enable`` low, straddling children have both
their hit bit and straddle bit set.

``rst_n`` clears the stage valids, the waiting flag, the store pointers and flags,
``in_ready``, ``ray_ready``, ``res_valid`` and ``str_valid``. ``in_ready`` and
``ray_ready`` are high after the first edge that samples ``rst_n`` high.

Size
----

The table gives the straddle rate of the tile's own rounding, each plane bound rounded to
the step of its axis, on 20,000 nodes (80,000 children) with rays aimed at random points
of the node from 10 to 1,000 node widths away in random directions.

.. list-table::
   :header-rows: 1

   * - ``PLANE_BITS``
     - Straddling children, mean over all distances
   * - 8
     - 1.00%
   * - 9
     - 0.56%
   * - 10
     - 0.33%
   * - 11
     - 0.20%
   * - 12
     - 0.15%
   * - 14
     - 0.12%
   * - 16
     - 0.11%

On average ten bits already stays below the 0.5% limit. The choice is made on the worst
band of distances, where the tile at eleven bits exceeds it (Plan, section Size). At twelve bits the
tile measures as follows, by synthesis at the SS corner and by placement with scan
flops, the 5% derates and the 28 ps setup uncertainty, with an ideal clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 50,661
   * - flip-flops
     - 8,795
   * - placed worst setup slack
     - +3.6 ps (plane stage; Tile back end 08)
   * - placed total negative slack
     - 0

The flip-flops are the store (3,040), the output registers (305), the two ray slots
(512), the input register (136) and the setup and test pipeline. Neither the cell nor
the flip-flop budget of the design plan is met.

Three measures keep the clock. The ray slot select in stage 0 is driven by sixteen
copies of the slot bit, each steering 16 bits. The distance codes of the second child
pair reach the output registers through one 2:1 mux, past the entry select. The offsets
of the next straddling child are selected one-hot from the lowest remaining bit of the
straddle mask.
