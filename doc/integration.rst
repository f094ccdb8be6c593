Chip integration notes
======================

Denbigh-BTU is delivered as one hard block, ``btu_top``, of 503.712 x 316.440 um, and the
GPU places it once for each shader core. It holds eight copies of the hardened tile
``btu_tile`` and two SRAMs, and it owns every metal layer over its outline, M8 and M9
included. The LEF and Liberty views give its pins, obstructions and timing arcs. This
document gives what integration needs beyond them. The files of the package are listed in
the Hand-off package document.

Figures come from the release run of Release 1.6 (commit 56f8dc5), which the Releases
document records: both levels built from a clean checkout, signed off and packaged.

Traffic
-------

The sustained rate of 16 box tests a cycle needs about 72 nodes in flight, which is about
five independent nodes for each of the 16 ray slots, with node traffic that alternates
between the two tiles of every column. Traversal must issue nodes that way. With one node
per ray in flight the unit reaches about 3.6 box tests a cycle. Ports, formats and ordering
rules are specified in Denbigh-BTU interface.

Pins
----

Every port has a pin on one edge, on two layers where the bus is wide. The north and south
edges use M5 and M7, and the west and east edges M4 and M6. Positions are measured along
the edge from the die's south-west corner. The table is read from the routed database by
``scripts/pin_map.tcl`` (``make pin-map``), on the layout of the release run; it is the
same as that of Release 1.0.

.. list-table:: Pins of ``btu_top``
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Pins
     - From (um)
     - To (um)
   * - ``node0_*``
     - north
     - M5, M7
     - 322
     - 46.608
     - 82.576
   * - ``node1_*``
     - north
     - M5, M7
     - 322
     - 131.216
     - 161.168
   * - ``ray_*``
     - north
     - M5, M7
     - 263
     - 239.888
     - 263.824
   * - ``gclk``
     - north
     - M7
     - 1
     - 251.536
     -
   * - ``rst_n``
     - north
     - M7
     - 1
     - 252.176
     -
   * - ``node2_*``
     - north
     - M5, M7
     - 322
     - 336.588
     - 372.496
   * - ``node3_*``
     - north
     - M5, M7
     - 322
     - 421.136
     - 457.104
   * - ``result0_*``
     - south
     - M5, M7
     - 66
     - 72.976
     - 76.560
   * - ``result1_*``
     - south
     - M5, M7
     - 66
     - 137.196
     - 161.100
   * - ``scan_in``, ``scan_out``
     - south
     - M5, M7
     - 96
     - 239.888
     - 263.824
   * - ``scan_en``, ``tdo``, ``tms``, ``test_mode``, ``tdi``, ``tck``, ``trst_n``
     - south
     - M5 (``scan_en``, ``tdi``, ``trst_n``), M7
     - 7
     - 247.308
     - 256.236
   * - ``result2_*``
     - south
     - M5, M7
     - 66
     - 342.544
     - 366.540
   * - ``result3_*``
     - south
     - M5, M7
     - 66
     - 427.152
     - 431.120
   * - ``fill_in``
     - west
     - M4, M6
     - 288
     - 116.368
     - 200.076
   * - ``scan_fill_in``, ``fill_rst_n``, ``fill_clk``
     - west
     - M4, M6
     - 3
     - 137.484
     - 158.028
   * - ``fill_out``
     - east
     - M4, M6
     - 288
     - 116.368
     - 200.076
   * - ``scan_fill_out``
     - east
     - M6
     - 1
     - 138.640
     -

Node channel k lies over column k, and result channel k under it. ``fill_in`` and
``fill_out`` span the same heights, but a bit of one does not lie at the height of the same
bit of the other, so neighbours placed side by side need a short crossing of the bus.

Clocks
------

``gclk``, ``fill_clk`` and ``tck`` are asynchronous to each other. Each has its own tree
inside the block, from its pin to every register, tile registers included. The insertion
delay below is the mean clock arrival at the block's registers, measured from the pin.

.. list-table:: Insertion delay and port register spread, Release 1.6
   :header-rows: 1

   * - Clock
     - Period
     - Insertion SS (ps)
     - Insertion TT (ps)
     - Insertion FF (ps)
     - Port registers from their mean, SS / TT / FF (ps)
   * - ``gclk``
     - 943.4 ps (10 ns in scan shift)
     - 455.7
     - 327.1
     - 257.0
     - 26.8 / 27.4 / 26.3
   * - ``fill_clk``
     - 1.0 ns (10 ns in scan shift)
     - 221.0
     - 172.0
     - 144.5
     - 3.4 / 2.6 / 2.5
   * - ``tck``
     - 20 ns
     - 200.4
     - 142.9
     - 111.9
     - 5.2 / 11.9 / 13.7

Every port budget below counts from this mean arrival, not from the pin. The chip's tree
must therefore deliver the clock to the block's pin earlier, by the block's insertion
delay, than to its own registers on the other side of each port. Any difference between
the chip's register clock and the block's mean arrival comes out of the chip's share of
the port budget, because the block's budgets hold no allowance for it. Inside the block
the specification bounds the ``gclk`` skew over the registers of both levels to 100 ps,
and sign-off holds the port registers of every clock within 5% of the period of their mean
(47.2 ps for ``gclk``). The release run meets both: the spread over both levels is 93.4 ps
at SS on the falling edge (``make check-flat-timing``), and the port registers lie within
27.4 ps of their mean.

The clock slew at the block's registers is 26.1 ps at TT in the release run, within the 60 ps that
sign-off allows. The clock pins are timed with a ``BUFx2_ASAP7_75t_R`` driver like every
other input.

Port budgets
------------

Budgets are external delays in the block's constraints (``constraints/btu_top_io.sdc``),
counted from the mean arrival of the named clock at the block's registers. The maximum
is the share of the period that belongs to the chip, and the minimum of 0 ps makes the
block meet hold against a chip path of no delay. Every input is assumed driven by a
``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``ray_*``, ``node*_valid``, ``node*_data`` in; ``ray_ready``, ``node*_ready`` out
     - ``gclk``
     - 380 ps
     - 380 ps
   * - ``result*_ready`` in; ``result*_valid``, ``result*_data`` out
     - ``gclk``
     - 425 ps
     - 425 ps
   * - ``scan_en``, ``test_mode``, ``scan_in`` in; ``scan_out`` out
     - ``gclk``
     - 380 ps
     - 380 ps
   * - ``fill_in``, ``scan_fill_in`` in; ``fill_out``, ``scan_fill_out`` out
     - ``fill_clk``
     - 550 ps
     - 500 ps
   * - ``tms``, ``tdi`` in; ``tdo`` out
     - ``tck``
     - 6,000 ps
     - 6,000 ps

``rst_n`` and ``trst_n`` are asynchronous. They are given an arrival at their clock's edge
and bounded to 943.4 ps and 10 ns respectively, with no hold check. ``fill_rst_n`` has no
load. In the functional and memory test modes ``scan_out`` keeps only its hold check,
since the tester reads it only while shifting.

The constraints take the mean arrival from the procedure ``at_mean_arrival`` of the
sign-off command's SDC helper (``/opt/signoff/sdc.tcl``). A chip flow without that helper
must set the same reference: the clock of each budget with a latency equal to the block's
insertion delay of the corner.

Fill bus
--------

The load-store unit's fill bus crosses the block from west to east on ``fill_clk``. It
passes through two 288-bit register stages with no reset and no connection to ``gclk``
logic, so ``fill_out`` is ``fill_in`` delayed by exactly two rising edges of
``fill_clk``. Stage 1 takes ``fill_in`` and lies in a band 8.64 um wide centred at one
third of the die's width (167.9 um from the west edge). Stage 2 drives ``fill_out`` and
lies in the same band at two thirds (335.8 um). Both bands span the spine's rows. Between
the pins and the stages the bus runs over the tiles on M6 and drops to the stages on M7.

Times below count from a rising edge of ``fill_clk`` at the block's mean register
arrival. The west neighbour may deliver ``fill_in`` up to 550 ps after that edge and must
hold it until the edge itself. The block then keeps the rest of the 1.0 ns period for its
wire to stage 1. ``fill_out`` is stable from 500 ps before the following edge and changes
no earlier than the edge that launches it, which leaves the east neighbour 500 ps. The
setup uncertainty of 28 ps and the hold uncertainty of 8 ps are on the block's side of
these figures. The release run meets every budget, with +17.3 ps of setup at SS and
+17.8 ps of hold at FF as its worst slacks over all paths of the block.

The stages hold no state that a reset must clear.
``fill_rst_n`` must be asserted together with the load-store unit's own reset, whose idle
words flush both stages. A word driven in the first ``fill_clk`` cycle after that reset
ends leaves ``fill_out`` two edges later.

Power
-----

The block connects to VDD and VSS bumps on a 50 um grid over its whole outline, starting
25 um from the die's south-west corner. The grid has 10 columns and 6 rows, 30 bumps of
each net. A bump is VDD where the sum of its column and row is even and VSS where it is odd, so the
nets alternate in both directions. Each bump is taken as a 16 um pad that feeds its net on
every M9 strap of that net under it. The drop figures hold only for this grid. A chip
whose bumps fall elsewhere over the block must repeat the drop analysis.

The block owns M8 and M9 over its outline. The chip must not route signals there, and it
feeds the block only through the bumps.

.. list-table:: Supply straps
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of one net (um)
     - Where
   * - M5
     - vertical
     - 0.12
     - 5.4
     - tiles (their supply pins), spine and SRAMs
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - whole core
   * - M7
     - vertical
     - 0.544
     - 10.8
     - whole core
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - whole core
   * - M9
     - vertical
     - 1.6
     - 10.8
     - whole core

VDD and VSS straps alternate at half the pitch on every layer. Over the tiles, M6 has
further straps beside the regular ones, so that each net lands within 2.4 um of every
tile's pin edge and twice within 0.81 um of every tile's centre row. The nominal supply is
0.63 V at SS.

.. list-table:: Power and drop under the virus at SS, Release 1.6
   :header-rows: 1

   * - Figure
     - Value
   * - block power in the top's sign-off run over the virus's window (each tile at the
       24.03 mW of its own run and the SRAMs at the power of their views, an estimate)
     - 258.2 mW
   * - block power in the project's power check over the same window, both levels'
       routed netlists with their parasitics (Power checks, section Power ratio)
     - 255.5 mW
   * - current of each rail, the larger power over 0.63 V
     - 410 mA
   * - mean current of one bump, rail current over 30 bumps
     - 13.7 mA
   * - worst static drop of the top, VDD, in its sign-off run
     - 10.99 mV (1.74%) at ``u_tile_3``
   * - worst static drop of the top, VSS, in its sign-off run
     - 10.92 mV (1.73%) at ``u_tile_0``
   * - worst drop of a tile instance, both levels, at 1.25 times the virus's power
     - 2.83% of 0.63 V (``u_tile_3``, VDD), against 3%

The rail currents follow from the total power, since every supply current of the block
enters through the bumps.

Resets
------

Each clock domain has its own reset, and a reset of one domain leaves the others running.
No order between the three resets is required.

``rst_n`` may be asserted and released at any time. The block synchronizes both edges to
``gclk``, so ``gclk`` must run during reset, and ``rst_n`` must stay low for at least two
``gclk`` cycles. Counting from the first rising edge at which the synchronizer samples the
new level (edge 1), the input ready signals and result valids are low after edge 3, the
top's logic is reset at edge 4 and the tiles at edge 5. After release the ready signals are
high after edge 4, so the first transfer can happen at edge 5. Every node in flight is
dropped without a result, and every ray must be loaded again.

``fill_rst_n`` has no effect inside the block (section Fill bus).

``trst_n`` resets the TAP asynchronously, to Test-Logic-Reset with IDCODE in the
instruction register, and clears the memory test's start level and held status. It must
be pulsed at power-up, because reaching Test-Logic-Reset through ``tms`` leaves the start
level as it is. It may be released only while ``tck`` is low.

Test
----

Scan
~~~~

Every flop but the TAP's and the synchronizers' is a muxed-D scan flop. Scan shift runs with ``test_mode`` and
``scan_en`` high and ``gclk`` and ``fill_clk`` at 10 ns (100 MHz). ``test_mode`` holds the
reset synchronizers transparent, so ``rst_n`` acts directly during scan test. Capture runs
with ``scan_en`` low and ``test_mode`` high.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Length (flops)
   * - 48
     - ``gclk``
     - ``scan_in[k]`` to ``scan_out[k]``
     - 1,729 to 1,732
   * - 1
     - ``fill_clk``
     - ``scan_fill_in`` to ``scan_fill_out``
     - 576

Chain ``6t+j`` runs through a segment of the top's flops and then chain j of tile t. The
scan flop has only an inverted output, so every flop inverts, and a chain of odd length
delivers its input inverted. The TAP's flops and both stages of every synchronizer are off
the chains. A full load takes 1,732 shift cycles (lengths of the release run's netlists,
as ``make check-scan-top`` traced them). The shift budgets are those of section
Port budgets, in the 10 ns period.

Test access port
~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a four-bit instruction register. The block has no chip
pins, so it has no boundary-scan register. ``tdo`` changes on the falling edge of ``tck``
and is never tristated.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``4'b0000``, ``4'b0010``
     - EXTEST, SAMPLE/PRELOAD
     - BYPASS
   * - ``4'b0001``
     - IDCODE
     - 32 bits, ``32'h0B7D_0001``
   * - ``4'b1000``
     - MBIST_CTRL
     - 1 bit, the start level, written at Update-DR
   * - ``4'b1001``
     - MBIST_STATUS
     - 16 bits, captured at Capture-DR
   * - all others
     - BYPASS
     - 1 bit

Memory test
~~~~~~~~~~~

The memory test runs March C- with a solid and a checkerboard background over both SRAMs
at speed on ``gclk``, and the ``mbist`` mode times it at the functional period.

1. After power-up, pulse ``trst_n``, which clears the start level.
2. Load MBIST_CTRL and write 0, then write 1. The start level is synchronized to
   ``gclk``, and the ray and node ready signals are low after the third ``gclk`` edge at
   which the synchronizer samples it high.
3. Work in flight may finish for 256 ``gclk`` cycles, after which the rest is discarded and
   status bit 3 is set. The test then takes 2,560 cycles, so ``done`` rises at most 2,820
   ``gclk`` cycles (about 2.7 us) after the test starts.
4. Load MBIST_STATUS and read it, and repeat until bit 0 (``done``) is set. The status is
   readable within four ``tck`` cycles of ``done``.
5. Assert ``rst_n`` before functional use. The ``gclk`` domain stays closed after the test,
   because both SRAMs then hold test patterns.

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - Bits
     - Meaning
   * - 0
     - done
   * - 1
     - ray mirror failed
   * - 2
     - straddle queue failed
   * - 3
     - work in flight was discarded at the start
   * - 9:4
     - first failing address
   * - 10
     - first failing SRAM: 0 for the ray mirror, 1 for the straddle queue
   * - 15:11
     - zero

Another run needs the start level written low and high again. ``rst_n`` during a run stops
it, and the status then reads not done.

The tile for a derivative
-------------------------

A derivative block can place ``btu_tile`` on its own from the tile's views in the package.
The tile is 120.528 x 120.960 um. Every signal pin lies on its north edge on M3, and its
supply pins are the vertical M5 straps over the full core height, 0.12 um wide, VDD from
1.35 um and VSS from 4.05 um off the west edge, each net every 5.4 um. The tile routes on
M2 to M5 and obstructs them, and leaves M6 and above to its parent.

The parent must:

* place the tile on a grid of 0.432 um across and 1.08 um up, mirrored (MX) where its pins
  must face south, so that rows and tracks stay aligned;
* lay M6 straps that land on every tile M5 strap of the same net at least every 5.4 um
  and within 2.4 um of the tile's pin edge, because the tile's own drop (0.53%, 3.36 mV on
  VDD, in the release run) was analysed with its supply fed only at such landings;
* clock the tile's pin earlier than its own registers by the tile's insertion delay, which
  the Liberty views give as the ``max_clock_tree_path`` arc (rising, at an ideal input
  edge: 245.0 ps at SS, 183.0 ps at TT, 149.0 ps at FF; the ``min_clock_tree_path`` arc
  gives 204.5, 151.7 and 121.9 ps);
* meet the tile's port budgets of 330 ps on inputs and outputs, counted from the tile's
  mean clock arrival, with registers of its own on every tile port and ``rst_n`` from a
  register;
* join the tile's six scan chains (1,465 to 1,466 flops) and hold ``scan_en`` low outside
  scan.

The tile's Liberty views are written one corner a session from constraints without
driving cells, so each view carries its own corner's clock-to-output. Its signals and their
timing are specified in Denbigh-BTU design plan, section Tile interface.

Open items
----------

These are open in the release run and stand in the project's open list.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - What it means for integration
   * - tile resolution
     - nodes where the exponents of ``|s * r|`` of two axes with products differ by 6 or
       more straddle clear hits and misses
     - none at the ports; such children go to the binary32 re-test
