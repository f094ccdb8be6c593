Tile back end 09: ECO stage on the routed tile, and its margins
================================================================

A new stage, ``eco-tile`` (``flow/tile/eco.tcl``), repairs slew, load, setup and hold on
the routed tile and routes only the changed nets again, between the route and finish
stages. It was run on a copy of the routed tile of the landed layout (setup +19.4 ps at
SS, hold +6.0 ps at FF on the flow's extraction, no router violation), with two threads.

The first trial repaired setup to 20 ps and hold to 12 ps, and let the repair also pad
endpoints that met hold narrowly. It added 866 hold buffers, most of them on scan inputs,
and resized 179 cells:

.. code-block:: text

    eco before: setup 19.4 ps (tns 0.0) at SS, hold 6.0 ps (tns 0.0) at FF, 0 router violations
    eco: 866 cells added, 179 resized, 0 removed
    eco: 2090 nets rerouted
    eco after: setup 20.9 ps (tns 0.0) at SS, hold 12.0 ps (tns 0.0) at FF, 0 router violations

The routed views of that tile moved the arcs of the tile's inputs by up to 21 ps
(``res_ready``, ``str_ready``) and 32 ps (``ray_data``). The top built on them missed its
route stage's floor:

.. code-block:: text

    repaired global route: setup -113.2 ps (tns -3631.5) at SS, hold -2.1 ps at FF
    Error: route.tcl, 62 global route misses setup by -113.2 ps, beyond -94.3 ps

The same top flow on the landed tile views gave -25.1 ps there, equal to the landed run,
so the flow is repeatable and the views made the difference. The top's failing paths
(``u_mbist.mismatch_c``, the mirror's address, ``result0_valid``) do not touch a tile, so
the top's repair lands elsewhere once its inputs change.

The stage now repairs setup to 10 ps and hold to 5 ps, on the endpoints that miss them
only. The present tile meets both, so the stage keeps the routed database as it is, and
the finish stage and views rebuilt on it equal those of the landed layout (DEF, netlist,
SPEF and each view after its first line). With margins of 20 ps and 12 ps on the endpoints
that miss them, the same script made this change in 13 s:

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction)
     - routed tile
     - margins 10 and 5 ps
     - margins 20 and 12 ps
   * - setup at SS
     - +19.4 ps
     - +19.4 ps
     - +21.0 ps
   * - hold at FF
     - +6.0 ps
     - +6.0 ps
     - +12.1 ps
   * - cells added, resized
     -
     - 0, 0
     - 240, 4
   * - nets routed again
     -
     - 0
     - 491
   * - router violations
     - 0
     - 0
     - 0
   * - wall time, two threads
     -
     - 8 s
     - 13 s

The database of the present margins equals the routed one, so the landed sign-off of the
tile stands for it. On the layout of the 20 and 12 ps margins, finished and streamed like
the release, sign-off ran ``--only routing,slack,clocks,electrical,equiv`` and passed all
five:

.. code-block:: text

    PASS  equiv        5 of 5 items passed, 217 s
    PASS  electrical   13 of 13 items passed, 525 s
    PASS  slack        30 of 30 items passed, 525 s
    PASS  routing      6 of 6 items passed, 651 s
    PASS  clocks       10 of 10 items passed, 1646 s
    setup_slack_func_SS_ns=0.025876 hold_slack_func_FF_ns=0.010933 port_skew_ns=0.013867

Setup at SS reads +25.9 ps and hold at FF +10.9 ps there, against +24.7 ps and +5.9 ps in
the landed sign-off. DRC, LVS, power and drop were not run on it, and the top was not built
on its views.
