Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone, a
second time later on the same basis, and a third time after the changes to ray-load
dispatch, result order, the tile's coarse frame and the north pins (rows T1 to T6). Each row gives a case that fails on the plan as first
written, its severity, the fix now in the specification, and the test or run that covers
it. Bench runs are named by their plusarg (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ray load overtakes an older node of its slot that waits in dispatch, so the node
       is tested against the new ray while its straddle entry names the old generation. A
       load or configuration packet waiting in the ray skid buffer is overtaken by later
       nodes in the same way.
     - high
     - Order is defined at acceptance. Ray writes reach a tile through its column's
       dispatch in acceptance order with the nodes, and nodes are stamped with generation
       and ``replay_enable`` at dispatch.
     - ``order``; replay protocol model
   * - R2
     - Two straddling children of one node, interleaved in the queue with an entry of the
       other tile, give two incomplete results.
     - high
     - Entries carry the straddle mask and a last flag and are sent back to back. Every
       merge holds its grant until the last flag, and the re-test sends one merged result.
     - ``straddle``; replay protocol model
   * - R3
     - Reduced precision on the absolute distance straddles 2.6% of children at 100 node
       widths with 12 bits, which caps the rate near 6.5 tests a cycle.
     - high
     - The reduced datapath works relative to a per-node reference ``t0`` in steps of the
       node's shortest extent.
     - straddle-rate sweep of the reference model; ``sustained`` prints its straddle rate
   * - R4
     - Sixteen tests a cycle need about 72 nodes in flight, five per ray. A traversal with
       one node per ray in flight reaches about 3.6.
     - high
     - None in the design, because two rays per tile are fixed. The interface
       specification states the condition, and ``sustained`` issues independent nodes.
     - ``sustained`` (nodes in flight); ``latency``
   * - R5
     - An infinite inverse direction makes the tile form ``0 * inf`` or ``-inf + inf`` and
       report hits that binary32 misses.
     - high
     - Such an axis, or one whose ``s * r`` overflows, takes no products in either path.
       Its slab is unbounded when ``lo <= o <= hi`` and empty otherwise.
     - ``special``; reference model self-test
   * - R6
     - Slot reuse counted only queued entries, so a fifth load reuses generation 0 while
       a node of generation 0 is still in a tile.
     - high
     - Counts for each ``{ray id, generation}`` run until the node's result leaves its
       port.
     - ``reuse``; replay protocol model
   * - R7
     - MBIST restarts after ``rst_n`` while the TAP holds its instruction. ``rst_n`` during
       a status read reports a failed SRAM as passed. A drain with result ready held low
       never ends.
     - medium
     - Start on a rising edge of the synchronized start level, status held in
       ``tck``-domain registers until the next start or ``trst_n``, a bounded drain that
       discards and reports, asynchronous TAP reset.
     - ``mbist``
   * - R8
     - ``rst_n`` falling just before an edge resets the skid flops while a registered ready
       is still high, so a port accepts into logic in reset.
     - medium
     - Resets synchronized on both edges, ready and result valid from a registered copy of
       the reset.
     - ``resets``; four-state reset check
   * - R9
     - SRAM timing taken from its typical view plus 10%, while the kit's cells are 1.39 to
       1.47 times slower at SS, and hold buffers overestimated.
     - medium
     - SRAM arcs derated by the kit's TT-to-SS and TT-to-FF ratios, ``rd_out`` registered
       at the pin edge, one hold buffer budgeted per input.
     - placed and signed-off timing of the queue, mirror and MBIST paths at SS and FF
   * - R10
     - A 10 um fill-bus band without an M6 strap feeds each tile M5 strap from one side,
       which neither level's drop analysis sees.
     - high
     - Signal sub-bands between M6 and M7 straps, an M6 landing on every tile M5 strap at
       least every 5.4 um, and the tile's own drop analysed with supplies only at those
       landings.
     - tile sign-off with the landing points as supply sources; the per-instance drop sum
   * - S1
     - A ray load and a node of its slot accepted in the same cycle: with counts raised at
       acceptance, the count of the load's new generation is above zero, so the load waits
       for the node and the node waits in dispatch for the load.
     - high
     - Counts rise at dispatch, when the generation is stamped, and fall at the result
       port. A load advances the generation only after all older nodes of its slot have
       dispatched.
     - ``order``; replay protocol model, which shows the deadlock with counts raised at
       acceptance
   * - S2
     - A node waits in dispatch for a busy tile when a load of its slot is accepted. With
       every matching node held, the load waits for the node and the node for the load. A
       configuration packet does the same to every column.
     - high
     - Buffered nodes are marked older or younger than the waiting load or packet. Only
       younger ones are held, and the load or packet is applied after the older ones have
       dispatched with the old ray and setting.
     - ``order``; replay protocol model, which shows the deadlock with all matching nodes
       held
   * - S3
     - One threshold per axis without products: with ``p = 1024``, scale ``2^-15`` and
       ``o = 1024 + 2^-13``, binary32 gives ``lo <= o`` for ``q_lo <= 5`` and ``hi >= o``
       for ``q_hi >= 3``, so children (5, 20) and (0, 3) both hit, but any single threshold
       loses one of them as a final miss.
     - high
     - Two thresholds on ``q``, each widened by the rounding bound of ``fl(p + q * s)``. A
       child inside the band straddles and is re-tested.
     - ``special``; reference model self-test
   * - S4
     - ``t0`` at the smallest ``A``: a node 1 unit wide and 100 units away along x, with a
       ray direction of about (1, 2^-20, 0), gets ``t0`` near -524,288, so every crossed
       child straddles and the rate falls to 4 tests in 6 cycles.
     - medium
     - ``t0`` is the parent box's latest near plane and the step follows the shortest
       axis extent. Out-of-range planes saturate conservatively for each bound.
     - ``special``; reference model self-test
   * - S5
     - A synchronized ``fill_rst_n`` keeps the fill stages in reset for two ``fill_clk``
       edges after the load-store unit leaves reset, so its first fill word is lost.
     - medium
     - The fill stages have no reset, since they hold no state.
     - ``resets``
   * - S6
     - ``A = (p - o) * r`` overflows (``o = 0``, ``p = -8``, scale ``2^-3``,
       ``r = 2^126``) although ``s * r`` does not, and the tile loses all distance
       information.
     - high
     - A node whose ``A`` or ``t0`` is beyond ``2^125`` in magnitude, or whose ``q * s``
       can overflow, has every non-empty child straddle.
     - ``special``; reference model self-test
   * - S7
     - A ray write reaches a tile through the column's node input, which carries a node
       every cycle at full rate, so every ray load costs the column one node slot (four box
       tests). With a load every 16 cycles the sustained run measured 14.94 box tests a
       cycle, and 15.79 once loads held only their own slot.
     - high
     - The tile takes ray writes on a port of their own, in any cycle. The column dispatch
       still orders them: a ray write is sent once every older node of its slot has read
       its ray in the tile, and younger nodes of the slot follow it.
     - ``sustained`` (``FIGURE box_tests_per_cycle``); ``order``
   * - S8
     - Each node's acceptance stamp counts ray items modulo four. A load waits only for
       older nodes of its own column, so a node waiting in another column's skid buffer
       falls one item behind, reads as three items ahead, and is overtaken by a load of its
       slot: it is tested against the new ray (``resets`` failed on 9 of 24 seeds).
     - high
     - A stamp one behind counts as older than every waiting item, and no load starts while
       any skid head is behind, so no node falls two behind.
     - ``resets`` and ``order`` over 24 seeds each
   * - S9
     - The four result channels carry one result a cycle each, exactly the tiles' rate at
       16 box tests a cycle. A straddling node leaves its tile's result cycle unused and its
       re-test result later takes another, so each straddle costs a result cycle that no
       buffer can repay. At 0.2% straddling children the sustained run measures 15.98.
     - medium
     - None yet. The ports carry one result a cycle by the plan, and the locked sustained
       goal stays open with its figure.
     - ``sustained`` (``FIGURE box_tests_per_cycle``)
   * - S10
     - The plan gives each tile four scan chains for about 3,000 flops. The tile as built
       has 8,787 flops, so each chain holds 2,197 before the top adds its own flops, over
       the limit of 2,000 flops a chain.
     - medium
     - Six chains a tile, 48 at the top, each about 1,465 tile flops and 250 top flops.
     - scan shift simulation through every chain; floorplan check of chain lengths
   * - T1
     - The north band's rows, with one locked ``BUFx4`` below each ray and node input pin,
       have no rails in the power grid table, which gives M1 and M2 to the spine alone.
     - high
     - The band's rows are in the core and get their rails from the grid's follow-pin
       straps. Its buffers are added by the ECO on the routed database, since locked in
       the floorplan they pulled the placement apart (Top back end 08 and 12).
     - floorplan check; sign-off ``grid`` and ``lvs``
   * - T2
     - The floorplan check fails every cell outside the spine, so every band buffer and tap
       of that floorplan fails it.
     - medium
     - The check takes taps, fill and input buffers in the north band, and fails any
       other cell there (seen to fail on a placed top with one flop moved into the band,
       Top back end 12).
     - floorplan check
   * - T3
     - One column at full rate, a straddling child on every third node of tile k+4 (one
       every six cycles, the ceiling): once the re-test results fill both 3-entry holds,
       tile k's hold is full whenever its next result is ready, the registered
       ``res_ready`` keeps tile k from pushing for a cycle after each pop, its store stays
       full, and a node slot is lost. The review put the loss at the sixth re-test result
       and the re-test latency at up to 39 cycles; the check loses one slot from a burst
       of seven, with up to 33 cycles measured.
     - medium
     - Fixed: each tile's result buffer holds four entries, the backlog of three and one
       for the cycle in which a full buffer's registered ``res_ready`` is still low after a
       pop. The check passes over seeds 1 to 5, phases 0 to 2 and bursts of 6, 7, 48 and 200
       straddling nodes; with three entries it failed from a burst of seven.
     - ``make check-result-ceiling``
   * - T4
     - The floorplan's outline table still gives the first abstract's tile of 60.912 x
       61.560 um and a die of 265.248 x 197.640 um against the frozen outline.
     - low
     - The table gives the frozen outline of 120.528 x 120.960 um and 503.712 x 316.440 um.
     - floorplan check; sign-off ``goals`` (die area)
   * - T5
     - The top's latency section says a node accepted with a load of its slot is stamped
       one edge later, where the new dispatch releases it at the edge that applies the
       load, so a bench written from it would expect 18 cycles.
     - low
     - The note gives the same latency as without the load.
     - ``order``; ``latency``
   * - T6
     - The plan's size section gives a straddle rate of 0.54%, 0.46% and 0.44% at 10 to
       12 bits and 50,870 cells, the tile manual 0.33%, 0.20% and 0.15% and 51,310 cells.
     - low
     - The tile manual's table is the mean over all distances and the plan's the worst
       band of distances, and each says so; the tile manual gives the present synthesis.
     - straddle-rate sweep (``model/sweep.py``)
   * - T7
     - The top's repairs leave out the layout tool's cures against switching neighbours on
       nets into or over the tiles, which had added about 16,000 buffers on global routes
       (Top back end 13). Nothing else looks at crosstalk: neither the specification's
       limits nor sign-off analyse it, so a long top net over a tile is timed and its slew
       checked without its neighbours switching.
     - medium
     - None yet; open. The long nets across the north tiles are driven from the band
       buffers below their pins, and sign-off's extraction, which counts coupling as
       load, holds their slew to 0.32 ns.
     - none; sign-off ``electrical`` for the slew with coupling as load

The budget part of the first review also corrected two figures: scan adds about 6% of tile
area, not 12%, and the spine is about 65 um tall, so a 46.8 um SRAM keeps its halo.
