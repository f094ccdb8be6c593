Denbigh-BTU interface
=====================

Denbigh-BTU answers each quantized BVH node with one result that gives, for each of the
node's four children, whether the ray hits the child's box and a lower bound on the entry
distance. Rays are loaded into ray slots ahead of the nodes that use them. All channels
are valid/ready: a transfer happens on a rising edge of ``gclk`` where both ``valid`` and
``ready`` are high. A sender must hold ``valid`` and the data until the transfer happens.
``ready`` may depend on nothing but registers, so it never depends on ``valid``.

Ports
-----

Every port of ``btu_top`` is listed below. Directions are seen from the block.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``gclk``
     - in
     - 1
     -
     - main clock, 1.06 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``gclk`` domain, active low
   * - ``fill_clk``
     - in
     - 1
     -
     - clock of the load-store unit's fill bus, 1.0 GHz
   * - ``fill_rst_n``
     - in
     - 1
     - async
     - reset of the ``fill_clk`` domain, active low
   * - ``tck``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, out
     - 1
     - ``tck``
     - IEEE 1149.1 test access port
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - held high during scan test, low otherwise
   * - ``scan_en``
     - in
     - 1
     - ``gclk``
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 48 each
     - ``gclk``
     - scan chains of the ``gclk`` domain
   * - ``scan_fill_in``, ``scan_fill_out``
     - in, out
     - 1 each
     - ``fill_clk``
     - scan chain of the fill bus stages
   * - ``ray_valid``, ``ray_ready``
     - in, out
     - 1 each
     - ``gclk``
     - ray channel handshake
   * - ``ray_config``
     - in
     - 1
     - ``gclk``
     - high for a configuration packet, low for a ray load
   * - ``ray_id``
     - in
     - 4
     - ``gclk``
     - ray slot of a ray load
   * - ``ray_data``
     - in
     - 256
     - ``gclk``
     - ray, or configuration packet
   * - ``node0_valid`` to ``node3_valid``, ``node0_ready`` to ``node3_ready``
     - in, out
     - 1 each
     - ``gclk``
     - node channel handshakes, channel k serves column k
   * - ``node0_data`` to ``node3_data``
     - in
     - 320 each
     - ``gclk``
     - node
   * - ``result0_valid`` to ``result3_valid``, ``result0_ready`` to ``result3_ready``
     - out, in
     - 1 each
     - ``gclk``
     - result channel handshakes, channel k carries the results of column k
   * - ``result0_data`` to ``result3_data``
     - out
     - 64 each
     - ``gclk``
     - result
   * - ``fill_in``
     - in
     - 288
     - ``fill_clk``
     - fill bus from the west neighbour
   * - ``fill_out``
     - out
     - 288
     - ``fill_clk``
     - fill bus to the east neighbour, ``fill_in`` delayed by two ``fill_clk`` edges

Ray slots
---------

A ray id is four bits, ``{column[1:0], row, slot}``. Column k holds tile k (north row,
``row`` = 0) and tile k+4 (south row, ``row`` = 1), and each tile holds two ray slots.
There are 16 ray slots. Each slot also has a two-bit generation, which advances by one
with every ray load of the slot. The generation is internal: it is not seen at the ports.

Data formats
------------

Floating-point fields are IEEE 754 binary32. Bit 0 is the least significant bit of the
channel's data.

Ray (``ray_data`` when ``ray_config`` is low)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0, 63:32, 95:64
     - origin x, y, z
   * - 127:96, 159:128, 191:160
     - inverse direction x, y, z (``1/d``; infinite where the direction component is zero)
   * - 223:192
     - ``t_min``
   * - 255:224
     - ``t_max``

Node (``nodeK_data``)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0, 63:32, 95:64
     - parent origin ``p`` x, y, z
   * - 103:96, 111:104, 119:112
     - biased exponent ``e`` x, y, z; the axis scale is ``s = 2^(e-127)``
   * - 120+48c+47 : 120+48c
     - child c (0 to 3): ``q_lo_x`` (lowest byte), ``q_hi_x``, ``q_lo_y``, ``q_hi_y``, ``q_lo_z``, ``q_hi_z``, unsigned
   * - 315:312
     - ray id; its column bits must equal the channel number, and the unit uses the channel number
   * - 319:316
     - traversal tag, returned in the result

Child c's box on each axis is ``lo = p + q_lo * s`` and ``hi = p + q_hi * s``.

Result (``resultK_data``)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 12c+11 : 12c
     - entry distance of child c (0 to 3), format below
   * - 51:48
     - hit mask, bit c for child c
   * - 55:52
     - straddle mask: children that the reduced-precision test could not decide
   * - 59:56
     - traversal tag of the node
   * - 63:60
     - ray id of the node

The entry distance is a 12-bit code ``d``. Its value is the binary32 number whose upper
twelve bits are ``d`` and whose lower twenty bits are zero (sign, exponent and three
mantissa bits). For a child that hits, the value is never greater than the binary32 entry
distance of the reference test below. For a straddling child that the binary32 re-test
decides, the code is the largest one with that property. A zero entry distance of either
sign has the code ``12'h000``, and no other code with a zero exponent field is produced. For a child that misses, ``d`` is ``12'h7F8``
(positive infinity).

Configuration packet (``ray_data`` when ``ray_config`` is high; ``ray_id`` is ignored)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - register address
   * - 63:32
     - value

.. list-table:: Configuration registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - ``8'h00``
     - ``ctrl``
     - 0: ``replay_enable``
     - 1
     - 1: straddling children are re-tested in binary32. 0: they are reported as hits, with
       the straddle mask set, and the queue is not used.

Packets to other addresses are accepted and have no effect.

Reference test
--------------

The verdict of every child is that of the binary32 test below. The reduced-precision test
in the tiles decides a child only where its directed rounding proves the same verdict
(Denbigh-BTU design plan, section Reduced-precision test). Every other child straddles and, with
``replay_enable`` set, is re-tested in binary32 by the top. Hit masks therefore equal the
reference test's exactly when ``replay_enable`` is 1.

Every operation rounds to nearest, ties to even. Subnormal inputs and results are read and
written as zero of the same sign. A result counts as subnormal when its correctly rounded value with
gradual underflow is below 2^-126 in magnitude, so a result that rounds up to 2^-126 is
kept. Exponent fields 0 and 255 are read as 1 and 254. For
each axis with scale ``s``, origin ``o`` and inverse direction ``r``:

1. ``lo = fl(p + fl(q_lo * s))`` and ``hi = fl(p + fl(q_hi * s))``.
2. If ``r`` is infinite, or ``fl(s * r)`` overflows, the axis takes no products. Its slab is
   unbounded when ``lo <= o`` and ``o <= hi``, and empty otherwise.
3. Otherwise ``t1 = fl(fl(lo - o) * r)``, ``t2 = fl(fl(hi - o) * r)``, ``near = min(t1, t2)``
   and ``far = max(t1, t2)``.

The child's entry distance is ``max(t_min, near_x, near_y, near_z)`` and its exit distance
``min(t_max, far_x, far_y, far_z)``, taken over the axes that have products. The child hits
when it is not empty, no axis slab is empty and ``entry <= exit``. A child with
``q_lo > q_hi`` on any axis is empty and always misses. Comparisons treat -0 and +0 as
equal. With ``t_min > t_max`` every child misses.

Results are defined for rays whose origin, ``t_min`` and ``t_max`` are finite and whose
inverse direction components are non-zero and not NaN. Any other ray still gets exactly one
result for each node, with unspecified hit mask and distances.

Resolution
----------

The straddle mask is free within one bound: the tiles decide every child that the
reference test decides by a clear margin. Let ``w`` be the smallest ``255 * |fl(s * r)|``
over the axes that take products (the node's shortest extent in distance), and let the
ray and node be near, meaning that on every axis ``|o|``, ``|p|`` and ``|p - o|`` are at
most ``1024 * 255 * s`` of the axis with the smallest ``255 * s``, ``|t_min|`` and
``|t_max|`` are at most ``1024 * w``, and the error bound ``E`` in the reference model's
form, rounded up to a power of two (Denbigh-BTU design plan, section Reduced-precision
test), is below ``w / 64`` on every axis with products. For a near ray and node, a
non-empty child whose axes without products each have ``o`` at least four offset steps
(``4 * s``) inside or outside both planes is never in the straddle mask when its reference
``exit - entry`` is above ``w / 16`` (a clear hit), or below ``-w / 16`` (a clear miss), or
when an axis without products has ``o`` at least four offset steps outside a plane (a
clear miss). The tile's rounding and error bound must fit inside this margin for near
rays, so a wider straddle band shows a fault. A child of a near ray and node that the
tiles decide as a hit, with a reference entry above ``w / 16``, has an entry distance of at
least the reference entry less ``w / 16``, rounded down to a code, except on nodes where the
exponents of ``|s * r|`` of two axes with products differ by 6 or more. An empty child is
never in the straddle mask, for any ray.

The rule leaves out every node on which the tile escapes (Tile, section Escape), even when
it is near. These are the nodes where, on any axis, ``r`` is zero after flushing, ``|p|`` or
``|o|`` is ``2^124`` or more or ``s`` is ``2^117`` or more, and the nodes where, on an axis
with products, ``A`` has an exponent of 123 or more or ``s * r`` has one of 116 or more.
Here ``A`` is the parent box's near plane, ``(p - o) * r`` for a positive ``r`` and
``(p + 255 * s - o) * r`` for a negative ``r``.

Ordering rules
--------------

Order is defined at acceptance. A ray load or configuration packet accepted in cycle t
applies to every node accepted in cycle t or later, and to no node accepted earlier. This
holds across all four node channels.

* A ray load and a node for the same slot in the same cycle: the node is tested against
  the new ray.
* A node accepted one or more cycles before a ray load of its slot is tested against the old
  ray, even if it is still waiting in the node channel's buffers when the load arrives.
* A configuration packet applies in the same way to every node on every channel.
* Results leave in any order. The ray id and tag identify them. Every accepted node gets
  exactly one result.
* Nodes with the same ray id and tag may be in flight together. Their results carry the
  same id and tag and leave in any order.
* Within one column, a result of the FP32 re-test leaves ahead of tile results that are
  ready with it. Results of tile k and tile k+4 that are ready together leave in turn:
  the tile whose result left last goes second. The order is otherwise free.

Internally, the column dispatch is the one point where the order is kept. Nodes accepted
before a waiting ray load or configuration packet dispatch first, with the old ray and
setting. Nodes of the load's slot accepted with it or after it wait until it is applied,
and a configuration packet holds every node accepted with it or after it. Nodes of other
slots pass a waiting load. A slot's generation
advances when its ray load is applied, and every node is stamped with its slot's
generation and ``replay_enable`` at dispatch.

Each ``{ray id, generation}`` pair has an in-flight count that rises when a node is
dispatched with that generation and falls when the node's result is transferred at its
port. A ray load is applied only when the count of the generation it is about to take is
zero. The load waits otherwise, and so does every node of its slot accepted with it or
after it. Such a wait ends as soon as the four-generation-old nodes of that slot have left,
which needs no node accepted later.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - straddle queue (one port)
     - push from the straddle chain, pop by the re-test
     - pop first; the push waits one cycle
   * - ray mirror (one port)
     - ray write by a ray load, read by the re-test
     - read first; the write waits in the ray write register
   * - result channel k
     - re-test result, tile k result, tile k+4 result
     - re-test first, then the two tiles in turn
   * - ray write to a tile
     - ray write, nodes of the same slot
     - in acceptance order; nodes of other slots pass
   * - straddle chain merges
     - entries of two tiles or columns
     - a grant is held until the entry with the last flag
   * - re-test
     - straddling children of every column
     - in queue order, and a result that waits for its result channel holds the results of
       other columns behind it

Throughput and latency
----------------------

A tile accepts one node every two cycles and tests two children a cycle. Sixteen box tests
a cycle need node traffic that alternates between the two tiles of every column, and about
72 nodes in flight, which is about five independent nodes per ray over the 16 slots. A
traversal with one node per ray in flight reaches about 3.6 box tests a cycle.

A node accepted in cycle t whose children all resolve in the tile, with no other traffic
in its column, gives its result with ``resultK_valid`` high in cycle t+17 at the latest.

The FP32 re-test takes six cycles a child, so the sustained rate falls below 16 when more
than one child in 96 straddles.

Resets
------

Each clock domain has its own reset, and a reset of one domain leaves the others running.

``rst_n`` is synchronized to ``gclk`` for both edges and must stay low for at least two
``gclk`` cycles. Edges are counted from the first rising edge of ``gclk`` at which the
synchronizer samples the new level of ``rst_n`` (edge 1). After ``rst_n`` falls,
``ray_ready``, every ``nodeK_ready`` and every ``resultK_valid`` are low after edge 3, so edge
3 is the last at which a transfer can happen. The top's logic is reset at edge 4 and the
tiles at edge 5. After ``rst_n`` rises, the top's logic runs from edge 4 and the tiles from
edge 5, and the ready signals are high after edge 4, so the first transfer can happen at
edge 5. Every node in flight is dropped, and gets no result. Ray slots,
generations, counts, ``ctrl`` and both SRAM contents are cleared or made invalid, so rays
must be loaded again. A node of a slot not loaded since reset reports its straddling
children as hits with the straddle mask set, as with ``replay_enable`` low. A transfer offered in the first cycle that the ready signals are
high is accepted.

``fill_rst_n`` has no effect inside the block. The fill stages hold no state, so they
have no reset, and the load-store unit's own idle values flush them during its reset. A fill
word driven in the first ``fill_clk`` cycle after that reset ends is delivered two edges
later, like any other.

``trst_n`` resets the TAP controller to Test-Logic-Reset asynchronously, with its
instruction register at IDCODE, and clears the MBIST start level and the held MBIST
status. A run that is going when ``trst_n`` arrives finishes, and its status is captured
when ``done`` rises after ``trst_n`` has ended. Only a ``done`` that is already high at the
output of its ``tck`` synchronizer when ``trst_n`` ends is not copied again. ``trst_n`` must
be pulsed at power-up, because a TMS reset leaves the start level as it is.

Test access port
----------------

The TAP follows IEEE 1149.1 with a four-bit instruction register. The block has no chip
pins, so it has no boundary-scan register, and EXTEST and SAMPLE/PRELOAD select BYPASS.
The instruction and the start level are updated on the rising edge of ``tck`` that leaves
Update-IR or Update-DR, not on the falling edge in those states as the standard has it. At
the ports this only makes the start level change half a ``tck`` cycle later.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``4'b0000``
     - EXTEST
     - BYPASS
   * - ``4'b0001``
     - IDCODE
     - 32 bits, ``32'h0B7D_0001``
   * - ``4'b0010``
     - SAMPLE/PRELOAD
     - BYPASS
   * - ``4'b1000``
     - MBIST_CTRL
     - 1 bit, the start level, written at Update-DR
   * - ``4'b1001``
     - MBIST_STATUS
     - 16 bits, read-only, captured at Capture-DR
   * - ``4'b1111`` and all others
     - BYPASS
     - 1 bit

.. list-table:: MBIST status
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - done
   * - 1
     - ray mirror failed
   * - 2
     - straddle queue failed
   * - 3
     - work in flight was discarded at entry
   * - 9:4
     - first failing address, zero when no SRAM failed
   * - 10
     - first failing SRAM: 0 for the ray mirror, 1 for the straddle queue, zero when no
       SRAM failed
   * - 15:11
     - zero

MBIST
-----

A rising edge of the start level, synchronized to ``gclk``, starts MBIST. Counting edges as for
``rst_n`` (edge 1 is the first ``gclk`` edge at which the synchronizer samples the high start
level), ``ray_ready`` and every ``nodeK_ready`` are low after edge 3, so edge 3 is the last
at which a transfer can happen. The start level
must be written low and then high again to start another run, and a start level that is
already high when ``rst_n`` ends starts nothing. Counting the start level's edges as above
and those of the rise of ``rst_n`` as in Resets, the start level counts as already high
when its edge 1 is at or before edge 1 of the rise of ``rst_n``. A start level whose
edge 1 is edge 2 of the rise of ``rst_n`` closes ``ray_ready`` and every ``nodeK_ready``
at edge 4 of that rise, where they would open after reset. The closing takes precedence,
so they stay low. On entry ``ray_ready`` and every ``nodeK_ready`` fall. Work in flight
may finish for 256 cycles, after which what remains is discarded and status bit 3 is
set. Results offered in those 256 cycles follow the normal rules, and a result held back
by ``resultK_ready`` past them is dropped. MBIST then runs
March C- over both SRAMs, with a solid and then a checkerboard background, one SRAM after
the other. When it ends, ``done`` is synchronized to ``tck`` and the status is copied into
``tck``-domain registers, which hold it until the next start or ``trst_n``. The ``gclk``
domain stays closed after MBIST until the next ``rst_n``, because both SRAMs then hold test
patterns. ``rst_n`` during MBIST stops it. The held status was cleared when that run
started, so it then reads not done. ``rst_n`` after ``done`` leaves the held status as it is.
