Power checks
============

Denbigh-BTU is signed off under a power virus, the testbench run ``+test=virus``. It keeps
every tile busy, holds replay at its ceiling of one re-test every six cycles, toggles all
288 bits of the fill bus in every ``fill_clk`` cycle and reloads rays while it runs. Its
nodes are read from ``tests/cases/virus_nodes.hex`` (``+node_vectors=``) and its rays from
``tests/cases/virus_rays.hex`` (``+ray_vectors=``). Four project scripts judge what sign-off
does not: the vectors' weighted switching, the virus's power against the sustained
workload's, the drop of each tile instance summed over both levels, and timing of both
levels as one design.

.. list-table::
   :header-rows: 1

   * - Make target
     - Script
     - Passes when
   * - ``virus-vectors``
     - ``tests/cases/virus_candidates.py``, ``scripts/virus_wsa.py``
     - every candidate passes the bench on the routed netlists and has a worst window;
       writes ``tests/cases/virus_nodes.hex`` and ``tests/cases/virus_rays.hex``
   * - ``check-virus-ratio``
     - ``scripts/power_ratio.py``, ``scripts/power_ratio.tcl``
     - every cell output of the routed netlists takes its activity from the simulation,
       and the virus draws at least 1.3 times the sustained workload's power at SS
   * - ``virus-activity``
     - ``scripts/virus_activity.py``
     - writes the virus's activity over its window for the top and for each tile instance
   * - ``check-ir-sum``
     - ``scripts/ir_sum.py``
     - the top's drop at each tile instance's pins plus the tile's own drop, at 1.25 times
       the virus's power, is at most 3% of 0.63 V (18.9 mV) on each rail
   * - ``check-flat-timing``
     - ``scripts/flat_timing.tcl``
     - setup and hold are met in every mode at SS and FF, and the ``gclk`` insertion delay
       spreads by at most 100 ps over the registers of both levels

The targets are defined in ``tests/power.mk``. Each fails when an input is missing, when a
simulation does not end with ``BENCH PASS``, or when its last step does not print its PASS
line. The power targets take the routed netlists and parasitics of both levels
(``final.v`` and ``final.spef``), and simulate the top's netlist without its filler and tap
cells.

Virus vectors
-------------

The node file holds 4,096 nodes, one 320-bit node a line, in the order in which the bench
takes them: channel 0 to 3 in turn, the row bit alternating so that the two tiles of a
column alternate, and the slot bit alternating every second node of a tile. Each tile
therefore tests the rays of its two slots in turn. Tags are given by the bench. The ray
file holds eight rounds of 16 rays, slot 0 to 15. The first round is loaded at the start,
and the reloads of a slot take that slot's rays from rounds 2 to 8 in turn. The header of the chosen node file names the candidate, its worst window and its
plusargs (``+ray_percent=``, the share of cycles in which the ray channel offers a load).

All three axes take products in every node. The two slots of a tile hold rays of opposite
phases, whose operands differ in every bit class:

.. list-table:: Operands of the two phases
   :header-rows: 1

   * - Field
     - Phase 0 (even slot)
     - Phase 1 (odd slot)
   * - inverse direction
     - ``1.0101... * 2^-2``, signs + - + on x, y, z
     - ``1.1010... * 2^3``, signs - + - on x, y, z
   * - ray origin
     - ``1.0101... * 2^-4``, signs opposite to the inverse
     - ``1.1010... * 2^1``, signs opposite to the inverse
   * - parent origin (``complement`` nodes)
     - ``1.0101... * 2^-5`` with six random low bits, signs as the inverse
     - ``1.1010... * 2^6`` with six random low bits, signs as the inverse
   * - scale exponent field
     - 121 (``0111_1001``)
     - 134 (``1000_0110``)
   * - offsets (``complement`` nodes)
     - ``0xFF`` on an axis with a positive inverse, ``0x00`` on a negative one
     - the same rule, so every offset field flips

The plane of offset ``q`` multiplies ``|B|``, which carries the mantissa of the inverse
direction, by ``q'`` (``q`` or its complement, Tile, section Setup). With the offsets above,
``q'`` is ``0xFF`` on every plane of every child, and ``|B|`` changes from ``1.0101...`` to
``1.1010...`` from one node of a tile to the next, so every partial product of the twelve
plane products flips its bits at every node, while the product ``A = d * r`` sees new signs,
exponents and mantissas on all three axes. Reloads flip the low twelve mantissa bits of
every origin and inverse direction in alternate rounds, so the ray registers and the ray
mirror are written with changed data. ``aimed`` nodes keep the phases' rays and scale
exponents, but place the parent on the ray's path and split it into children as a BVH
builder would, so their parent origins and offsets follow that geometry.

Replay is filled by escape nodes. A y scale exponent field of 244 (``e(s)`` of 117) makes the
tile give up on every non-empty child (Tile, section Escape), and the other three children
are emptied, so each escape node sends exactly one child to the binary32 re-test. At four
nodes a cycle, one escape node in 23 (or 19) gives about 0.17 straddles a cycle, at or
above the ceiling of 1/6, so the queue stays filled.

.. list-table:: Candidates
   :header-rows: 1

   * - Candidate
     - Rays
     - Regular nodes
     - Escape nodes
     - Ray loads offered
   * - ``random``
     - random directions and origins
     - every field drawn at random
     - one in 23
     - 6%
   * - ``complement``
     - two phases
     - complement offsets
     - one in 23
     - 6%
   * - ``complement_reload``
     - two phases
     - complement offsets
     - one in 23
     - 25%
   * - ``complement_dense``
     - two phases
     - complement offsets
     - one in 19
     - 25%
   * - ``aimed``
     - two phases
     - a node of the phase's scale on the ray's path, 20 to 200 widths away, so
       children hit and the distance stage works
     - one in 23
     - 6%
   * - ``aimed_reload``
     - two phases
     - as ``aimed``
     - one in 23
     - 25%

Each candidate runs the virus on the routed netlists of top and tile, with the PDK's cell
models and no delays, and the bench module ``tests/cases/virus_dump.sv`` dumps every net of
the top and of each tile instance. ``scripts/virus_wsa.py`` takes the weighted switching
activity of each cycle as defined in section 5 of "On High-Quality, Low Energy BIST
Preparation at RT-Level": the sum over all nets of the net's toggles in the cycle, each
weighted by its fanout (the cell and macro input pins it drives, inside the tile for a net
that enters one). A cycle runs from one rising edge of ``gclk`` to the next, and the bench
counts cycles the same way. The candidate with the highest worst 200-cycle window is kept,
and its window is named in the file's header.

.. list-table:: Weighted switching, routed netlists of both levels, ``make virus-vectors``
   :header-rows: 1

   * - Candidate
     - Mean per cycle
     - Worst 200-cycle window, per cycle
     - Window (bench cycles)
     - Nodes accepted per cycle and channel
     - Ray loads
     - Children hit
   * - ``random``
     - 295,506
     - 325,762
     - 1043 to 1242
     - 1.00
     - 108
     - 111
   * - ``complement``
     - 302,155
     - 332,774
     - 1041 to 1240
     - 1.00
     - 108
     - 0
   * - ``complement_reload``
     - 304,273
     - 333,133
     - 549 to 748
     - 0.99
     - 390
     - 0
   * - ``complement_dense``
     - 258,304
     - 332,957
     - 536 to 735
     - 0.86 to 0.95
     - 333
     - 0
   * - ``aimed``
     - 272,139
     - 346,890
     - 323 to 522
     - 1.00
     - 101
     - 15,041
   * - ``aimed_reload``
     - 271,698
     - 348,106
     - 228 to 427
     - 0.93 to 0.98
     - 315
     - 14,423

Every run ended with ``BENCH PASS`` and replay at 0.167 a cycle, its ceiling, over the
bench's window of 1,200 cycles (cycles 300 to 1500), in which the acceptance above is
measured. ``aimed_reload`` was kept, with ``aimed`` 0.3% below it. Its window runs from
214.760 to 403.560 ns (cycles 228 to 427). Its frequent reloads make dispatch hold nodes of
the slot being loaded, so it accepts 0.93 to 0.98 nodes a cycle on each channel over the
long window, against 1.00 for ``aimed``. Nodes on the ray's path, whose children hit,
switch 4% more than the bit patterns, whose children all miss. The bit patterns
(``complement``) add only 2.2% over random fields (``random``).

Power ratio
-----------

All three workloads are simulated again on the routed netlists with a dump of every cell
pin, from the start of the window on (``+power_vcd``, ``+power_from_ns``,
``+power_to_ns``), because the timer annotates activity by pin and not by net. The virus is
judged over the window in the header of its vectors, and ``sustained`` and ``stress`` from
cycle 400 to 1800, inside the bench's own measurement of the rate. ``scripts/power_ratio.py``
cuts each dump to its window and keeps only the top's ports and the cells' outputs, from
which the timer carries activity to the loads. ``scripts/power_ratio.tcl`` then runs in the
layout tool on the same design for all three: the SS libraries, the routed netlists of both
levels linked as one hierarchy, the top's parasitics and the tile's once for each instance
(``read_spef -path``), and the functional constraints with propagated clocks. Behind the
clock tree every clock net takes its activity from the dump, so the output of each clock
gate, and the registers behind it, switch as simulated. The timer reports power by group,
and each cell's power is summed by level (the top's own cells and each tile instance) and by
the same groups.

The names match by construction, because the simulation runs the same netlists that the
timer reads. The check still counts the output pins of every leaf cell (574,622) and fails
when more than 0.1% of them have no activity of their own from the dump. A dump whose cells
are named differently (a hand-made dump with one cell under ``btu_tb/dut``) failed with
``power_ratio: FAIL, 574557 cell outputs of the virus run have no activity from its dump``.
The summed cells must also come within 0.5% of the timer's total.

Each SRAM counts as the specification's 3 mW in every workload, in place of the power that
its Liberty view gives (about 6 mW for both, nearly all internal power, which depends little
on the workload). The Liberty figure is printed beside it.

.. list-table:: Power at SS, routed netlists of the release run of Release 1.0 with parasitics and clock trees, ``make check-virus-ratio`` (mW)
   :header-rows: 1

   * - Workload
     - Window
     - Clock
     - Sequential
     - Combinational
     - SRAMs
     - Total
   * - virus
     - 214.760 to 403.560 ns
     - 22.63
     - 59.70
     - 131.02
     - 6.00
     - 219.35
   * - sustained
     - 377.36 to 1698.12 ns
     - 21.95
     - 49.92
     - 100.13
     - 6.00
     - 178.00
   * - stress
     - 377.36 to 1698.12 ns
     - 22.06
     - 51.13
     - 102.99
     - 6.00
     - 182.17

.. list-table:: Power by level at SS, same run (mW)
   :header-rows: 1

   * - Level
     - Virus
     - Sustained
     - Stress
   * - top's own cells, SRAMs included
     - 52.42
     - 37.48
     - 38.60
   * - each tile instance, lowest to highest
     - 20.69 (``u_tile_6``) to 21.02 (``u_tile_2``)
     - 17.38 (``u_tile_6``) to 17.74 (``u_tile_3``)
     - 17.87 (``u_tile_6``) to 18.05 (``u_tile_1``)
   * - one tile, clock / sequential / combinational
     - 2.24 / 6.08 / 12.42 (``u_tile_0``)
     - 2.24 / 5.16 / 10.21 (``u_tile_0``)
     - 2.24 / 5.29 / 10.39 (``u_tile_0``)
   * - top, clock / sequential / combinational
     - 4.72 / 10.91 / 30.80
     - 4.06 / 8.53 / 18.89
     - 4.17 / 8.85 / 19.58

Every cell output took its activity from the dump in all three runs (578,142 of 578,142),
and the cells summed to the timer's total. The SRAMs' Liberty power was 6.08 mW in the
virus and 5.98 mW in the other two. ``runs/power_01.rst`` holds lines of the reports of the
first run of the check, on the netlists that the flow of commit ffd0ca2 built, which gave
1.207; the layouts of commit 7d18ef6 gave 1.227. The vectors were chosen on the routed
netlists of 7d18ef6 and are committed; the check on the present netlists takes them and
their window as they are.

The virus draws 1.232 times the sustained power and 1.204 times the stress power, and the
check fails. The clock group (21.9 to 22.6 mW), the SRAMs (6.0 mW) and the leakage of the
other cells do not follow the data and make up about 37 mW of the sustained 178.0 mW.
The clock group differs by only 0.7 mW between the runs, as all three keep every tile at
full rate. A ratio of 1.3 needs 231.4 mW. In the tiles, where most of the power lies, the
virus adds 22% to the combinational power of traversal traffic (12.4 against 10.2 mW a
tile), as the plane products, setup and slab stages already work on two children in every
cycle under traversal traffic. The top's combinational power rises 63% (30.8 against
18.9 mW) with replay at its ceiling, the fill bus and the SRAM traffic. The top draws 1.2
to 2.4 mW more than on the layouts of 7d18ef6, with the four-entry result buffers and the
new clock stage; the tiles' figures are unchanged within 0.2 mW.

The SRAMs cannot be accessed in every cycle at replay's ceiling. The queue is pushed once
for each straddling child and popped once for each re-test, and the mirror is read once for
each re-test and written once for each ray load. Over the virus's window (205 clock edges
in the dump) the mirror took 47 writes and 34 reads and the queue 40 pushes and 34 pops.

``make virus-activity`` cuts the virus's dump to its window once more and writes one file
for the top with its tiles (``build/power/activity/btu_top.vcd``) and one for each tile
instance (``btu_tile_u_tile_0.vcd`` and so on), each rooted at its own instance. Read by the
timer on the tile alone with the tile's parasitics and constraints
(``read_vcd -scope u_tile_0``), the file of ``u_tile_0`` annotated every pin and gave
20.64 mW (clock 2.63, sequential 6.05, combinational 11.97), against 20.59 mW for that
instance in the run of both levels; both figures are from the layouts of 7d18ef6 and were
not taken again on the release (20.74 mW for ``u_tile_0`` in the run of both levels).

On the synthesized netlists without parasitics or clock tree, and with every gated clock
taken as running, the previous virus (rays flat in y) drew 122.8 mW against 116.2 mW for the
random-field stream, then the sustained workload, a ratio of 1.056.

Drop sum
--------

Sign-off writes ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` for each level, one line
for each instance pin with its layer, place and voltage. For every tile instance
``scripts/ir_sum.py`` takes the top's worst voltage at that instance's supply pins (the
points where the top's M6 straps land on the tile's M5 straps) and the worst voltage of the
tile's own run, turns each into a drop (0.63 V less the voltage on VDD, the voltage itself
on VSS), scales each drop from the power of its run to 1.25 times the virus's power, and
adds them. Static drop is linear in current, so the factor is 1.25 when both runs take the
virus as their workload. Where a dump names no instances, the pins are found on M5 and M6
inside the instance's outline, read from the top's DEF and the tile's LEF.

The script was first run on hand-made dumps in the sign-off format: it passed with a worst
instance at 2.44%, and failed with one instance raised to 3.53% (``ir_sum: FAIL, 2
instance rails above 3.0% of the supply``), with one instance deleted from the top's dump,
with a missing tile dump and with a line that cannot be read.

The virus is expected to draw about 1.4 times its present power once every plane multiplier
switches on all three axes in every cycle. Until that virus has been simulated, the grid is
planned at 1.4 times the present sign-off power, with the SRAMs' 3 mW scaled too, which errs
high. Both factors then become 1.75 (``IR_TOP_FACTOR`` and ``IR_TILE_FACTOR``). The top's
and the tile's own drops are scaled by 1.4 against their limits of 1.8% and 0.6%.

.. list-table:: Drop at SS, tile sign-off run 13.7 mW, top run 156 mW before and 158 mW after
   :header-rows: 1

   * - Figure
     - Grid without centre-row straps
     - With centre-row straps
     - Limit
   * - top, VDD (worst point)
     - 10.37 mV, 1.65% (``u_tile_2``)
     - 7.07 mV, 1.12% (``u_tile_5``)
     - 1.8%
   * - top, VSS (worst point)
     - 9.42 mV, 1.50% (``u_tile_4``)
     - 7.37 mV, 1.17% (``u_tile_0``)
     - 1.8%
   * - top at 1.4 times the power
     - 2.30%
     - 1.64%
     - 1.8%
   * - tile, own run (VDD, VSS)
     - 2.23 mV, 1.13 mV (0.35%)
     - unchanged
     - 0.6%
   * - tile at 1.4 times the power
     - 0.49%
     - 0.49%
     - 0.6%
   * - sum, worst instance at 1.25 times the power
     - 2.50% (``u_tile_2``, VDD)
     - 1.84% (``u_tile_2`` and ``u_tile_5``, VDD)
     - 3%
   * - sum, worst instance at 1.75 times the power
     - 3.50%, four north VDD rails fail
     - 2.58%, every rail passes
     - 3%

At 1.75 times the power the north tiles' VDD rails read 3.47% to 3.50% before the change
and 2.55% to 2.58% after it. The south tiles' VSS rails fell from between 2.83% and 2.93%
to between 1.77% and 1.92%. The first column is the landed sign-off run. The second is the
sign-off's ``ir`` check on a top built from the same netlist and scripts with the new grid,
routed, and finished without its clock ECO, whose routing figures are in the run record
"Top grid 01". The tile was not rebuilt.

Drop maps
---------

``make ir-pictures`` runs ``scripts/ir_map.py`` on the dumps of the two sign-off runs
(``IR_TOP_RUN`` and ``IR_TILE_RUN``) and the top's final DEF. It writes four pictures into
``build/pictures/`` and copies them to ``doc/images/``. Each colour scale runs from the
least to the largest drop in its own picture.

.. list-table::
   :header-rows: 1

   * - Picture
     - Content
   * - ``ir_top_VDD.png``, ``ir_top_VSS.png``
     - the top's drop, the worst pin in each 1.08 um square; each tile and SRAM is filled
       with the drop at its own supply node
   * - ``ir_tile_VDD.png``, ``ir_tile_VSS.png``
     - the instance with the largest sum, as placed: the tile's own drop in each square plus
       the top's drop at that instance

Drops are scaled by the factors of the drop sum (1.25 unless given), so the tile's
pictures show the figures that ``check-ir-sum`` judges.

.. image:: images/ir_top_VDD.png
.. image:: images/ir_top_VSS.png
.. image:: images/ir_tile_VDD.png
.. image:: images/ir_tile_VSS.png

The pictures in ``doc/images`` come from the sign-off runs of the release run of Release
1.0 (182.4 mW in the top's run, 16.4 mW in the tile's). The top's worst points are 8.43 mV
on VDD at ``u_tile_5`` and 8.79 mV on VSS at ``u_tile_0`` (1.34% and 1.40% against 1.8%),
and the drop sum per instance is at most 2.13% (``u_tile_5`` and ``u_tile_2``, VDD;
``make check-ir-sum`` in the same run). The worst tile instance drawn is ``u_tile_5``.
The figures in the rest of this section come from the runs on the previous virus.

The top's worst points are the tiles' supply nodes. Sign-off's analysis draws each tile's
whole current (21.8 mA at 13.7 mW) at one node on each of the tile's M5 straps, on the row
through the tile's centre (251.64 um for the north tiles, 64.80 um for the south). From
there the current runs along the 0.12 um M5 strap to the nearest M6 landing of its net,
through the landing's two V5 cuts, and along the 0.288 um M6 strap to an M7 strap. With
M6 straps of each net every 5.4 um from the core's edge, the north row's centre lay 0.27 um
from a VSS strap but 2.43 um and 2.97 um from the VDD straps on either side, and the south
row's the other way round. That length of M5 made the whole difference between the rows:
10.3 to 10.4 mV against 6.9 to 7.1 mV on VDD, and 9.1 to 9.4 mV against 6.4 to 7.4 mV on
VSS. Each tile row now has one strap more, of the net that lacked one (VDD at 251.91 um in
the north, VSS at 64.53 um in the south), 0.27 um from the centre row, and the drop of
those rails fell by 3.3 to 3.8 mV. Both rows then read 6.9 to 7.1 mV on VDD. On VSS the north
row reads 6.4 to 7.4 mV and the south row 5.3 to 5.8 mV. What is left varies by up to
1.1 mV from column to column within a row, as the bumps meet each tile at its own offset.

A tile node's remaining drop is spent in two parts. The mesh of M7, M8 and M9 between the
bumps and the grid over the tile takes what the spine's cells next to the tiles read, 0.5
to 3.4 mV. The landing path takes the other 4 to 5 mV: the M5 strap from the centre node
to the strap 0.27 um away, the single row of V5 landings that carries most of the tile's
current, and that M6 strap up to its M7 vias, as the currents in the dump show. In the spine the drop stays below 6.1 mV. Its worst VDD point
lies between the two SRAMs (5.9 mV at 243.8 um, 170.9 um), and its worst VSS point at the
spine's west end below the north row (6.1 mV).

The tile's own worst point is its pin edge, which faces the spine. The tile's run feeds
VDD at landings from 1.35 um to 114.75 um above its lower edge, so the port and hold
buffers in the last 6.2 um take up to 2.23 mV, against 1.36 mV at most below the last
landing row. In the core, where the plane multipliers lie, 99% of the VDD pins see less
than 0.57 mV, and no hot spot stands out. VSS has no such edge (1.13 mV at most, 1.08 mV
in the core), since its last landing lies 3.5 um from the edge. The tile meets its 0.6%
with the planning factor, so its grid is left as it is. The first step, if the final virus
needs one, is a VDD landing nearer the pin edge rather than more straps over the core.

Flat timing
-----------

``scripts/flat_timing.tcl`` reads the top's and the tile's netlists, links the tile as a
module and not as a black box, reads the top's parasitics and the tile's once for each of
``u_tile_0`` to ``u_tile_7`` (``read_spef -path``), and reads the sign-off constraints of
one mode with propagated clocks. It runs once for each of ``func``, ``shift`` and
``mbist`` at SS and at FF, reports the worst setup and hold slack and the insertion delay of
``gclk`` at every register of both levels, and fails on a negative slack or on a spread of
insertion delay above 100 ps. The spread is the difference between the latest and the
earliest register on either clock edge, from nominal delays (the derates set to 1.0), since
with the 5% derates a single register's early and late arrivals already lie about 50 ps
apart, which the setup and hold checks carry with their reconvergence credit.

The latency from node to result (17 cycles) is a property of the RTL, which the bench's
``+test=latency`` measures. The flat run reports the insertion spread in its place.

The figures of the present layout stand in the README's table of targets and in the open
list. A run on the placed top, which has no clock tree, gave a spread of 5,380.8 ps and
setup and hold misses of several nanoseconds, and failed as it must.
