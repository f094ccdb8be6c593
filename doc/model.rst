Denbigh-BTU models
==================

Two kinds of model stand beside the RTL. A Python reference model computes, for any ray
and node, the binary32 verdicts and distance codes, the tile's reduced-precision
classification for a given ``PLANE_BITS``, and the 64-bit result that the port must
carry. Two Murphi models check the replay protocol: one steps one column of the top
cycle by cycle, the other lets its units exchange messages with any delay. The testbench
checks results against the reference model, and each protocol counterexample below is
one of its directed cases.

Reference model
---------------

``model/btu_ref.py`` needs Python 3.11 and NumPy. Binary32 arithmetic is done in NumPy
``float32``, which rounds to nearest even. The reduced-precision datapath is done in exact
rationals (``fractions.Fraction``), so that the model states the algorithm and no
rounding of the host enters it.

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``reference_child(ray, node, c)``
     - binary32 verdict of child c and its entry distance, as the interface
       specification's reference test defines them
   * - ``reference_code(ray, node, c)``
     - 12-bit distance code of the reference entry, ``12'h7F8`` for a miss
   * - ``tile_node(ray, node, plane_bits)``
     - the tile's verdict (hit, miss or straddle) and distance code for each child
   * - ``node_result(ray, node, plane_bits, replay_enable)``
     - the 64-bit result word of the node
   * - ``order_transfers(loads, packets, nodes)``
     - for each accepted node, the ray, generation and ``replay_enable`` it is tested with
   * - ``pack_ray``, ``unpack_ray``, ``pack_node``, ``unpack_node``, ``pack_result``,
       ``unpack_result``
     - conversion between port words and fields

Binary32 test
~~~~~~~~~~~~~

Every input is flushed before use and every operation result is flushed after it is
rounded, so a result is zero when its rounded value is subnormal. The exponent field is
clamped to 1..254 before the scale is formed. An axis takes no products when its inverse
direction is infinite or ``fl(s * r)`` is infinite.

The distance code is the largest code, ordered by value, whose value is not above the
entry distance. Codes with a zero exponent field other than zero are never produced. A
zero entry of either sign gives ``12'h000``, and a negative entry above ``-2^-126`` gives
``12'h808``. A positive entry at or above ``1.875 * 2^127`` gives ``12'h7F7``.

Reduced-precision test
~~~~~~~~~~~~~~~~~~~~~~

The model follows the design plan's section on the reduced-precision test. Where the plan
leaves a choice open, the model takes the one below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - As modelled
   * - ``A``
     - ``(p - o) * r`` rounded to nearest with a 24-bit significand and no exponent limit;
       a wider significand only tightens the bound
   * - ``B``
     - ``s * r``, exact
   * - error bound ``E``
     - smallest power of two at or above
       ``2^-21 * (2^(eP+1) * 2^(er+1) + 2^(eA+1) + 2^(eB+9)) + 2^-123 * (2^(er+1) + 1)``,
       where ``eX`` is the binary exponent of ``|X|`` and ``P = |p| + 255 * s``;
       ``2^(eA+1) + 2^(eB+9)`` bounds ``max(|A|, |A + 255 * B|)``
   * - step ``delta``
     - ``2^(m - PLANE_BITS)``, with ``2^m`` the smallest power of two at or above
       ``256 * |B|``, taken over the axis with the smallest ``|B|``
   * - ``t0``
     - largest near-plane value ``A`` (``r > 0``) or ``A + 255 * B`` (``r < 0``), rounded
       down to a multiple of ``delta``
   * - plane bounds
     - ``A - t0``, ``B`` and ``E`` on a grid of ``delta/256``, rounded down for ``L`` and
       up for ``U``; the sum is then rounded to ``delta``
   * - ``t_min``, ``t_max``
     - ``t_min - t0`` and ``t_max - t0`` rounded down and up straight to ``delta``
   * - window
     - ``+-2^(PLANE_BITS+1)`` steps; a lower bound above it becomes the top of the window
       and one below it minus infinity, an upper bound below it becomes the bottom and
       one above it plus infinity
   * - flat axis
     - four integer thresholds on ``q`` for ``lo <= o`` and ``o <= hi``, each widened by
       ``w = max(ulp(P)/2, 2^-126)``
   * - node escape
     - every non-empty child straddles when ``P >= 2^125`` on any axis, ``|A| >= 2^125`` or
       ``|t0| >= 2^125``, no axis takes products, or ``r`` is zero after flushing
   * - distance
     - ``t0 + delta * (outward entry)`` rounded down to a code; an escaped straddle
       carries ``12'hFF8`` (minus infinity)

The flat-axis widening differs from the plan, which uses half a unit in the last place of
``P`` alone. When ``fl(p + q * s)`` is subnormal it is flushed to zero without rounding,
and the error can reach ``2^-126``, far above ``ulp(P)/2``. With ``p = -1.5 * 2^-126``,
``s = 2^-126``, ``q_lo = 2`` and ``o = 0`` the reference reads ``lo`` as +0 and the child
inside, while a threshold widened by ``ulp(P)/2`` alone declares it outside, so the tile
misses a child that the reference hits.

The escape at ``P >= 2^125`` covers a sum ``p + q * s`` that overflows, for which the
bound ``E`` does not hold. The plan names only an overflowing ``q * s``.

Node result
~~~~~~~~~~~

Tile hits and misses keep their verdicts and codes. With ``replay_enable`` at 1 every
straddling child takes the reference verdict and the reference code. With
``replay_enable`` at 0 it is reported as a hit with the tile's code. The straddle mask is
the tile's in both cases.

Port order
~~~~~~~~~~

``order_transfers`` applies the interface specification's ordering rules. A node uses the
last ray load of its slot accepted in its own cycle or earlier, and the last
configuration packet to ``ctrl`` accepted in its own cycle or earlier (``replay_enable``
is 1 before any). The slot is taken from the node channel's number and the two low bits of
the node's ray id. The generation it returns is the number of such loads modulo four.

Self-test
---------

``python3 model/test_btu_ref.py`` runs in about 8 seconds and ends with a line
``N passed, N failed``. It checks that the tile is never wrong against the binary32 test
(a tile hit is a reference hit, a tile miss a reference miss, and a tile code is never above
the reference code) on:

* 400 random nodes with rays 10 to 1,000 node widths away, ``PLANE_BITS`` 8 to 16;
* 300 axis-parallel rays, including both signed zeros in the direction;
* 300 nearly axis-parallel rays, with small components from ``2^-30`` to ``2^-8``;
* 300 rays with the origin exactly on a plane of a flat axis;
* 300 small nodes far from the origin (``|p|`` up to ``2^22`` node widths), where the
  rounding of the binary32 planes spans many steps of the window;
* the directed cases of the section on counterexamples.

It also checks hand-worked reference values and codes, the result word with replay on and
off against the reference hit mask, the port order of loads and packets, and the port
formats.

The test fails when the model is broken. Replacing ``E`` by zero makes the small-node test
report a tile hit that the reference misses, and widening the flat-axis thresholds by
``ulp(P)/2`` alone makes the flushed-plane case report a tile miss that the reference hits.

Straddle rate
-------------

The workload places a node of four children at random in a scene, the node's widest
axis one unit wide and its other axes a quarter to one unit. Children split the parent as
a BVH builder would: in 70% of nodes across the two longest axes at 30% to 70% of their
extent, otherwise along the longest axis at three random cuts. Each child then shrinks by
up to a quarter of its cell on each side and is quantized outward, and one node in ten has
an empty fourth child. Node centres are uniform in the cube of plus and minus 1,000 node
widths around the origin. Each ray is aimed at a random point of the parent box enlarged
by half, from the stated distance in a uniformly random direction, with ``t_min`` at zero
and ``t_max`` either ``1e30`` or 0.8 to 1.5 times the distance.

The rate is the share of non-empty children that straddle. Every cell has 15,585
children, so a rate near 0.4% is known to about 0.1% (two standard deviations).

``python3 model/sweep.py --nodes 4000 --radius 1000`` (about 4 minutes):

.. list-table:: Straddle rate of the reference model, nodes up to 1,000 node widths from the origin
   :header-rows: 1

   * - ``PLANE_BITS``
     - 10 widths
     - 30 widths
     - 100 widths
     - 300 widths
     - 1,000 widths
   * - 8
     - 0.88%
     - 0.85%
     - 1.05%
     - 0.99%
     - 1.09%
   * - 9
     - 0.59%
     - 0.58%
     - 0.67%
     - 0.63%
     - 0.71%
   * - 10
     - 0.40%
     - 0.44%
     - 0.50%
     - 0.41%
     - 0.54%
   * - 11
     - 0.30%
     - 0.36%
     - 0.39%
     - 0.35%
     - 0.46%
   * - 12
     - 0.26%
     - 0.33%
     - 0.33%
     - 0.31%
     - 0.44%
   * - 13
     - 0.23%
     - 0.30%
     - 0.33%
     - 0.28%
     - 0.43%
   * - 14
     - 0.22%
     - 0.29%
     - 0.33%
     - 0.26%
     - 0.42%
   * - 15
     - 0.22%
     - 0.29%
     - 0.33%
     - 0.26%
     - 0.41%
   * - 16
     - 0.22%
     - 0.29%
     - 0.33%
     - 0.26%
     - 0.40%

The specification's limit is 0.5%. The tile rounds each plane bound to the step of its
own axis and not to the node step, so its rates differ from the model's. On this workload
(about 780,000 children a run, standard error 0.01 point, in runs of the tile's rounding
whose script is not kept in the repository) the tile at ``PLANE_BITS`` 11
straddles 0.55 to 0.57% of non-empty children at 1,000 widths and 0.45 to 0.50% at 10 to
300 widths. At ``PLANE_BITS`` 12, the delivered width, it straddles 0.09 to 0.15% at every
distance. In the model wider planes gain almost nothing. Above 12 bits its rate is set by
the error bound ``E`` and not by the plane width, because ``E`` grows with ``|p| * |r|``
while the children shrink with the node.

The scene size therefore matters more than the distance. The same sweep with
``--radius 100`` and ``--radius 10000`` gives these worst rates over the five distances.

.. list-table:: Worst straddle rate of the reference model against node position
   :header-rows: 1

   * - ``PLANE_BITS``
     - 100 widths from origin
     - 1,000 widths
     - 10,000 widths
   * - 10
     - 0.29%
     - 0.54%
     - 3.81%
   * - 12
     - 0.21%
     - 0.44%
     - 3.65%
   * - 14
     - 0.16%
     - 0.42%
     - 3.63%

Nodes 10,000 widths from the origin straddle above the replay ceiling of one child in 96,
whatever ``PLANE_BITS`` is. ``E`` as specified is a loose bound: the roundings that it
covers need about ``3 * 2^-24`` of the same terms, and taking it from exponents alone adds
up to a further factor of eight.

Protocol models
---------------

Both models cover one column with two tiles. Each tile holds one ray slot (slot 0 in tile
k, slot 1 in tile k+4), and ray loads go to slot 0 only, because a load of slot 1 behaves
as a mirror image. Two node tags are in flight at most. A node straddles in 0, 1 or 2
children, chosen when it is accepted. Each model checks these properties:

* every accepted node gets exactly one result, and only while it is in flight;
* the result carries the generation and ``replay_enable`` that the port rule gives;
* the tile tests a node against the ray of that generation, and the re-test reads a mirror
  entry that no later load has rewritten and whose write is not still pending;
* the entries of one node reach the re-test together;
* the in-flight counts never overflow or underflow;
* from every reachable state, a state with no node in flight and no ray item waiting is
  reachable (a liveness property, so a wait that nothing can end is an error).

Each model also names situations that a run must reach (cover properties), such as a load
waiting for an old generation, a younger node held behind a waiting load, and straddle
entries of both tiles waiting at the merge. A run that misses one fails.

Cycle model
~~~~~~~~~~~

``model/replay.m`` takes one ``gclk`` cycle per rule. The rule's parameters are the
port inputs of the cycle: a ray-channel transfer (none, load, configuration packet with
``replay_enable`` 0 or 1), a node-channel transfer (none, or a node for a slot with its
straddle count) and ``result_ready``. Inside the cycle the stages are updated from the
result port back to the input ports, so a register that empties in a cycle can be filled in
the same cycle.

.. list-table:: Cycle model state
   :header-rows: 1

   * - State
     - Contents
   * - ray skid buffer
     - 2 entries: load or configuration packet
   * - node skid buffer
     - 2 entries: tag, slot, straddle count, number of older ray items ahead
   * - dispatch register
     - 1 node, with the generation and ``replay_enable`` stamped on entry
   * - ray write register
     - slot and generation of a write for the tile, and a mirror write still pending
   * - slot table
     - generation of each slot, ``ctrl.replay_enable``
   * - in-flight counts
     - one for each ``{slot, generation}``
   * - tile ray
     - generation of the ray that the tile holds
   * - tile input register
     - 1 node for two cycles
   * - tile output stage
     - 1 node with its straddle entries still to send
   * - tile result FIFO
     - 1 result
   * - straddle chain
     - merge grant (held to the last flag) and one chain register
   * - straddle queue
     - 1 entry
   * - re-test
     - the held result, merging or complete
   * - result port
     - 1 result register, and the tile whose result goes first

The model has these stalls and bypasses, and no others:

* The result register takes the re-test's complete result first, then the two tiles'
  FIFOs in turn.
* The re-test pops one entry a cycle and stops while its complete result waits for the
  result register. An entry of another node while a result is being merged is an error.
* The queue takes a push only in a cycle without a pop.
* A tile takes a node every two cycles. The ray write waits while a node is in the tile's
  input register or a node of its slot with an older generation is in the dispatch
  register. A node that enters the tile in the cycle of the write sees the new ray.
* A node moves from the skid buffer to the dispatch register only when no ray item
  accepted before it or in its cycle still waits. It is stamped with the generation and
  ``replay_enable``, and its count is raised, when it moves into the dispatch register.
* The oldest ray item is applied when no node accepted before it is in the skid buffer. A
  load also needs a zero count for the generation it takes and a ray write register that
  is empty after the tile's and the mirror's steps of the cycle, and it loads the
  register. The mirror takes the write in a later cycle without a re-test read.

These are the interface specification's ordering rules, under which a waiting load holds
younger nodes of every slot. The design plan holds only nodes of the load's own slot.
Both models also run with that finer rule (``LOAD_HOLDS_ALL`` false), and it passes too.

A run explores 1,429,584 states in about 100 seconds with two threads, and 1,397,328 with
the finer rule of the plan. Before the ray write register and the stamp at the dispatch
register were modelled, three node tags had not finished after ten minutes, and three tags
with at most one straddle took 348 seconds before the liveness check. The model is
therefore kept at two tags. Two tags cannot fill a tile's result FIFO while its output
stage waits, and cannot fill both tiles' FIFOs at once, so the turn of the tiles at the
result register is never tested by a choice between two waiting results.

Message model
~~~~~~~~~~~~~

``model/messages.m`` has no clock. Each unit is a rule that takes one message from a
channel of two entries whenever it is enabled, so every latency and every order between
units is explored. The units are the traversal, the column dispatch, the ray input, the
two tiles, the straddle merge, the re-test and the result port. A message that the
receiving unit's state does not expect is an error: anything but a ray write or a node at a
tile, an entry of a second node while the re-test merges one, anything but an entry in the
queue, and a result for a node that is not in flight. The mirror keeps a version of each ray, so a
re-test that reads a rewritten entry is caught.

The ray input writes the mirror in a step of its own after the load, and the next load
waits until that step is done. The re-test does not take an entry of the generation whose
mirror write is still pending. This guard stands for timing that the model does not have:
a node needs many cycles from its tile to the re-test, and the pending write waits one
cycle at most, because re-test reads are six cycles apart. Without the guard the model
finds a re-test that reads the entry before the mirror has taken it.

A run explores 14,036,960 states in about 3.5 minutes with two threads, with either rule.
``make model`` runs the self-test, both models with both rules and the three failing
variants below in about 11 minutes.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The models do not contain the other three columns, more than one slot per tile, loads of
the second slot, the tile's 12-cycle latency (the tile is two stages), the re-test's six
cycles a child (one cycle an entry), the registered chain between columns (one register),
a queue deeper than one entry in the cycle model, the data of rays and nodes, resets and
MBIST. The merge grant goes to tile k first. Node
tags are taken lowest first, which the real traversal does not promise.

Counterexamples and testbench cases
-----------------------------------

Each case below was found by a model and is a directed case of the testbench.
``make model`` builds the three failing variants from the passing models and requires
each to fail.

.. list-table::
   :header-rows: 1

   * - Case
     - Model and variant
     - What happens
     - Testbench case
   * - count raised at acceptance
     - cycle model, ``COUNT_AT_ACCEPT``
     - In the first cycle a load of slot 0 and a node of slot 0 are accepted together.
       The node belongs to generation 1, whose count becomes 1. The load waits for that
       count and the node waits for the load. Deadlock after two cycles.
     - load and node of one slot in the same cycle; five loads of one slot back to back
       with nodes between them
   * - every matching node held
     - cycle model, ``HOLD_ALL_MATCHING``
     - A node moves to the dispatch register, and two loads of its slot are accepted after
       it. The first load is applied, and its ray write waits for the older node to leave
       the dispatch register. The node is held because the second load, a matching item,
       waits, and that load waits for the ray write register. Deadlock within four cycles.
       Before the ray write register was modelled, the same variant deadlocked within three
       cycles with one load or one configuration packet.
     - node accepted one cycle before a load of its slot, and before a configuration
       packet, with the tile busy and free
   * - merge releases its grant after each entry
     - message model, ``HOLD_GRANT`` false
     - A node with two straddles in one tile sends its first entry, and the merge then
       forwards the only entry of a node in the other tile. The re-test receives an entry
       of a second node while merging the first.
     - nodes with one to four straddles in both tiles of a column at once
   * - flushed plane on a flat axis
     - reference model
     - ``p = -1.5 * 2^-126``, ``s = 2^-126``, ``q_lo = 2``, ``o = 0``, ``r`` infinite on
       that axis: the reference hits and a band of ``ulp(P)/2`` gives a tile miss
     - this ray and node, with ``replay_enable`` 1 and 0
   * - reference distance of a grazing ray
     - reference model
     - A node one unit wide, 100 units away along x, direction about ``(1, 2^-20, 0)``:
       with ``t0`` at the smallest ``A`` every crossed child straddles, with the latest
       near plane both resolve as hits
     - this ray and node, expecting no straddle

The review cases of an infinite inverse direction with ties on a flat axis (``p = 1024``,
``s = 2^-15``, ``o = 1024 + 2^-13``) and of an overflowing ``A`` (``o = 0``, ``p = -8``,
``s = 2^-3``, ``r = 2^126``) are in the self-test. The first gives hit or straddle for both
children, and the second makes every non-empty child straddle.

Decisions
---------

Writing the models fixed these points, which the specification leaves open.

* A subnormal operation result is flushed after rounding.
* A zero entry of either sign has the code ``12'h000``. Codes with a zero exponent field
  other than zero are never produced.
* A tile hit carries the tile's lower bound. Only a straddling child that the binary32
  re-test decides carries the largest code. An escaped straddle with ``replay_enable`` 0
  carries ``12'hFF8``.
* ``delta`` comes from the axis with the smallest ``|B|``.
* The flat-axis band is ``max(ulp(P)/2, 2^-126)``.
* A node escapes also when ``p + q * s`` can overflow, when no axis takes products, and
  when a flushed inverse direction is zero.
* A node is stamped, and its count raised, when it enters the dispatch register, as in
  the design. A node held by the ordering rule stays in the skid buffer, so the dispatch
  register holds only a node that may go.
* Each buffered node carries the number of ray items accepted before it or in its cycle
  that still wait, and a ray item is applied only when no node with a count of zero
  remains in the skid buffer. A node in the dispatch register is stamped already and does
  not hold a ray item. A ray item accepted in the same cycle as a node counts as older.
  Holding only the nodes of a load's own slot is also free of deadlock, so the
  specification may allow it.
* A load is applied when it enters the ray write register. The write then waits for an
  older node of its slot to leave the dispatch register, and a node that enters the tile
  in the cycle of the write sees the new ray. The tile reads a node's ray before a later
  write to that slot takes effect.
* The mirror takes a load's write after the load is applied, in a cycle without a re-test
  read, and the next load waits for it.
* Tile results that are ready together leave in turn.
* The re-test does not take the next entry while its complete result waits for the
  result port.
