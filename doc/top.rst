Top-level control
=================

The top of Denbigh-BTU takes rays and nodes at its ports, dispatches them to the eight
tiles, counts the nodes in flight for each ray generation and merges the tile and
re-test results onto the four result channels. It also holds the reset spine and the two
fill bus stages. The straddle path, the ray mirror and the re-test are described in
Straddle path and binary32 re-test.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Function
   * - ``btu_ray_input``
     - 1
     - ray skid buffer, configuration register, slot generations, ray write register and
       mirror writes
   * - ``btu_node_input``
     - 4, one per column
     - node skid buffer and dispatch register of column k, feeding tiles k and k+4, and
       copies of those tiles' ``ray_ready``
   * - ``btu_inflight_counts``
     - 1
     - 64 counts of 7 bits, one per ray id and generation
   * - ``btu_result_merge``
     - 4, one per column
     - result buffer per tile, priority merge and output stage of result channel k
   * - ``btu_skid_buffer``
     - 13
     - buffer of two entries (three in the result merge) whose ``ready`` comes from a
       register
   * - ``btu_reset_sync``
     - 1
     - two-flop synchronizer of ``rst_n``, bypassed by ``test_mode``
   * - ``btu_fill_stage``
     - 2
     - 288-bit register on ``fill_clk``

Every wide register (buffer entries, dispatch registers, the ray write register, output
registers) is clocked through its own ``btu_clock_gate``, whose test enable is
``scan_en``. Control flops reset synchronously. Data registers have no reset and are
qualified by their valid flags.

Node dispatch
-------------

A node accepted on channel k is written into that channel's skid buffer together with a
two-bit stamp. From the head of the skid buffer it moves into the column's dispatch
register, where it is stamped with its slot's generation and ``replay_enable`` and its
in-flight count rises. A valid register for each of the two tiles drives ``in_valid`` of
tile k when bit 1 of the ray id (the row) is 0 and of tile k+4 when it is 1, so the tiles'
``in_valid`` pins carry no logic. The column bits of the ray id are not read, because the
channel gives the column. A node waits in the dispatch register until its tile raises
``in_ready``, and the channel stalls behind it.

Ray loads do not pass through the dispatch register. The ray input keeps one ray write
register for the whole array, with a valid for each tile, and drives the ray port of
every tile from it along the spine. The same register writes the mirror. A tile takes
the write at any edge at which its ``ray_ready`` is high, so a load costs no node slot.

Each node input keeps a copy of the ``ray_ready`` register of its two tiles. The tile
manual states the rule: ``ray_ready`` is low exactly in the cycle after the tile takes a
node while the node before it is still in stage 0. The copy follows it from the node
handshakes that the dispatch register sees and from the tile's own reset. The ray input
reads the copies to know that the register empties at this edge, because a tile's own
``ray_ready`` reaches the centre of the spine too late to release a node in the same
cycle. An assertion in ``btu_top`` compares each copy with the tile's register while the
ports are open.

A slot that has not been loaded since reset has no mirror entry. Its nodes are dispatched
with ``replay_enable`` low, so their straddling children are reported as hits and the
re-test never reads a mirror address that was not written since reset.

Ordering
--------

The ray input counts the ray items (loads and configuration packets) that it accepts and
those that it applies, modulo four. A node is stamped with the accepted count, including
a ray item accepted in the same cycle, so a node and a load accepted together count as
younger than the load. At most two ray items wait in the ray skid buffer, so a stamp is
never more than two ahead of the applied count and two bits suffice. A small table,
written at acceptance and indexed by the count, keeps the kind and ray id of each waiting
item.

A node whose stamp equals the applied count is older than every waiting item. A node one
ahead is younger than the first waiting item, and a node two ahead is younger than both.
A load waits only for the older nodes of its own column, so a node of another column can
still wait in its skid buffer when the load is applied. That node is then one behind the
applied count, which two bits show as three ahead, and it is older than every waiting
item. No load is applied while any skid buffer head is behind, so no node falls two
behind, where it would read as two ahead.

.. list-table::
   :header-rows: 1

   * - Step
     - Condition
   * - node moves from its skid buffer into dispatch
     - the dispatch register is free after this edge, and no waiting item that is older than
       the node is a configuration packet or a load of the node's slot, unless it is a load
       applied in this cycle
   * - configuration packet is applied
     - no skid buffer head is older than the packet
   * - ray load is applied: generation advanced, ray write register loaded, skid buffer
       popped
     - the head of its column's skid buffer is not older than the load, no skid buffer head
       is behind, the count of ``{ray id, generation + 1}`` is zero, and the ray write
       register is free after this edge
   * - ray write register is free after this edge
     - its tile takes its write at this edge or has taken it, and the mirror takes the
       write at this edge or has taken it
   * - tile takes the ray write
     - ``ray_ready`` is high and the node that was in the column's dispatch register when
       the load was applied, if it is of the load's slot, has left
   * - mirror takes the write
     - the re-test does not read the mirror in this cycle

A load therefore holds only the younger nodes of its own slot, and a configuration packet
holds every younger node on every channel. Nodes of other slots pass a waiting load, also
in its own column. The head of each node skid buffer is its oldest entry, so the load
condition means that every node of the column accepted before the load has already been
stamped. A node that is held in a dispatch register behind a busy tile has already been
stamped with the old generation, so it never blocks a later load of its ray through the
counts.

Order at the tile follows from the table. The tile applies a ray write to every node
accepted at the write's edge or later, and its ``in_ready`` is high only when its
``ray_ready`` is:

* An older node of the slot that is still in the dispatch register when the load is
  applied keeps the write off the tile's ray port, so the tile takes that node at an
  earlier edge than the write and the node keeps the old ray. An older node in the skid
  buffer cannot exist, because the load waits for the column's skid buffer head.
* A younger node of the slot is released in the cycle in which the load is applied. It
  enters the dispatch register at that edge at the earliest, when the write enters its
  register, or when the older node leaves. From then on the write and the node are
  offered to the tile together, and the tile takes the write at the node's edge or
  earlier, so the node sees the new ray.

The generation and ``loaded`` flag that the dispatch registers read already include a
load applied in the same cycle, so a node released by the load is stamped with the new
generation. A node held by a configuration packet moves one cycle after the packet is
applied, so it reads the new ``replay_enable``. A node of the load's slot that is in the
dispatch register when the load is applied, and does not leave at that edge, is older than
the write. A flag beside the dispatch register is set for it and cleared when it leaves,
and while the flag is set the column holds ``ray_valid`` of the tile low and the ray input
counts the write as not taken. Both read the flag, a register, so the tile's ``ray_valid``
passes one gate after the ray write register.

The mirror takes the write from the register in the cycle after the load at the
earliest, or one cycle later when the re-test reads in that cycle. Re-test reads are six
cycles apart, and a node of the new generation passes its tile before it can straddle, so
the mirror always holds the ray before the re-test reads it.

The count test uses one registered flag per slot that is set when the count of the
slot's next generation is zero. When a load advances a slot, the flag is loaded from the
count of the generation after the new one, so it never describes a generation that the
slot no longer holds. Counts fall one cycle after the result transfer at the port. Both
delays only make a load wait longer.

A ray load costs no node slot. A load is applied in the cycle after its acceptance when
the ray write register is free after that edge, which includes a register whose write the
tile and the mirror take at that edge, so loads in consecutive cycles are applied in
consecutive cycles. A node of the load's slot accepted with it is then dispatched as early
as it would be without the load. A load that waits for its count, for older nodes of its
column or for the ray write register holds only the nodes of its slot while it waits.

In-flight counts
----------------

A count rises when a node enters a dispatch register and falls when its result is
transferred at its result port, so it covers the tiles, the straddle path, the queue, the
re-test and the result merge. Each count changes by at most one in each direction per
cycle, because only its own column dispatches and retires nodes of its ray ids. Seven bits
hold 127 nodes of one ray generation. The counts have no overflow check, so the tile, the
straddle path, the queue and the result merge together must hold fewer than 128 nodes of
one slot.

``inflight_empty``, which the memory test waits for, is high when every count is zero and
the ray skid buffer, the ray write register (for the tiles and the mirror), every node
skid buffer and every dispatch register are empty.

Result merge
------------

Each column has a four-entry result buffer for each of its two tiles. A tile's
``res_ready`` is high when its buffer is not full, so it comes from a register. One result
a cycle moves into the output stage: the re-test's result first, and otherwise a result
of tile k or tile k+4, the two tiles in turn when both buffers hold one. The output stage
has a spare register, so the upstream side sees a registered ``space`` flag and
``resultK_data`` comes straight from flops. The in-flight count of the result's ray id and
generation falls when ``resultK_valid`` and ``resultK_ready`` are both high.

A result channel carries exactly the rate of its two tiles, one result a cycle. A
re-test result therefore takes a cycle that the tiles' results need, and the backlog it
leaves is cleared only by a gap, the cycle in which a straddling node of the column sends
its straddle entries instead of a result. That gap comes before its own re-test result,
so the backlog of a column never exceeds the largest number of its straddling nodes that
have left their tile at one time without their re-test result in the output stage. Three
entries hold that backlog at the ceiling. A buffer's ``res_ready`` is its registered full
flag, so a full buffer refuses the tile's push in the cycle after the merge pops it; the
fourth entry keeps the buffer from being full when that happens, so that no node slot is
lost at the ceiling however long the burst (``make check-result-ceiling``; design review
T3). With three entries the check lost one node slot from the seventh straddling node of
a burst on.

.. list-table:: Buffer size
   :header-rows: 1

   * - Quantity
     - Value
   * - gap to re-test result in the output stage, one straddling child, idle re-test
     - 31 cycles (30 to ``rp_valid``, one to the output stage)
   * - re-test ceiling
     - one child every six cycles
   * - straddling nodes of one column between gap and result, at the ceiling
     - ceil(31 / 6) = 6
   * - backlog of each tile, with the tiles taken in turn
     - 3
   * - entries per tile buffer
     - 4: the backlog of 3, and one for the cycle after a full buffer's pop, in which its
       registered ``res_ready`` is still low

A tile's store holds every node from acceptance to its result, seven of its eight entries
in steady traffic, and one spare entry absorbs one cycle of delay at its head. Taking the
tiles in turn splits the backlog evenly, so each buffer holds a share of three with one
entry to spare. A fixed order would leave the whole backlog with tile k+4, which would
then need six entries. The backlog is held in the top because an entry of 66 bits here
costs far less than an entry of the tile's store, which holds a whole node, and the store
keeps its eight entries.

Above the ceiling, or when a node with several straddling children waits at the head of a
tile's store for the straddle chain, a tile can still stop. The chain passes the entries
of one node one every two cycles, and nodes with one straddling child from one tile one
every three cycles.

Latency
-------

Cycle counts are given in rising edges of ``gclk`` after the edge at which the node is
accepted (edge 0), with no other traffic in the column.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register that takes the node or its result
   * - 0
     - node skid buffer
   * - 1
     - dispatch register
   * - 2
     - tile input register
   * - 14
     - tile result FIFO (``res_valid`` high after this edge)
   * - 15
     - result buffer of the result merge
   * - 16
     - output stage (``resultK_valid`` high after this edge)

``resultK_valid`` is high from edge 16, and the earliest transfer is at edge 17. The
merge uses two of the three cycles that the latency budget allows it. A node accepted in
the same cycle as a load of its slot leaves dispatch at the edge that applies the load,
so it keeps the same latency.

Resets
------

``rst_n`` passes through the two-flop synchronizer to give the synchronized reset. The
first spine register, loaded from the synchronized reset and the memory test's discard,
resets the top's datapath and the replay path. A second spine register, one copy per
tile, resets the tiles. The memory test engine takes the synchronized reset without the
discard. A port register, loaded from the synchronized reset, the discard and the first
spine register, gates ``ray_ready``, every ``nodeK_ready`` and every ``resultK_valid``.

Edges are counted from the first rising edge of ``gclk`` at which the synchronizer samples
the new level of ``rst_n`` (edge 1).

.. list-table::
   :header-rows: 1

   * - Edge
     - After ``rst_n`` falls
     - After ``rst_n`` rises
   * - 2
     - synchronized reset low
     - synchronized reset high
   * - 3
     - last edge at which a port transfer can happen; ports closed after it; datapath
       reset asserted
     - datapath reset released, datapath runs from edge 4
   * - 4
     - datapath flops reset; tile reset asserted
     - tile reset released, tiles run from edge 5; ports open after it
   * - 5
     - tile flops reset
     - first edge at which a port transfer can happen

The ports therefore close one edge before the logic behind them is reset and open one
edge after the tiles leave reset. ``rst_n`` must stay low for at least two ``gclk`` cycles
to be seen. With ``test_mode`` high the synchronizer is bypassed and the spine follows
``rst_n`` directly, so that scan capture controls the reset.

Memory test
-----------

``ray_ready`` and every ``nodeK_ready`` fall at the edge at which ``mbist_active`` rises,
without waiting for the port register, so ``inflight_empty`` is final from that edge. Results continue to leave. When the engine
raises ``mbist_discard``, the port register closes ``resultK_valid`` one edge later, the
datapath and replay path are reset from the edge after that and the tiles one edge later
again. Both signals stay high until the next ``rst_n``, so the ``gclk`` domain stays
closed after the test.

Fill bus and scan
-----------------

The fill bus passes through two 288-bit registers on ``fill_clk`` with no reset and no
connection to ``gclk`` logic. ``fill_rst_n`` has no load in the block, because a
synchronized reset would hold the stages two more ``fill_clk`` edges and lose the first
word after the load-store unit's reset.

``scan_in[6t+j]`` drives chain j of tile t and ``scan_out[6t+j]`` comes from it. The top's
own flops and the fill stages are joined to these chains and to ``scan_fill_in`` and
``scan_fill_out`` in the layout. In the RTL ``scan_fill_out`` is held low.
