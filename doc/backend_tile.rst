Tile back end
=============

The back end takes the placed tile through the clock tree, routing, an ECO stage and fill
to its GDS, and writes the routed views that the top reads. Every stage is one script and
one make target, reads the database of the stage before it and writes its own database
with a DEF of the same state. The ECO stage is described in Implementation flow, section
ECO stages. The make targets are defined in ``flow/tile_backend.mk``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Make target
     - Script
     - Reads
     - Writes (under ``build/btu_tile/``)
   * - clock tree and repair
     - ``cts-tile``
     - ``flow/tile/cts.tcl``
     - ``layout/place.odb``
     - ``layout/cts.odb``, ``.def``, timing reports
   * - routing
     - ``route-tile``
     - ``flow/tile/route.tcl``
     - ``layout/cts.odb``
     - ``layout/route.odb``, ``.def``, congestion and router reports
   * - sizing, buffering and hold ECO
     - ``eco-tile``
     - ``flow/tile/eco.tcl``
     - ``layout/route.odb``, ``layout/route.spef``
     - ``layout/eco.odb``, ``.def``, ``.spef``, router and timing reports
   * - fill, netlists, parasitics, GDS and picture
     - ``finish-tile``
     - ``flow/tile/finish.tcl``, ``flow/tile/stream.py``
     - ``layout/eco.odb``
     - ``layout/final.odb``, ``.def``, ``.v``, ``_pg.v``, ``.spef``, ``.gds``, ``.png``
   * - routed views
     - ``views-tile``
     - ``flow/tile/views.tcl``
     - ``layout/final.odb``, ``layout/final.spef``
     - ``views/btu_tile.lef``, ``views/btu_tile_{SS,TT,FF}.lib``

Corners
-------

From the clock tree on, every stage loads the SS libraries as the slow corner and the FF
libraries as the fast corner (``flow/tile/corners.tcl``). Setup is repaired and reported
at SS, and hold at FF. ASAP7 has one set of extraction rules, so both corners share the
same parasitics. Like placement, the back end leaves ``scan_en`` free, so the shift paths
of the chains get hold repair in the same session as the functional paths.

Port buffers
------------

Sign-off requires a buffer or an inverter between every port and the logic behind it.
Before the tree is built, each input that reaches a gate or a register directly, and each
output driven by one, gets a buffer (``BUFx4``) of its own at the pin on a new net, and
the buffer takes over the old net. The new net takes the port's name, since a netlist
written from the DEF would otherwise join the buffer's far side to the port. The port buffers are marked dont_touch, because the
setup repair removes buffers that it finds of no use to timing. Ports that already meet
only buffers, such as the scan outputs, are left as they are.

Clock tree
----------

One tree drives every register and clock gate of the tile from ``clk``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - clock wire estimate
     - M5, 19 ohm/um
     - the platform's estimate of 51 ohm/um would build a tree far deeper than the
       routed one needs
   * - tree buffers
     - ``BUFx4``, ``BUFx8``, ``BUFx12f`` (LVT), root ``BUFx16f`` (LVT)
     - large low-threshold buffers keep the insertion delay down, while the registers
       stay RVT
   * - skew bound
     - 30 ps
     - the specification allows 100 ps for ``gclk`` over both levels, measured flat,
       and the top's own tree and the tile's position in it take the rest

The skew bound is an option of the layout tool that OpenROAD's tree builder lacks, so its
name comes from the tool settings (``PNR_SKEW_OPTION`` in ``tools/tools.mk``). Where that
setting is empty, the tree is built without a bound.

After the tree is built, the constraints are read again with the tree in place. The port
budgets of the tile count from the mean clock arrival at its registers, which only exists
once the tree does. The setup and hold repair then runs on propagated clocks, setup at SS
and hold at FF. The setup repair works through the failing ends by total slack as well
as by the worst path, because on its own it stops at a worst path that it cannot reach
and leaves the near misses as they were. The stage runs at the layout tool's high
repair effort (a hook in ``tools/``), which closed the distance stage's paths into the
result store that normal effort left 18 ps short after the tree. Setup is repaired to a
margin of 15 ps, since the repair gives back slack above its aim and global routing takes 7
to 9 ps off what this stage leaves (Tile back end 10). Hold is repaired to a margin of 10 ps, because hold inside a block can
read several picoseconds worse in flat timing of the hierarchy than alone, and extraction
takes a few more.

Every plane product of the tile switches in every cycle, so the supply current peaks over
the plane stage. The stage's registers are found by name (``pair_offsets``,
``near_low_9``, ``near_high_9``, ``far_low_9`` and ``far_high_9``), and the region spans
the middle 80% of their positions in each direction. Clock buffers inside that region get
two free sites on each side before the detailed placement, so that no two of them abut
over the hot spot. The stage stops if no register matches these names.

Tool reports of clock skew count the enable check of each clock gate as a pair of clock
pins. A gate is reached about 150 ps before the registers behind it, so those reports
read a skew near 190 ps that no pair of registers has. Register skew is read from the
latency report at each corner and from sign-off.

Routing
-------

Signal and clock nets route on M2 to M5, because the top owns M6 and above over the
tiles. Global routing runs with a capacity adjustment of 0.25 on every layer, as the
platform sets it. Setup and hold are repaired on the global routes in an incremental
session, so only the nets that the repair changed are routed again; setup to a margin of
10 ps, the ECO stage's own, so that a routed tile that keeps it passes that stage
unchanged.

Detailed routing starts only on a global route with no overflow, hold met at FF and a
setup slack at SS of no less than a tenth of the period (-94.3 ps). The make variable
``ROUTE_SETUP_FLOOR`` lowers the floor, so that a tile whose RTL is still far from timing
can be taken to GDS to prove the flow. Any violation left by the router stops the stage.
The database and DEF are written before extraction, which drops the router's patches.

Finish
------

Every row is filled with plain filler cells of each threshold voltage (``FILLER`` and
``FILLERxp5``), because the filler placement matches fillers to the implant of their
neighbours. Decap cells are not used, since cells added after routing can break spacing
to the wires. The stage stops if the cells and taps do not cover the rows exactly, or if
a supply pin is left unconnected.

The stage writes two netlists: ``final.v`` without supplies, fillers and taps, and
``final_pg.v`` with all cells and their supply connections. Parasitics are extracted
with the platform's rules into ``final.spef``.

The GDS is streamed by KLayout (``flow/tile/stream.py``) from the final DEF with the
platform's layer map. The library cells stay instances and take their layout from the
kit's cell GDS files. The technology and cell LEFs are given with full paths, because
the platform's technology file names them relative to the DEF's folder, and a DEF
streamed from another folder would lose its vias with only a warning. The script stops if
a cell has no layout. A picture of the routed tile (``final.png``) is drawn from the DEF.

Routed views
------------

The top reads the routed tile through ``views/btu_tile.lef`` and one Liberty view for
each of SS, TT and FF. Each view is written in a session of its own with only that
corner's libraries, because with several corners loaded every view would get the slow
corner's clock-to-output and hide hold misses at the top. The views are written from
``constraints/btu_tile_views.sdc``, which has no driving cells, with the extracted
parasitics and propagated clocks, so the arcs include the clock tree's latency. The LEF
has the supply pins on the M5 straps. The placed views in ``abstract/`` stay for work at
the top that starts before the tile is routed.
