Denbigh-BTU floorplan
=====================

The top ``btu_top`` places its eight tiles in two rows of four around a horizontal spine.
The spine holds every standard cell of the top and both SRAMs. Column k is formed by tile
``u_tile_k`` in the north row and ``u_tile_(k+4)`` in the south row. The north row is
mirrored about the x axis (MX) and the south row is not rotated (R0), so the pins of every
tile, which all lie on the tile's own north edge, face the spine. Rows of standard cells
exist in the spine and in the north band between the die's north edge and the north
tiles, which holds a buffer for each ray and node input. The channels beside the tiles
carry wires alone, because rows there would be too short for taps.

Outline
-------

The outline follows from the tile's abstract, whose size the floorplan reads from its LEF.
All sizes snap to the tile's grid of 0.432 um across and 1.08 um up, so that mirrored tiles
stay on rows and tracks.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - tile ``w`` x ``h``
     - 120.528 x 120.960 um (frozen outline)
     - first synthesis at 58% utilization of its synthesized and scan cells
   * - edge margin ``e``
     - 4.32 um
     - room for the port wires to rise to M6 and M7
   * - channel between tiles ``c``
     - 4.32 um
     -
   * - channel between a tile and the spine
     - 2.16 um
     - one halo
   * - spine rows ``r``
     - 61.56 um
     - SRAM height 46.8 um, two halos of 2.16 um and a band of cells of at least 5 um above
       and below, rounded up to 1.08 um
   * - spine ``s``
     - 65.88 um
     - ``r`` plus both channels
   * - die width
     - 503.712 um
     - ``2e + 4w + 3c``
   * - die height
     - 316.440 um
     - ``2e + 2h + s``


Spine
-----

Each column's node dispatch, result merge and straddle merge are placed in the spine below
or above their column by the placer. The two SRAMs sit at the spine's centre, 21.6 um
apart, with their pin edges facing each other. The gap holds the replay datapath and one
hold buffer for each SRAM input. Every SRAM has a halo of 2.16 um in which no cell is
placed.

The fill bus stages are fenced. Stage 1 (the flops that ``fill_in`` reaches) is placed in
a band 8.64 um wide centred at one third of the die's width, and stage 2 (the flops that
drive ``fill_out``) in the same band at two thirds. Both bands run the full height of the
spine's rows. Other cells may share the bands.

Macros
------

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Place
     - Orientation
   * - ``u_tile_0`` to ``u_tile_3``
     - ``btu_tile``
     - north row, column 0 to 3
     - MX
   * - ``u_tile_4`` to ``u_tile_7``
     - ``btu_tile``
     - south row, column 0 to 3
     - R0
   * - first SRAM by name
     - ``fakeram7_64x256``
     - spine centre, west of the gap
     - MY (pins east)
   * - second SRAM by name
     - ``fakeram7_64x256``
     - spine centre, east of the gap
     - R0 (pins west)

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Place
   * - north
     - ``gclk``, ``rst_n``
     - at the centre, on M7
   * - north
     - ``ray_*``
     - 24 um centred on the die, round ``gclk`` and ``rst_n``
   * - north
     - ``nodeK_*``
     - 36 um over column k, centred on columns 0 and 3, and 2 um from the outer edge of
       columns 1 and 2, which leave the centre to the ray channel
   * - south
     - ``resultK_*``
     - under column k, 24 um
   * - south
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 24 um centred on the die
   * - west
     - ``fill_in[143:0]``
     - 20 um of the north row next to the spine
   * - west
     - ``fill_in[287:144]``
     - 20 um of the south row next to the spine
   * - west
     - ``fill_clk``, ``fill_rst_n``, ``scan_fill_in``
     - spine
   * - east
     - ``fill_out`` and ``scan_fill_out``
     - as ``fill_in`` on the west edge

Pins on the north and south edges use M5 and M7, those on the west and east edges M4
and M6. Signals of the top route on M2 to M7. The tiles route on M2 to M5.

The pin placer orders each bus inside its span. Every input net runs down to the spine
on M7 across the north tile, and the node skid registers of column k stay below column k.

North band
----------

The core reaches 3.78 um (14 rows) above the north tiles and stops 0.54 um short of the
north edge. The taps' halo of 2.16 um round each tile leaves the top six rows (1.62 um)
for cells. These rows carry taps at the usual 25 um pitch and get their M1 and M2 rails
from the grid's follow-pin straps. Each gap between their taps is covered by a placement
blockage, so that placement, the clock tree and the repairs keep every cell in the
spine.

The ECO on the routed database removes the blockages and puts a ``BUFx4`` below each of
the 1,547 north input pins, on the nearest free site. The port's net is then about 2 um
long, so the specification's ``BUFx2`` drives only that stub, and the band buffer drives
the 130 to 190 um over the north tile to the spine. Driven by the ``BUFx2`` alone, these
nets reached 0.354 ns of slew at SS against 0.32 ns, most of their load being coupling to
the neighbouring input nets. Band buffers placed and locked by the floorplan instead
pulled the replay datapath and the dispatch counters apart across the SRAMs (Top back
end 08), which is why they wait for the routed database.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch of one net (um)
     - Where
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
     - spine and north band
   * - M5
     - vertical straps
     - 0.12
     - 5.4
     - spine and SRAMs (cut over the tiles, which own M5)
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
     - whole core
   * - M7
     - vertical straps
     - 0.544
     - 10.8
     - whole core
   * - M8
     - horizontal straps
     - 1.6
     - 5.4
     - whole core
   * - M9
     - vertical straps
     - 1.6
     - 5.4
     - whole core

VDD and VSS straps alternate at half the pitch on every layer. The tile is fed only where
the top's M6 straps cross its M5 supply straps. An M6 strap of each net crosses every tile
M5 strap every 5.4 um, which bounds the length of M5 that carries a tile's current to a
via. The gaps between M6 straps (2.41 um, about 37 M6 tracks) and between M7 straps
(4.86 um, about 75 M7 tracks) are the signal sub-bands in which the node, result and fill
buses cross the tiles. The SRAMs' M4 supply pins are joined to the M5 straps above them.

Each tile row has one more M6 strap, of the net whose regular strap lies farthest from the
row through the tiles' centre, 0.27 um from that row (VDD at 251.91 um over the north row,
VSS at 64.53 um over the south row). The grid script places it from the tiles' placement.
It takes about seven M6 tracks from one sub-band in the middle of each tile. The reason is
given in Power checks, section Drop maps.

Bumps lie on a 50 um grid starting 25 um from the die's lower left corner, VDD where the
sum of column and row is even and VSS where it is odd, so the nets alternate in both
directions. A bump is taken as a 16 um pad. It feeds its net at four points, 4 um apart,
on every M9 strap of that net that runs under the pad. ``scripts/bump_sources.tcl`` writes
these points from the grid as built into ``signoff/btu_top.power.toml``, which the sign-off
configuration includes. With an M9 pitch of 5.4 um per net, every pad covers three straps
of its own net.

The drop limit is 3% of the supply per rail at 1.25 times the virus's power. The drops of
the two levels add, so the top is given 2.25% and the tile 0.75%. Static drop scales with
current, so at the virus's own power the limits are 1.8% for the top and 0.6% for the tile.
Every SRAM is counted as 3 mW on top of its Liberty power.

SRAM derates
------------

The kit gives ``fakeram7_64x256`` a typical view only. Its arcs are scaled at every corner
by the kit's own ratio of slow and fast to typical delay for SRAM-Vt cells, which sign-off
requires to be at least 10% for a typical-only view. ``scripts/sram_derate.py`` reads the
INVBUF, SIMPLE, AO, OA and SEQ libraries of the SRAM-Vt flavour at TT, SS and FF, takes
each cell's rise and fall delay at the third slew and third load of its table, and forms
the ratio of each corner to TT over the 200 cells present in all three.

.. list-table::
   :header-rows: 1

   * - Ratio
     - Median
     - Decile towards the bound
     - Extreme
   * - SS / TT
     - 1.504
     - 1.562
     - 1.639
   * - FF / TT
     - 0.716
     - 0.689
     - 0.667

The median is used, because the SRAM's read path is a mix of gates and a sense stage
rather than any one cell. A derate on the library cell replaces the global 5% OCV for
that cell instead of adding to it, so each derate carries the OCV too:

.. list-table::
   :header-rows: 1

   * - Arcs
     - Derate
     - Value
   * - clock to ``rd_out``, late
     - ``-cell_delay -late``
     - 1.50 x 1.05 = 1.575
   * - clock to ``rd_out``, early
     - ``-cell_delay -early``
     - 0.72 x 0.95 = 0.684
   * - setup of ``ce_in``, ``we_in``, ``addr_in``, ``wd_in``
     - ``-cell_check -late``
     - 1.50 x 1.05 = 1.575
   * - hold of the same pins
     - ``-cell_check -early``
     - 1.50 x 1.05 = 1.575

A larger setup or hold time is the pessimistic one, and the slow corner's is the largest,
so both checks take the slow ratio. Every derate applies at every corner, because one
constraint file serves them all, which errs towards pessimism at the corner where a
derate does not belong. Every figure that rests on the SRAM's timing is therefore an
estimate. ``make check-flat-timing`` prints the slack of the paths into and out of each
SRAM in every mode at SS and FF.

Scan
----

The top's own ``gclk`` flops are cut into 48 segments, one in front of each tile chain.
Port ``scan_in[6t+j]`` feeds a segment, whose last flop feeds ``scan_in[j]`` of tile t,
whose ``scan_out[j]`` drives port ``scan_out[6t+j]``. The flops of a column are split by
height between its north and south tile, and each half is split across the tile's six
chains in bands of 5.4 um. The fill stages form one chain of their own on ``fill_clk``
from ``scan_fill_in`` to ``scan_fill_out``. The TAP's flops and both stages of every
``btu_sync`` stay off the chains. A chain holds at most 2,000 flops. Chains invert at every
flop, because the scan flop has only an inverted output.

Checks
------

``scripts/check_floorplan.tcl`` holds each placed level to this floorplan and exits with
a failure on any miss. It checks the tile's utilization (58% within 4 points), the tile's
pins on its north edge, every routing layer limit (M5 for the tile, M7 for the top), the
tile orientations, the channels (at most 10 um), the SRAM pins facing each other, cells
outside the spine (taps, fill and input buffers may stand in the north band) or inside an
SRAM halo, the edge of every top pin and the column of every
node and result pin, and the scan chains (48 through the tiles, one fill chain, at most
2,000 flops each, none ending on a synchronizer's first stage, no TAP or synchronizer flop
on a chain).
