Implementation flow
===================

The tile ``btu_tile`` is built as one hardened partition and placed eight times by the top.
Its flow is a chain of stages driven by make. Each stage reads the database of the stage
before it and writes its own database (``.odb``) for the next stage, with a DEF of the same
state for pictures and sign-off. The layout scripts are OpenROAD Tcl, one script per stage,
and the tools that run each step are listed in ``tools/README.rst``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Make target
     - Script
     - Reads
     - Writes (under ``build/btu_tile/``)
   * - synthesis
     - ``synth-tile``
     - ``tools/synth.tcl``
     - RTL of ``designs/btu_tile.json``, ``constraints/btu_tile_func.sdc``
     - ``synth/btu_tile.v``, ``synth/cells.txt``, ``synth/stages/``
   * - floorplan and scan swap
     - ``floorplan-tile``
     - ``flow/tile/floorplan.tcl``
     - ``synth/btu_tile.v``
     - ``layout/floorplan.odb``, ``.def``
   * - power grid
     - ``pdn-tile``
     - ``flow/tile/pdn.tcl``
     - ``layout/floorplan.odb``
     - ``layout/pdn.odb``, ``.def``
   * - placement, scan stitch and repair
     - ``place-tile``
     - ``flow/tile/place.tcl``
     - ``layout/pdn.odb``
     - ``layout/place.odb``, ``.def``, ``.v``, timing reports
   * - timing and physical views
     - ``abstract-tile``
     - ``flow/tile/abstract.tcl``
     - ``layout/place.odb``
     - ``abstract/btu_tile.lef``, ``abstract/btu_tile_{SS,TT,FF}.lib``
   * - equivalence
     - ``eqcheck-tile``
     - ``tools/equiv.sh``
     - ``layout/place.v``, RTL
     - ``eqcheck/report.json``
   * - early sign-off
     - ``early-tile``
     - ``signoff/btu_tile.toml``
     - ``layout/place.def``
     - ``build/signoff/btu_tile.early/``

A stage runs again only when the content of its scripts, constraints or sources changes,
or when the database before it was rebuilt. Each stage keeps the SHA-256 sums of its inputs
in a stamp file, which is rewritten only when a sum differs, so a fresh checkout does not
rebuild a stage whose inputs are unchanged. A stage that fails leaves no database behind.

Synthesis
---------

The tile is synthesized for the SS corner (0.63 V, 100 C) against the functional
constraints. Flops and clock gates come from the RVT library alone, and logic from RVT, LVT
and SLVT. The specification allows SLVT for at most 35% of the cells. Synthesis prices
SLVT cells 12% above their twins, because placement repair adds about three points of
SLVT to what synthesis leaves, and the placement stage fails above 35%. Registers keep their RTL names
and polarity, and the instantiated clock gates are kept, because sign-off and the
equivalence check pair every flop with the RTL. The cells that no step may use are listed
once in ``flow/common/platform.mk``. They are the platform's small-drive cells, the flops
without a scan twin (``DFFHQx4``, ``DFFLQx4``), the scan flops themselves, the large clock
gates and the latches.

Floorplan
---------

Outline
~~~~~~~

The core is sized from the synthesized cell area at the specification's tile utilization
of 58%, which the placed tile must meet. The scan flops grow the area by about 6%, and the
taps and the buffers of placement repair by about 10% more, as measured on this tile:

``core area = cell area x 1.16 / 0.58``

The core is square within the snapping below. Its width is rounded up to a multiple of
0.432 um, which is a whole number of placement sites and of M3 tracks. Its height is
rounded up to a multiple of 1.08 um, or four rows, so that a copy mirrored about the x axis
at the top keeps its rails and rows on the top's grid. The die adds 0.864 um on the west
and east sides and 1.08 um on the north and south sides.

.. list-table:: Outline of the tile RTL as synthesized now
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 50,870, of which 8,787 flops
   * - synthesized cell area
     - 7,055.4 um\ :sup:`2`
   * - core
     - 118.800 x 118.800 um
   * - die
     - 120.528 x 120.960 um
   * - utilization after placement and repair
     - 58.0%

These figures follow each synthesis, because the floorplan script measures the netlist it
reads.

Pins
~~~~

Every signal pin lies on the north edge of the tile, which faces the spine. North tiles are
mirrored at the top, so all eight copies face the spine. From west to east the buses follow
the data flow of the top: the ray and node inputs (``ray_*`` and ``in_*``, with ``clk`` and
``rst_n`` at their middle), the result channel (``res_*``), the straddle channel (``str_*``)
and the scan pins (``scan_*``). Each bus gets a stretch of the edge in proportion to its pin count, and its
pins are placed on M3, on every second track. The pins are found by name patterns, and the
floorplan stops if a port belongs to no bus.

Rows, layers and taps
~~~~~~~~~~~~~~~~~~~~~

Rows use the ``asap7sc7p5t`` site, and tracks are the platform's. Signal and clock nets
route on M2 to M5, since the top owns M6 and above over the tiles. Tap cells
(``TAPCELL_ASAP7_75t_R``) stand every 25 um in alternate rows, with end caps at both ends
of each row, which keeps every cell within sign-off's 30 um of a tap.

Scan
----

Right after the floorplan, every ``DFFHQNx1`` to ``DFFHQNx3`` is replaced by the muxed-D
scan flop ``SDFHx1`` to ``SDFHx3`` of the same drive and threshold, under the same instance
name, with ``SE`` on ``scan_en``. ``SDFH`` has no asynchronous reset and only an inverted
output, so the RTL resets every flop synchronously and each chain inverts at every flop.
The stage stops if any other flop remains.

After the first global placement the scan flops are stitched into six chains. One walk
visits the flops in bands of 5.4 um height, alternately west to east and east to west, and
is cut into six chains of equal length (about 1,465 flops each at the present flop count).
A chain at the top may hold at most 2,000 flops, tile flops included. Four chains would hold
2,197 flops each, so the tile has six, which leaves about 500 flops a chain for the top.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The tie cell that drives
``scan_out[k]`` in the synthesized netlist is removed, and a buffer from the last flop
drives the port. The clock gates take ``scan_en`` on their test enable in the RTL.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - M1
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M2
     - rails over the M1 rails
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps, VDD and VSS 2.7 um apart
     - 0.12 um
     - 5.4 um for each net

The M5 straps run over the full core height and are the tile's supply pins. VDD straps
start 1.35 um and VSS straps 4.05 um from the west edge of the die. Vias join M1 to M2 and
M2 to M5. The top lays horizontal M6 straps over the tiles that land on these M5 straps at
least every 5.4 um along each strap, so every M5 strap is fed at points no more than
5.4 um apart. The tile's share of the IR-drop limit is analysed with the supply fed at
those landing points alone.

Placement
---------

Placement reads the functional constraints but leaves ``scan_en`` free, so that the shift
paths of the chains get the same repair. Global placement is timing driven at a target
density of 0.64. After the chains are stitched, an incremental global placement follows.
A fan-out limit of 24 gives ``scan_en`` a buffer tree in the design repair. Setup repair
and detailed placement follow, and the placed timing is reported at SS with the 5%
derates and the 28 ps setup uncertainty of the constraints, with an ideal clock.

The stage fails when any of these holds:

* the constraints leave an endpoint unconstrained or a port without a delay
  (``check_setup``);
* a constraint matches no object;
* ``check_placement`` finds an illegal or overlapping cell;
* a supply pin of any instance is not connected;
* more than 35% of the cells are SLVT.

Equivalence
-----------

The netlist that placement writes is proved equal to the RTL with the scan enable held at
0 and the scan outputs removed from both sides, so that the scan flops act as the plain
flops they replaced. The proof starts from any power-up state of the netlist and needs no
reset. Where the RTL reads past the end of an array, the reference holds an x that the
netlist may resolve to any value, and the proof accepts any value there.

Timing and physical views
-------------------------

The top reads the tile through a LEF and three Liberty views. Each Liberty view is written
in a session of its own, with only that corner's libraries loaded, because with several
corners loaded every view would get the slow corner's clock-to-output and hide hold misses
at the top. The views are written from ``constraints/btu_tile_views.sdc``, which has no
driving cells, because a driving cell on the clock port would be counted into every arc.

Port budgets
------------

Every tile port meets a register of the top's spine across one channel of at most 10 um.
Inputs come from the column's dispatch registers and reset registers, and outputs go to the
column's result merge and straddle merge. The budgets count from the mean clock arrival at
the tile's registers, as sign-off measures them.

.. list-table::
   :header-rows: 1

   * - Port group
     - Direction
     - External delay, max
     - External delay, min
   * - ``ray_*``, ``in_*``, ``rst_n``, ``res_ready``, ``str_ready``, ``scan_en``, ``scan_in``
     - input
     - 330 ps
     - 0 ps
   * - ``ray_ready``, ``in_ready``, ``res_*``, ``str_valid``, ``str_data``, ``scan_out``
     - output
     - 330 ps
     - 0 ps

The external delay of 330 ps is 35% of the 943.4 ps period. On the input side it must
cover the top's launch and its wire to the tile pin at SS with the 5% derate:

.. list-table::
   :header-rows: 1

   * - Part of the top's input path
     - Delay at SS
   * - clock to output of an RVT ``DFFHQNx2`` at about 6 fF
     - 107 ps
   * - 5% late derate on it
     - 5 ps
   * - buffer driving up to 60 um of spine and channel wire (about 11 fF)
     - 45 ps
   * - wire delay of that run on M4 and M5
     - 5 ps
   * - skew allowance between the top's registers and the tile's
     - 50 ps
   * - total
     - 212 ps

This leaves about 120 ps of the 330 ps for a second buffer or a longer run along the spine.
The tile then has 943.4 - 330 - 28 ps, less its flop's setup time, from its pin to its
first register, which holds only an input buffer and the input register's enable logic.
The output side is symmetric: the tile uses up to 613 ps from its clock to its pin, and
the top keeps 330 ps for the wire to its merge register and the merge logic in front of
it. The minimum delays of 0 ps make the tile meet hold against a top path of no delay.
The top's constraints use the same split. The ports are driven by ``BUFx2_ASAP7_75t_R``
and load each output with 5 fF in both modes.

Constraints
-----------

The constraints are in picoseconds and femtofarads, as the ASAP7 libraries are.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``constraints/btu_tile_func.sdc``
     - ``gclk`` at 943.4 ps on ``clk``, ``scan_en`` held at 0
   * - ``constraints/btu_tile_shift.sdc``
     - ``gclk`` at 10 ns, ``scan_en`` held at 1
   * - ``constraints/btu_tile_drive.sdc``
     - driving cells of the inputs, read by both modes
   * - ``constraints/btu_tile_ports.sdc``
     - uncertainty (8 ps hold, 28 ps setup), 5% derates on cells and nets, output loads and
       the port budgets, read by every mode
   * - ``constraints/btu_tile_views.sdc``
     - the functional clock and the port parts without driving cells, for the views

ECO stages
----------

Each level has a scripted ECO stage on its routed database, between routing and finish.
Both are part of the chain that ``make signoff`` and ``make handoff`` build, because the
finish stage of each level reads the ECO's database. Each stage times the routed wires as
extracted, locks every cell that it has not changed for the detailed placement, removes
the wires of each net whose pins changed or moved, and routes only those nets again. Its
report is timed on a new extraction, and it fails on any router violation left.

.. list-table::
   :header-rows: 1

   * - Stage
     - Make target
     - Script
     - Takes
     - Changes
   * - tile ECO
     - ``eco-tile``
     - ``flow/tile/eco.tcl``
     - ``layout/route.odb`` with the route stage's ``route.spef``, the SS and FF
       libraries, the functional constraints with ``scan_en`` free
     - sizing and buffering for slew, load and setup at SS, hold repair at FF
   * - top ECO
     - ``eco-top``
     - ``flow/top/eco.tcl``
     - ``layout/route.odb``, the SS and FF libraries with the tile's and SRAM's views, the
       flow constraints
     - one size step up on the slowest clock buffer above each late register and on the
       driver of each clock net with more than 60 ps of slew at SS, tile clock pin balance, a
       ``BUFx4`` below each north input pin in the north band, setup repair at SS by sizing,
       pin swaps and threshold swaps
       alone, hold repair at FF

The tile's stage repairs slew, load and fanout first, then setup at SS to 10 ps without
moving cells, and then hold at FF to 5 ps on the endpoints that miss it
(``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN``, in ps, set other margins). These lie below
what the routed tile meets (setup +19.4 ps, hold +6.0 ps on the flow's extraction), so on
the present tile the stage passes the routed database on unchanged, and the views that the
top is built on stay as they were. Wider margins padded hundreds of hold endpoints, and the
changed views moved the top's repaired global route past its floor, as the run record Tile
back end 09 shows. The top's stage is described in Top back end, section Clock and hold
ECO.

Metal-only changes
~~~~~~~~~~~~~~~~~~

Neither level's flow places spare cells, so a metal-only change to the released layout can
only connect existing cells differently. A change that needs a new gate needs spare cells
in the base layers, which a new layout would have to place after global placement, with
their inputs tied and marked dont_touch (combinational gates only, since a dont_touch flop
stops the clock tree builder). On such a layout the change is made on the final database:
fillers removed, the edits or the reconnected spares, the wires of every touched net
removed, an incremental global route and a detailed route of those nets, fill again, and
the GDS and views written again. The router may also move wires of untouched nets next to the changed ones.
To keep whole masks unchanged, the other nets must be held as special wires in a separate
session from the DEF, and the new wiring spliced into the released DEF.

Continuous integration
----------------------

``.ci/run`` installs what the build uses and runs ``make ci``. That target runs each step
below, whether or not an earlier one failed, and ends with a line that counts the steps
that passed and failed:

.. list-table::
   :header-rows: 1

   * - Step
     - What it runs
   * - ``function-btu_tile``
     - ``signoff run --only lock,design,bench,coverage`` on the tile
   * - ``mutants-btu_top``
     - ``signoff run --only lock,design,bench,coverage,mutants`` on the top, whose bench
       also runs every tile
   * - ``place-tile``
     - the tile's flow through placement, with the checks above
   * - ``eqcheck-tile``
     - the equivalence of the placed tile netlist with the RTL
   * - ``early-tile``, ``early-top``
     - ``signoff run --early`` on each level's placed DEF, the top placed on the placed
       tile's views
   * - ``check-floorplan``
     - the floorplan and scan targets of both levels
