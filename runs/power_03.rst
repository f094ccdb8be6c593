Power 03: ray loads on slots that no node uses
==============================================

The virus of Release 1.5 offered a ray load in every cycle, onto every slot in turn. The
re-test reads the ray mirror one cycle in six, and in that cycle the ray write register
cannot be freed, so with a load offered in every cycle one was always waiting, and a load
waiting for its slot's in-flight count waited longer. A load that waits holds the nodes of its own slot
(Top-level control, section Ordering), and every slot carried nodes, so over the bench's
window of 1,200 cycles the channels accepted 0.94 to 0.98 nodes a cycle. The vectors'
window of weighted switching (cycles 148 to 347) lay before the first of those waits, so
the specification's "every tile busy" held there by chance and was not checked.

Check
-----

``make check-virus-channels`` reads ``nodeK_valid`` and ``nodeK_ready`` before every rising
edge of ``gclk`` in the virus's window from the virus's dump, and fails unless every
channel transfers a node at every edge. On the routed netlists of Release 1.5 the vectors
of Release 1.5 pass it over their own window (200 of 200 edges on every channel) and fail
it over 1000.000 to 1188.680 ns of their run, inside the bench's window::

    channel_accept: channel 0 (node0_valid, node0_ready) accepted a node at 194 of 200 rising edges of gclk (0.970 a cycle), 0 unknown
    channel_accept: channel 1 (node1_valid, node1_ready) accepted a node at 187 of 200 rising edges of gclk (0.935 a cycle), 0 unknown
    channel_accept: channel 2 (node2_valid, node2_ready) accepted a node at 197 of 200 rising edges of gclk (0.985 a cycle), 0 unknown
    channel_accept: channel 3 (node3_valid, node3_ready) accepted a node at 181 of 200 rising edges of gclk (0.905 a cycle), 0 unknown
    channel_accept: FAIL, channel 3 accepts no node at 19 edges, the first at 1010.552 ns

Fix
---

The ray stream loads only slots 3, 7, 11 and 15 (``{k, 1, 1}``), which no node uses, so a
waiting load holds nothing. The nodes of row 1 are all of ``{k, 1, 0}``, and those of row
0 of ``{k, 0, 1}`` or of both row 0 slots in turn. One node in 24 of each channel is an
escape node of ``{k, 0, 0}``, which gives replay one straddling child every six cycles,
its ceiling. The bench reads the loaded slots from the node file's header
(``+ray_slots=8888``), so sign-off's run takes them without plusargs. ``make
virus-vectors`` on the routed netlists of Release 1.5 ran five candidates, every one at
1.000 nodes a cycle on every channel, and kept ``paired_alternating`` (Power checks,
section Virus vectors). A sixth candidate, whose own children straddled, held 0.951 to
0.976 and was dropped.

With four loaded slots the tiles of row 1 test every node against one ray. Two more
candidates load slot 3 (``{0, 1, 1}``) alone, in every cycle, so that every tile but
``u_tile_4`` alternates its nodes between both of its slots, and each round of slot 3 is
the complement of the last (``+ray_slots=0008``). Both held 1.000 nodes a cycle on every
channel, and ``paired_one_slot`` reached 408,628 a cycle in its worst window, 6.0% above
``paired_alternating``, so the pick of all seven kept it. The five earlier candidates
generate the same files as before, so their runs served that pick.

Figures
-------

.. list-table:: Routed netlists of Release 1.5, and of Release 1.6 for the last column
   :header-rows: 1

   * - Figure
     - vectors of Release 1.5 (``paired``)
     - ``paired_alternating``
     - present vectors (``paired_one_slot``)
   * - worst 200-cycle window of weighted switching, per cycle
     - 417,936 (cycles 148 to 347)
     - 385,557 (cycles 1076 to 1275)
     - 408,628 (cycles 932 to 1131)
   * - nodes accepted per cycle, channels 0 to 3, bench's 1,200 cycles
     - 0.963, 0.967, 0.978, 0.943
     - 1.000 on every channel
     - 1.000 on every channel
   * - ``check-virus-channels`` over the chosen window
     - 200 of 200 edges on every channel
     - 200 of 200 edges on every channel
     - 200 of 200 edges on every channel
   * - ray channel stalled, bench's 1,200 cycles
     - 271 cycles
     - 200 cycles
     - 200 cycles
   * - replay, bench's 1,200 cycles
     - 0.167 a cycle
     - 0.167 a cycle
     - 0.167 a cycle
   * - mirror, queue enabled in the window (``check-virus-sram``)
     - 200, 68 of 200 edges
     - 200, 67 of 200 edges
     - 200, 67 of 200 edges
   * - virus in its window, over sustained (``check-virus-ratio``)
     - 259.0 mW, 1.482
     - 245.4 mW, 1.404
     - 255.5 mW, 1.462
   * - each tile instance in the window
     - 24.50 to 24.73 mW
     - row 0 24.14 to 24.31 mW, row 1 22.01 to 22.06 mW
     - ``u_tile_4`` 22.61 mW, the others 24.23 to 24.84 mW

The figures of the vectors of Release 1.5 for the queue, the ratio and the tile instances
come from the release run of Release 1.5, those of ``paired_alternating`` from runs on the
routed netlists of Release 1.5, and those of the present vectors, but for the weighted
switching, from the release run of Release 1.6, whose top differs from that of Release 1.5
by its ECO stage (Top back end 15). With ``paired_alternating`` each tile of row 1
tested every node against one ray and drew about 2.1 mW less than a tile of row 0. The
present vectors leave only ``u_tile_4`` so, and the virus draws 3.5 mW less than the
vectors of Release 1.5 in its window, with the sustained power unchanged (174.8 mW). The
drops of both levels, the drop sum and the drop maps of Release 1.6 are taken on the
present vectors.
