Top back end
============

The top ``btu_top`` is taken from its placed database to GDS in four stages: clock tree,
routing, a clock and hold ECO, and finish. Each stage reads the database of the stage before it and writes its
own, with a DEF of the same state. The tiles and SRAMs enter as abstracts, a LEF and one
Liberty view per corner. Setup is repaired at SS and hold at FF, in one session with both
corners loaded. The tools that run each step are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Make target
     - Script
     - Writes (under ``build/btu_top/layout/``)
   * - clock tree, repair and detailed placement
     - ``cts-top``
     - ``flow/top/cts.tcl``
     - ``cts.odb``, ``.def``, ``cts_setup.rpt``, ``cts_hold.rpt``
   * - global route, repair and detailed route
     - ``route-top``
     - ``flow/top/route.tcl``
     - ``global_route.odb``, ``route.odb``, ``route.def``, ``congestion.rpt``, ``route_drc.rpt``
   * - port register clock trim, hold repair and incremental route
     - ``eco-top``
     - ``flow/top/eco.tcl``
     - ``eco.odb``, ``eco.spef``, ``eco_drc.rpt``
   * - fill, final views and parasitics
     - ``finish-top``
     - ``flow/top/finish.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final_setup.rpt``, ``final_hold.rpt``
   * - GDS
     - ``gds-top``
     - ``flow/top/gds.py``
     - ``final.gds``

``build/pictures/btu_top_routed.png`` (make ``picture``) is drawn from ``final.def``.

Outline
-------

The floorplan takes the tile's size from its LEF, as described in Denbigh-BTU floorplan. With
the present tile of 120.528 x 120.960 um the die is 503.712 x 316.440 um. The outline
follows every change of the tile, and the bump
feed points of the sign-off configuration are written again from it (make
``bump-sources``).

Clock tree
----------

``gclk``, ``fill_clk`` and ``tck`` each get a tree of LVT buffers (``BUFx4`` to
``BUFx12f``), with at most 24 sinks and 40 um to a leaf cluster. The skew of the top's
own tree is bounded to 40 ps. Over the registers of both levels, the flat timing check
reads the spread of nominal insertion delays against the specification's 100 ps; with
the 5% derates on both ends the spread reads about 40 ps more. Clock wires are estimated on M5,
on which the tree routes, and the clock routes on M4 to M7.

From placement to global routing, wire estimates are priced by the kit's extraction rules,
and the repairs leave out the layout tool's cures against switching neighbours on nets
into or over the tiles (the wire hook of the tool folder). With the platform's per-layer
values, the tree stage of Release 1.2 read a node column's dispatch path at +90.6 ps that
read -11.2 ps by the rules, and global routing then opened up to 200 ps of setup that no
earlier repair had seen; with the cures, the global-route repair added 16,589 buffers on
15,822 nets (Top back end 13). No check covers crosstalk, so the nets over the tiles are
not analysed for it.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - The SRAM clock pins are cut before the tree is built. After it, each is driven by a
       ``BUFx12f`` of its own, fed from the net above the ungated leaf buffer whose registers
       lie nearest to it.
     - The tree builder would put the SRAMs on one macro tree with the tiles and clock them
       well ahead of the registers that drive their inputs. An SRAM clock pin loads as much
       as 50 registers, so on the leaf net itself it made that leaf and both SRAMs 70 ps
       late.
   * - The tile clock pins are balanced against the tile's insertion delay, which the stage
       reads from the ``max_clock_tree_path`` arc of the tile's slow view.
     - The tile's registers, not its clock pin, must line up with the top's registers.
   * - Before the tree, every port that reaches logic gets a ``BUFx4`` of its own beside its
       pin, on a net that keeps the port's name, marked dont_touch.
     - Sign-off wants every input to meet only buffers or inverters and every output to be
       driven by one, and the setup repair would remove buffers that do nothing for timing.
   * - Before the tree, a clock gate whose registers lie far apart gets a copy for each
       group of them, at the group's centre. A group starts where the next register lies
       more than 50 um east of the group's first, and a group of fewer than 16 registers
       joins its neighbour nearer in x. The copies share the gate's enable.
     - Each column's node skid registers spread over its column, a few of them (the ray
       identifier and generation fields) sit at the centre, and the ray write, straddle
       chain and replay registers span 100 to 230 um. Below one gate the tree builder
       cannot balance such a branch against the rest: the routed leaf nets came out up to
       57 ps late, and the column 0 skid gate's registers were clocked 200 ps after their
       enable's source. Copies of one to five stragglers were balanced coarsely too: on
       the first build with the four-entry result buffers, every port register more than
       45 ps after the mean hung below one of them. About 26 copies are made.
   * - Every clock gate is held in place (``FIRM``) while the tree is built.
     - The tree builder moves clock gates. It took three copies 120 to 160 um from their
       registers towards the spine's centre, and the branch behind one of them ran 224 um
       on a single net, so that its port registers came 44 ps after their mean at
       sign-off (Top back end 14).
   * - The constraints are read again after the tree, with ``::clock_tree_built`` set.
     - The port budgets count from the mean clock arrival at the registers, which exists
       only once the tree stands.

Setup is then repaired at SS with a margin of 10 ps, and hold with a margin of 10 ps. The SRAM inputs need about 50 ps of hold at every corner, which the repair meets with
buffers beside the SRAM pins.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. Supplies own M8 and M9. Global routing
runs at a capacity adjustment of 0.25 on every layer and stops the stage on congestion.
The design repair then runs on the global routes with 10% of the slew and load limits in
hand, since long nets from the tiles' straddle outputs otherwise missed the slew limit at
sign-off. It adds 400 to 500 buffers. The constraints
are read again on the global routes before the repair, because the register that the port
budgets count from is picked when they are read, and picked without wires it lay early
enough to hide 20 ps of hold at the ray inputs. Setup is repaired with 5 ps in hand, hold
with 20 ps, since sign-off times hold at SS and TT as well, and setup once more after the
hold buffers, which can take it from the skid buffers' clock-gate enables.
 The stage stops before the detailed route when setup misses by more than a tenth of the period
(``ROUTE_SETUP_FLOOR`` in ps overrides that bound). The routed database and DEF are written
before any extraction, which would drop the router's patches.

Clock and hold ECO
------------------

A scripted ECO on the routed database trims the port registers' clock arrivals. The tree is
balanced on estimated wires, and the routed leaf nets of the node skid buffers, which run up
to 130 um below their clock gates, came out up to 57 ps later than the mean of the port
registers at SS, where sign-off allows 47 ps. The stage extracts the routed wires, reads
the constraints again on them, and in up to six rounds sizes up, one step, the slowest
buffer below the clock gate of each port register that lies more than 35 ps after the
mean, and of each other register that lies more than 40 ps after it (for the spread over
both levels). It then sizes up, one step a round, the driver of every clock net whose
registers see more than 60 ps of clock slew at SS (sign-off's limit is 60 ps at TT). It
then balances the tile clock pins (below) and puts a ``BUFx4`` below each north input pin
in the north band (Denbigh-BTU floorplan, section North band), repairs setup to 5 ps at SS by
sizing, pin swaps and threshold swaps alone (no buffer, no change to the tree), repairs
hold to 16 ps at FF, and before and after those repairs mends slew with 18% of the limit
in hand (262 ps, since sign-off read up to 15% more than the flow on the long nets
across the tiles), locks every other
cell for the detailed placement, removes the wires of each net on a changed cell and routes those nets again.
Its report is timed on a second extraction. The resized clock buffers' nets and the new
cells route anew after the repairs, so while setup is below 0, hold below 2 ps, a clock
slew above 60 ps or a data slew above 262 ps at SS, the stage repairs slew, setup and hold
once more on the routed wires and routes the changed nets again, in three further rounds
at most (Top back end 09 and 14).

The tile clock pins are balanced for the flat spread over both levels, which sign-off does
not see, since it times each tile by its view. The tree builder balances each tile pin as
one sink among thousands of registers, and the eight pins came in up to 45 ps apart. Each
tile pin hangs alone on a leaf buffer. With nominal delays, each tile is placed by the mean
rising arrival of its registers: its pin's arrival plus the mean of the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of its slow view, read at the
pin's slew. The target is the arrival at which the larger of the rising and the falling
spread is least, over the top's registers and the span of every tile's registers between
those two arcs on each edge. The tile's own tree spans 42 ps on the rising edge and 60 ps
on the falling one, and the top's registers are clocked about 20 ps sooner on the
falling edge, so a target from the rising edge alone left the falling spread 39 ps above
the rising one (Top back end 13). Each pin more than 6 ps off the target tries every
leaf size, from ``BUFx2`` to ``BUFx12f``, on its present net and on each tree net within
100 um of its leaf that drives clock buffers alone, and keeps the one that leaves the
largest distance of any tile from the target least, then the sum of the distances, since
a leaf also loads its neighbours' branch. The trials are timed on estimated wires for the
nets that they change. A leaf at the end of a long wire comes later with a larger size,
and three tiles hung 130 um from their branch buffer stayed 17 ps late on every size
(Top back end 15). A late pin with no better choice gets the buffer above it sized up, where
that buffer feeds tile leaves alone, and an early pin with none gets a ``BUFx2`` of its
own ahead of its leaf. Up to six rounds are taken, and the stage reports each tile's
distance from the target again on the routed wires.

Finish
------

Filler cells close the rows. Decap cells are not used after routing, because they can break
spacing to the wires. Every supply pin is checked for a net, and the final database, DEF
and netlist are written before parasitics are extracted with the platform's rules. The
stage's timing report reads that SPEF back for both corners, since the timer would
otherwise time the design without wires. The GDS
is streamed from ``final.def`` with the platform's layer map, and every cell is taken from
its own GDS file, so cells stay instances. The kit has no layout of ``fakeram7_64x256``,
which stays a black box. The tile's layout is ``build/btu_tile/layout/final.gds``, and the
GDS stage fails while that file is missing.

Flow constraints
----------------

``constraints/btu_top_flow.sdc`` leaves ``scan_en`` and ``test_mode`` free, so that the
shift paths are repaired with the functional ones. Three exceptions keep that from binding
paths that no mode has.

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason
   * - ``scan_en`` gets a ``fill_clk`` arrival, and its ``gclk`` arrival is false to
       ``fill_clk`` registers and the reverse.
     - The fill chain shifts on ``fill_clk``, which is asynchronous to ``gclk``.
   * - Ten-cycle multicycle paths from ``scan_en`` and to ``scan_out``.
     - Both change or are read only in scan shift, where the clocks run at 10 ns.

The functional and MBIST modes keep only the hold check to ``scan_out``, because the tester
reads it only while shifting.

Results
-------

The figures of each run are in ``runs/runs.csv``, with a record of each run that decided
something in ``runs/``. The README gives the sign-off figures of the present layout.
