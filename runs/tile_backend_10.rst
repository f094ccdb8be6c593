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

The clock-tree stage now repairs setup to a margin of 15 ps and the global-route stage to
10 ps, the ECO stage's own margin. Nothing else changed, and placement is the same
database as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (2b69b8d)
     - Tree margin alone
     - Both margins (kept)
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

The routed views of the tile changed with the repair, and ``views/`` holds the new ones.
The LEF is the same. In the SS Liberty view, 96 of the 1,184 setup arcs of the inputs moved
by more than 20 ps at the smallest slew, by up to 76 ps either way (``in_data[233]`` from
-73 to 0 ps, ``ray_valid`` from 164 to 89 ps), all inside the tile's 330 ps port budget.
The top was not built on these views, and a change of the tile's views moved the top's
repaired global route by 88 ps once before (Tile back end 09).
