Tile back end 10: setup margins of the clock-tree and global-route repairs
==========================================================================

Since 30539f9 the tile signed off at +17.6 ps of setup at SS, against +24.7 ps before it.
The worst paths in sign-off run from the node registers into the setup stage's first
register, through 29 gates of the aligner and adder, and none of that logic changed::

    Startpoint: node_scale[5]$_DFF_P_
    Endpoint: u_setup.g_axis[0].u_axis.difference_1[29]$_DFF_P_
                                            0.0176   slack (MET)

The loss is spread over the tile. Below +24.7 ps, sign-off listed 37 ends in the setup
stage and the result store, and the flow's routed tile had 349 ends below +30 ps, against
82 in the layout of the RTL before the change. That layout was built again with the
present scripts and gave the landed figures once more (placed +10.4 ps, routed +19.4 ps).
The RTL change drew synthesis anew. Its estimate of the worst slack went from -241.5 to
-328.6 ps and of the total from -230 to -302 ns, and the setup stage's near-critical paths
came out two or three gates deeper (26 to 29 against 23 to 26).

The deeper paths did not set the limit, because the same netlist reaches +32.5 ps at
sign-off once the repairs aim higher. The repairs after the clock tree and on global
routes ran without a setup margin. Both size every cell for slack and area together and
give back slack above their aim, which without a margin lies only 1 to 1.5% of the period
past zero. The tree stage left +13.5 ps and the global-route stage +6.8 ps, and the routed
tile reached +11.6 ps. The landed layout left the tree stage at +20.5 ps with the same
settings. Every path of the list also pays about 30 ps of clock skew, most of it the 5%
derates on the 200 ps of tree that launch and capture do not share. That share is the
same in both layouts.

The change tried here: the clock-tree stage repairs setup to a margin of 15 ps and the
global-route stage to 10 ps, the ECO stage's own margin. Nothing else changed, and
placement is the same database as before. The scripts are kept as a patch against commit
2b69b8d in ``runs/tile_backend_10/margins.patch``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (2b69b8d)
     - Tree margin alone
     - Both margins
   * - placed setup / hold, ideal clock
     - +3.6 / -3.0 ps
     - +3.6 / -3.0 ps
     - +3.6 / -3.0 ps
   * - clock tree setup / hold
     - +13.5 / +10.0 ps
     - +34.7 / +10.0 ps
     - +34.7 / +10.0 ps
   * - global route setup, before / after repair
     - +1.5 / +6.8 ps
     - +22.3 / +11.8 ps
     - +22.3 / +22.6 ps
   * - routed setup / hold, TNS
     - +11.6 / +8.1 ps, 0
     - +13.7 / +8.5 ps, 0
     - +25.0 / +8.8 ps, 0
   * - routed cell area, router violations
     - 8,651 um2, 0
     - 8,769 um2, 0
     - 8,791 um2, 0
   * - SLVT share of cells
     - 29.6%
     -
     - 25.8%
   * - sign-off setup at SS / hold at FF
     - +17.6 / +7.3 ps
     -
     - +32.5 / +8.1 ps

The middle column (run 10a in ``runs.csv``) shows why the global-route margin is needed. With the tree margin
alone, the repair on global routes took the worst slack from +22.3 to +11.8 ps for area.
The ECO stage found nothing to repair in either run. Placed utilization stays at 58.1%,
and the extra 140 um2 of repair is sizing after the tree.

A useful-skew bound on the tree (60 ps of skew, 25 ps of it to spend) was also tried in
run 10b. The tree builder rejected the skewed trees in its trial repair, because they
gained 0.14% of cell area and cost 0.30%, and built the balanced tree of the landed
layout.

Sign-off timing on the kept layout passed every item::

    PASS  slack        30 of 30 items passed, 295 s
    PASS  clocks       10 of 10 items passed, 821 s
    figures: period_ns=0.9434 setup_slack_ns=0.032526 hold_slack_ns=0.008146

The worst path is now the product stage, +32.5 ps from ``inv_mant_2`` to
``product_low_3``, and the paths into ``difference_1`` read +48.5 ps. Port skew is
15.6 ps.

The whole sign-off of the tile then passed on this layout, with its figures recorded in
``runs/signoff.csv``::

    SIGNOFF PASS btu_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.1
     - This layout
   * - setup at SS / hold at FF
     - +17.6 / +7.3 ps
     - +32.5 / +8.1 ps
   * - port skew
     - 14.8 ps
     - 15.6 ps
   * - tile drop at virus power
     - 0.53%
     - 0.58% (3.6 mV)
   * - power
     - 22.1 mW
     - 22.1 mW
   * - cell area
     - 8,599 um2
     - 8,740 um2

The drop rose by 0.05 points against the same power, and now lies 0.02 points inside the
specification's 0.6%. The drop sum of the tile instances at the top was not run again.

The routed views of the tile changed with the repair. The LEF is the same. In the SS
Liberty view, 96 of the 1,184 setup arcs of the inputs moved by more than 20 ps at the
smallest slew, by up to 76 ps either way (``in_data[233]`` from -73 to 0 ps, ``ray_valid``
from 164 to 89 ps), all inside the tile's 330 ps port budget.

The top was then built on these views from synthesis, and did not close. Its
timing-driven placement changed with the tile's arcs, and the tree builder's tree with it:

.. code-block:: text

    repaired global route: setup -107.5 ps (tns -1057.6) at SS, hold -0.2 ps at FF
    g_column[0].u_node_input.u_gate.u_icg/ENA   -107.54 (VIOLATED)
    eco round 0: mean 566.1 ps, port registers -31.0 to +98.0 ps, others up to +122.0 ps
    eco: routed, port registers -27.7 to +60.0 ps about their mean at SS, others -37.8 to +49.7 ps
    eco: setup -10.1 ps (tns -12.3) at SS, hold 12.0 ps (tns 0.0) at FF

The global route stopped at the route stage's floor of -94.3 ps. A second build with the
floor at -130 ps (``ROUTE_SETUP_FLOOR``) routed, but the ECO left the enable of column 0's
node gate 10.1 ps short and port registers 60 ps after their mean, against the
specification's 47.2 ps of port skew (Release 1.1: +7.7 ps and +31.7 ps on the same
scripts). The margins were therefore not taken, and the tile keeps Release 1.1's layout at
+17.6 ps. Taking them needs the top's tree and the column 0 gate enable closed on the new
views first. Not run on these layouts: the top's sign-off, the flat timing check and the
drop sum.

Later, with the top's wire estimates priced by the extraction rules and the tiles balanced
on both clock edges (Top back end 13), the top closed on the views of a tile with these
margins and with the entry-bound fix of Tile resolution 02, and the margins were taken.
That tile signed off its slack at +31.8 ps of setup at SS and +6.7 ps of hold at FF.
