Tile resolution 02: the entry bound rounded twice
=================================================

On six nodes of the misses case file the tile's entry code was one step below the
reference model's. Probes of the simulator at the plane and distance stages of
``u_tile_0``, against the model's values, show the cause. Up to stage 9 (``t0``, the plane
bounds, the outward entry ``L``) tile and model agree bit for bit. In stage 10 the tile
forms ``t0 + L * delta`` on the distance grid ``g = 2^(sum_top - 14)``, with ``t0`` rounded
down to ``g`` in the setup stages (``base_frame``) and the entry term rounded down to ``g``
in ``btu_tile_distance``. The design plan, section Reduced-precision test, rounds the
exact sum once, and the model does so. Once ``|t0|`` is 2^14 or more times ``delta``, ``g``
is coarser than ``delta``, both roundings are inexact and the sum can come out two grid
steps short. Where the exact bound lies just above a code boundary, the code drops a step.

.. list-table:: First node of the file, child 0, ``replay_enable`` low
   :header-rows: 1

   * - Quantity
     - Model
     - Tile
   * - ``t0``
     - 105407 ``delta``
     - ``base_frame`` 13175 (13175.875 rounded down, ``g`` = 8 ``delta``)
   * - entry term
     - 1095 ``delta``
     - 136 (136.875 rounded down)
   * - sum
     - 106502 ``delta`` (26.0015)
     - 13311 ``g`` (25.9980)
   * - code
     - ``0x41D``
     - ``0x41C``

The interface only asks that such a code be a lower bound on the entry distance, which
both codes are, so no traversal result is wrong, but the code is not the plan's. Hits with
``replay_enable`` high are affected too. A search of 36 further seeds of the generator's
own families gave 14 nodes of the same kind, and on 10 of them the present tile reports a
wrong code (the other four are hidden by the ``t_min`` clamp or were mispredicted by the
search). These 10 joined the six in the case file, so that it now fails 72 code compares on
the present tile.

Fix
---

The sum keeps 12 fraction bits below the grid. ``t0`` is exact there, since it has at most
12 mantissa bits below ``g``, so ``base_frame`` becomes a 29-bit value and only the entry
term is rounded. The upper 19 bits of the sum are then the exact sum rounded down and
feed the unchanged code logic. No stage is added. The patch, against commit 1baebea, is
``runs/tile_resolution_02/entrycode.patch``.

.. list-table::
   :header-rows: 1

   * - Run
     - Present tile
     - Fix
   * - misses case file, ten-error stop raised
     - 82 failures, 72 of them codes
     - 10 failures, all resolution (the known plane rounding)
   * - ``+test=precision``, default case file
     - BENCH PASS
     - BENCH PASS, 12,470 codes compared
   * - ``+test=sustained``, ``+test=latency``
     - 16.000, 17 cycles
     - 16.000, 17 cycles
   * - other bench runs (virus, order, straddle, special, reuse, mbist, resets,
       backpressure, config, resolution)
     - BENCH PASS
     - BENCH PASS each
   * - synthesis
     - 50,661 cells, 7,022.8 um2
     - 51,215 cells, 7,105.3 um2 (+1.17%), 36 more registers
   * - placed utilization
     - 58.1%
     - 58.6%
   * - routed tile, flow extraction
     - setup +11.6 ps, hold +8.0 ps
     - setup +13.1 ps, hold +7.0 ps

The tile itself takes the fix. The top does not: built from synthesis on the fixed tile's
views, with the band buffers of Top back end 12, it reached setup +42.4 ps after the tree
but -200.6 ps after repair on global routes (floor -94.3 ps), on the replay result gate's
enable from column 0's result merge. Routed past the floor, its ECO ended at setup
+5.2 ps and hold +15.5 ps, with port registers up to 67.0 ps after their mean (sign-off
limit 47.2 ps) and the centre straddle stage's registers 152.8 ps after it, below an
``ICGx2`` that took 110 ps. With the ECO also sizing clock gates, its incremental route
ended with 1,706 violations. With clock gate copies for groups of registers within 25 um
in place of 50 um (51 copies in place of 26), the same top reached -95.4 ps after repair on
global routes, just past the floor, and its ECO then stopped because the tree had hung a
tile clock pin together with another sink on one leaf buffer, which the ECO's tile
balancing does not take. The fix was therefore not taken. The top's weakness is the
same as in Tile back end 10: its tree and ECO do not hold the port registers and the
gated branches against a placement that a new tile view reshuffles.

Not run on the fix: the tile's sign-off, equivalence, gate-level runs and mutants.

Later, with the top's wire estimates priced by the extraction rules and the tiles balanced
on both clock edges (Top back end 13), the top closed on the views of the fixed tile with
the setup margins of Tile back end 10 as well, and the fix was taken. That tile passed its
equivalence, gate-level, bench and mutants checks (26 of 30, the same four survivors) in a
whole sign-off run. With the bench's ten-error stop raised in a scratch copy, the tile
resolution target on the fixed RTL compares 1,288 results, 4,380 verdicts and 3,616 codes
with the model, and its ten failures are all straddles of plane-rounding nodes.
