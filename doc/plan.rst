Denbigh-BTU design plan
=======================

Denbigh-BTU is the ray-box test unit of a ray-tracing core. Traversal loads rays into it and
sends it four-wide quantized BVH nodes, and the unit answers each node with a hit mask and
entry distances for its four children. Eight tiles test children in reduced precision with
outward and inward rounding. The top dispatches nodes, keeps a copy of every tile's rays in
an SRAM, queues straddling children in a second SRAM, re-tests them in binary32 and merges
their verdicts back into the result stream. The block is built in ASAP7 for 1.06 GHz at SS,
0.63 V, 100 C. Ports, formats and ordering rules are in Denbigh-BTU interface.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Sign-off configuration
   * - tile, hardened, one layout placed eight times
     - ``btu_tile``
     - ``u_tile_0`` to ``u_tile_7``
     - ``signoff/btu_tile.toml``, ``designs/btu_tile.json``
   * - top
     - ``btu_top``
     -
     - ``signoff/btu_top.toml``, ``design.json``

Size
----

The first synthesis ran well over the estimates of 27,000 cells a tile and 18,000 at the
top, and the outlines were derived from its result at the tile utilization of 58%. Both
outlines are frozen.

.. list-table:: Planned size
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Flops
     - Outline
   * - tile
     - about 51,000
     - 8,787
     - 120.528 x 120.960 um
   * - top, tiles and SRAMs as black boxes
     - about 34,000
     - 12,264
     - die 503.712 x 316.440 um

The reduced mantissa width ``PLANE_BITS`` is 12. It sets the tile's size and, through the
straddle rate, the sustained rate. Synthesized at the SS corner with the project's script:

.. list-table::
   :header-rows: 1

   * - ``PLANE_BITS``
     - Cells
     - Flops
     - Cell area (um\ :sup:`2`)
     - Worst straddle rate, reference model
     - Worst straddle rate, tile
   * - 11
     - 49,809
     - 8,726
     - 6,927.8
     - 0.46%
     - 0.55 to 0.57%
   * - 12
     - 50,870
     - 8,787
     - 7,055.4
     - 0.44%
     - 0.09 to 0.15%

The straddle rates are the worst over rays 10 to 1,000 node widths away, on the workload
of Denbigh-BTU models, section Straddle rate. The reference model rounds each plane bound
to the node step and the tile to the step of its own axis, so their rates differ. Ten bits
exceeds the straddle limit of 0.5% in the model (0.54%), and the tile at eleven bits
exceeds it at 1,000 widths. Twelve bits is therefore used, at 1,061 cells (2.1%) more
than eleven.

Reduced-precision test
----------------------

The tile decides a child only where its result provably equals the binary32 reference test
of Denbigh-BTU interface. For every plane it forms a lower bound ``L`` and an upper bound ``U``
on the reference test's ``t1`` or ``t2`` for that plane. From them:

* outward entry ``max(t_min_dn, L(near_x), L(near_y), L(near_z))`` and outward exit
  ``min(t_max_up, U(far_x), U(far_y), U(far_z))``;
* inward entry ``max(t_min_up, U(near_x), U(near_y), U(near_z))`` and inward exit
  ``min(t_max_dn, L(far_x), L(far_y), L(far_z))``.

The near plane is ``q_lo``'s when the inverse direction is positive and ``q_hi``'s when it
is negative. A non-empty inward interval is a hit and an empty outward interval is a miss,
because the reference entry lies between the outward and inward entries, and the reference
exit between the inward and outward exits. Every other child straddles. Correctness depends
only on the bounds holding. The choices below set how often a child straddles.

Per node and axis the tile forms, in binary32 range with wider intermediate precision,
``A = (p - o) * r`` and ``B = s * r``. ``B`` is exact, since ``s`` is a power of two. The
plane value is then ``T(q) = A + q * B``, and the reference test's value differs from it by
at most

``E = 2^-21 * (P * |r| + max(|A|, |A + 255 * B|)) + 2^-123 * (|r| + 1)``

where ``P = |p| + 255 * s``. The first term covers the three roundings of the reference
test and the rounding of ``A``. The second covers flushed subnormals. The tile uses a bound at
least as large as ``E``, taken from the exponents and the top three mantissa bits.

The reduced datapath works relative to a per-node reference distance ``t0`` and a step
``delta``:

* ``delta = 2^(m - PLANE_BITS)`` with ``m = e_min + 9``, where ``e_min`` is the smallest
  unbiased exponent of ``B`` over the axes that take products, so ``2^m`` is at least
  ``256 * |B|`` on that axis. The window therefore holds the node's
  shortest extent in about ``2^PLANE_BITS`` steps.
* ``t0`` is the parent box's latest near plane, ``max`` over the axes that take products of
  ``A`` (positive ``r``) or ``A + 255 * B`` (negative ``r``), rounded down to a multiple of
  ``delta``. Any ``t0`` keeps the test correct. This one puts the window where children can
  hit, also for nearly axis-parallel rays.
* ``A - t0``, ``t_min - t0`` and ``t_max - t0`` are converted to fixed point in units of
  ``delta/256``, rounded down and up. ``B`` is converted the same way.
* Each plane is ``(A - t0) + q * B`` with the error term subtracted for ``L`` and added for
  ``U``, then rounded to units of ``delta``, down for ``L`` and up for ``U``, in a signed
  range of ``+-2^(PLANE_BITS+1)`` steps. A lower bound beyond the range is replaced by the
  range's top or by minus infinity, and an upper bound by the range's bottom or by plus
  infinity, so that each bound still holds.

An axis without products (infinite ``r``, or an overflowing ``s * r``) takes no plane
products. The tile bounds the rounding of ``fl(p + q * s)`` by ``max(ulp(P)/2, 2^-126)``,
because a subnormal sum is flushed to zero, and turns the test ``lo <= o <= hi`` into two
integer thresholds on ``q``, each widened by that bound. An axis whose verdict falls inside the widened band is unbounded for
the outward interval and empty for the inward one, so the child straddles.

A node whose ``A`` or ``t0`` is beyond ``2^125`` in magnitude, whose ``|p| + 255 * s`` reaches
``2^125`` on any axis, whose ``q * s`` can overflow, or whose inverse direction is zero after
flushing on an axis, has every non-empty child straddle. An empty child always misses.

The step ``delta`` comes from the axis with the smallest ``|B|``. ``A`` is rounded to nearest
with at least a 24-bit significand, and ``t_min`` and ``t_max`` are rounded directly to
``delta``. The reference model states ``E`` from exponents alone as
``2^-21 * (2^(eP+1) * 2^(er+1) + 2^(eA+1) + 2^(eB+9)) + 2^-123 * (2^(er+1) + 1)``, rounded up
to a power of two, where ``eX`` is the unbiased exponent of ``X``.

The entry distance of a child that the tile decides as a hit is ``t0`` plus its outward
entry, converted to the 12-bit code and rounded down. Where that sum is not positive, the
code of ``t_min`` rounded down is given instead. The binary32 re-test gives the
largest code not above its exact entry distance.

Tile interface
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - ``gclk``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's spine registers, active low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 6, 6
     - scan, stitched in the layout; ``scan_out`` is low in the RTL
   * - ``ray_valid``, ``ray_ready``
     - in, out
     - 1 each
     - ray write handshake; ``ray_ready`` comes from registers
   * - ``ray_slot``
     - in
     - 1
     - ray slot written
   * - ``ray_data``
     - in
     - 256
     - ray, in the format of Denbigh-BTU interface
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1 each
     - node handshake; ``in_ready`` comes from registers
   * - ``in_gen``, ``in_replay_enable``
     - in
     - 2, 1
     - generation and ``replay_enable`` stamped at dispatch
   * - ``in_data``
     - in
     - 320
     - node
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1 each
     - result handshake, from the tile's result FIFO
   * - ``res_data``, ``res_gen``
     - out
     - 64, 2
     - result in the format of Denbigh-BTU interface, and the node's generation
   * - ``str_valid``, ``str_ready``
     - out, in
     - 1 each
     - straddle entry handshake; ``str_ready`` comes from registers of the top and is high in
       at most every other cycle
   * - ``str_data``
     - out
     - 256
     - straddle entry

A node's ray slot is ray-id bit 0 (``in_data[312]``). Ray writes have a port of their own
and are taken in any cycle in which ``ray_ready`` is high, so they cost no node slot. A ray
write taken at an edge applies to every node of its slot accepted at that edge or later,
and to no node accepted at an earlier edge. ``in_ready`` is high only when ``ray_ready`` is
high, so a ray write offered at an edge where a node is accepted is taken at that edge.
The order between ray writes and nodes is set by the column dispatch in the top.

A node accepted at the edge where ``rst_n`` is first sampled low is dropped, and a result
transferred at that edge is delivered. ``in_ready`` and ``ray_ready`` are cleared by
``rst_n`` and are high after the first edge that samples it high.

A node whose children all resolve gives one tile result. A node with straddling children
gives no tile result. It gives one straddle entry for each straddling child, back to back
in child order, the last with its last flag set. With ``replay_enable`` low no entry is
sent, and the node's result reports straddling children as hits.

.. list-table:: Straddle entry
   :header-rows: 1

   * - Bits
     - Field
   * - 95:0
     - parent origin x, y, z
   * - 119:96
     - exponents x, y, z as in the node
   * - 167:120
     - the child's offsets, in the node's order
   * - 169:168
     - child index
   * - 173:170
     - ray id
   * - 175:174
     - generation
   * - 179:176
     - tag
   * - 183:180
     - hit mask of the children that the tile decided, zero for straddling children
   * - 187:184
     - straddle mask of the node
   * - 188
     - last flag
   * - 236:189
     - distance codes of the node, as in the result
   * - 255:237
     - zero

Latency budget
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - node accepted at the port into the skid buffer, dispatch register, tile input register
     - 2
   * - inside the tile, from its input register to ``res_valid``, second child pair included
     - 12
   * - tile result FIFO to the result port, through the column's result merge
     - 3
   * - total, node accepted to ``resultK_valid``
     - 17
