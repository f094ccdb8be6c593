Top grid 01: a strap at each tile row's centre for the final virus
===================================================================

The landed top passed its drop check, but the sum per tile instance left little room for
a virus of higher power. Planned at 1.4 times the present power (factor 1.75 in
``check-ir-sum``), the north tiles' VDD rails failed:

.. code-block:: text

    ir_sum: limit 18.90 mV (3.0% of 0.63 V), top drop x 1.75, tile drop x 1.75
    u_tile_2   VDD     10.37     2.23    22.04     3.498 FAIL
    u_tile_4   VSS      9.42     1.13    18.47     2.932 ok
    ir_sum: FAIL, 4 instance rails above 3.0% of the supply

Cause
-----

Sign-off's analysis of the top draws each tile's current at one node on every M5 strap of
the tile, on the row through its centre. The current dump of the landed run shows about
1 mA leaving each such node along the 0.12 um M5 strap towards the nearest M6 landing.
For the north row that landing lay 2.43 um and 2.97 um away on VDD and 0.27 um away on
VSS. The south row, whose centre lies 3.24 um further along the 5.4 um M6 pattern, had the
reverse. This explains both halves of the difference: north VDD read 10.3 to 10.4 mV
against 6.9 to 7.1 mV in the south, and south VSS 9.1 to 9.4 mV against 6.4 to 7.4 mV in
the north.

Fix
---

``flow/top/pdn.tcl`` now finds the tiles' centre rows from their placement and adds one M6
strap of the net whose regular strap lies more than 0.28 um from the row. It is placed
0.27 um from the row, opposite the other net's strap (VDD at 251.91 um, VSS at 64.53 um).
The pdn log reads:

.. code-block:: text

    tile centre row 251.640: VDD strap added at 251.910
    tile centre row 64.800: VSS strap added at 64.530

A first attempt also doubled the M7 straps (5.4 um a net). It raised the global route's
excess over the adjusted capacity from 1,572 to 4,035 tracks before repair, and the ECO's
detailed route did not settle, so it was dropped before its drop was measured.

Results
-------

The drop figures are sign-off's ``ir`` check (``--only ir``), at the run's power, and
``check-ir-sum`` with the factors shown. The tile's own run was not repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Landed grid
     - Centre-row straps
   * - top VDD, worst
     - 10.37 mV, 1.65% (``u_tile_2``)
     - 7.07 mV, 1.12% (``u_tile_5``)
   * - top VSS, worst
     - 9.42 mV, 1.50% (``u_tile_4``)
     - 7.37 mV, 1.17% (``u_tile_0``)
   * - top run's power
     - 156.1 mW
     - 158 mW
   * - sum, factor 1.25
     - 2.50%
     - 1.84%
   * - sum, factor 1.75
     - 3.50%, fail
     - 2.58%, pass
   * - global route before repair, excess over adjusted capacity
     - 1,572 tracks on 1,552 edges
     - 1,580 tracks on 1,564 edges
   * - global route after repair, excess over adjusted capacity
     - 5,559 tracks on 5,160 edges
     - 11,075 tracks on 9,126 edges
   * - global route overflow beyond the real capacity
     - none
     - none
   * - setup at the repaired global route (SS)
     - -25.1 ps
     - -117.7 ps
   * - detailed route violations, route stage
     - 0
     - 0
   * - clock ECO's detailed route
     - 0 violations
     - 37 violations, stage stopped
   * - final setup and hold
     - +17.2 ps, +14.3 ps (with the ECO)
     - -18.6 ps, -26.6 ps (no ECO)

The landed column was rebuilt from the same netlist with the landed grid script, and
matched the landed route exactly (1,366,411 um of wire, 805,811 vias, the same global-route
and timing lines). The new grid changes the global route before repair by 8 tracks, but the
placement, timing repair and hold repair then take another course. Repair inserted 14,889
buffers and 12,848 hold buffers against 14,302 and 8,525, and the worst path (the enable of
column 0's node skid clock gate, a path known to be critical) missed by 117.7 ps against
25.1 ps. That exceeds the route stage's floor of 94.3 ps, so the stage was run again with
``ROUTE_SETUP_FLOOR=-300`` to reach a routed top for the drop check. Its clock ECO then
stopped with 37 router violations, and the drop was measured on the top finished from
the route stage.

Open
----

The drop targets are met with the planning factor. A routed top with the new grid that
closes timing and passes its clock ECO has not been reached, and the timing and
global-route figures after repair are worse in this run. Neither the whole sign-off of
such a top nor a tile run fed also at the added landings has been run.
