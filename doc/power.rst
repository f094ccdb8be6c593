Power checks
============

Denbigh-BTU is signed off under a power virus, the testbench run ``+test=virus``. It keeps
every tile busy, holds replay at its ceiling of one re-test every six cycles, toggles the
fill bus in every ``fill_clk`` cycle and accesses both SRAMs in every cycle. Its nodes are
read from ``tests/cases/virus_nodes.hex`` (``+node_vectors=``), and its rays are the bench's
rays that are flat in y. Four project scripts judge what sign-off does not: the vectors'
weighted switching, the virus's power against the sustained workload's, the drop of each
tile instance summed over both levels, and timing of both levels as one design.

.. list-table::
   :header-rows: 1

   * - Make target
     - Script
     - Passes when
   * - ``virus-vectors``
     - ``tests/cases/virus_candidates.py``, ``scripts/virus_wsa.py``
     - every candidate passes the bench on the netlists and has a worst window; writes
       ``tests/cases/virus_nodes.hex``
   * - ``check-virus-ratio``
     - ``scripts/power_ratio.py``, ``scripts/power_ratio.tcl``
     - the virus draws at least 1.3 times the sustained workload's power at SS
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
line.

Virus vectors
-------------

The file holds 4,096 nodes, one 320-bit node a line, in the order in which the bench takes
them: channel 0 to 3 in turn, the row bit alternating so that the two tiles of a column
alternate, and the slot bit alternating every second node of a tile. Tags are given by the
bench. Two kinds of node are written.

* Regular nodes use the x and z axes for products. Consecutive nodes of one tile change
  sign, exponent (121 and 130) and magnitude (up to 2 and up to 1,024) of the parent origin,
  and flip the lower seven bits of every offset, so most input bits of the plane products
  toggle at every node. The y planes sit on odd multiples of 1/32, so they never meet a
  flat ray's origin (a multiple of 1/16) and never straddle.
* Escape nodes have a y scale of 2^117, which makes the tile give up on every non-empty
  child (Tile, section Escape), while the y slab from -2^117 to 2^117 still contains the
  ray, so the binary32 re-test decides the child from x and z. They set the straddle rate
  without any knowledge of the rays.

.. list-table:: Candidates
   :header-rows: 1

   * - Candidate
     - Regular nodes
     - Escape nodes
   * - ``random``
     - every field drawn at random within the same ranges
     - one in 23, one child straddling
   * - ``alternating``
     - alternating as above
     - one in 23, one child straddling
   * - ``alternating_burst``
     - alternating
     - one in 93, four children straddling
   * - ``alternating_dense``
     - alternating
     - one in 19, one child straddling

At four nodes a cycle, one straddling child in 24 nodes fills the re-test, so every
candidate but the burst holds replay at its ceiling.

Each candidate runs the virus on the synthesized netlists of top and tile, with the PDK's
cell models and no delays, and the bench module ``tests/cases/virus_dump.sv`` dumps every
net of the top and of each tile instance. ``scripts/virus_wsa.py`` takes the weighted
switching activity of each cycle as defined in section 5 of "On High-Quality, Low Energy
BIST Preparation at RT-Level": the sum over all nets of the net's toggles in the cycle,
each weighted by its fanout (the cell and macro input pins it drives, inside the tile for a
net that enters one). A cycle runs from one rising edge of ``gclk`` to the next, and the
bench counts cycles the same way. The candidate with the highest worst 200-cycle window is
kept, and its window is named in the file's header.

.. list-table:: Weighted switching, synthesized netlists
   :header-rows: 1

   * - Candidate
     - Mean per cycle
     - Worst 200-cycle window, per cycle
     - Window (bench cycles)
   * - the bench's own stream, no vector file
     - 202,510
     - 237,197
     - 256 to 455
   * - ``random``
     - 235,625
     - 259,306
     - 1337 to 1536
   * - ``alternating``
     - 246,849
     - 274,637
     - 372 to 571
   * - ``alternating_burst``
     - 243,028
     - 259,895
     - 234 to 433
   * - ``alternating_dense``
     - 205,955
     - 274,830
     - 1126 to 1325

The netlists were those of the first synthesis with the tile's present ports, and every run
ended with ``BENCH PASS`` and replay at 0.167 a cycle, but for the burst candidate
(0.163), whose bursts of four entries stall the tiles. ``alternating_dense`` was kept,
although ``alternating`` lies within 0.1%. Its window runs from 1062.472 to 1251.272 ns
(cycles 1126 to 1325), where the clock edges of the simulation fall every 944 ps because
its half period rounds to 1 ps. On the RTL the same vectors accept 0.98 to 0.99 nodes a
cycle on every channel (15.8 box tests a cycle) with replay at its ceiling.

Power ratio
-----------

Both runs are simulated again on the netlists with a dump of every cell pin, from the
start of the window on (``+power_vcd``, ``+power_from_ns``, ``+power_to_ns``), because
OpenSTA annotates activity by pin and not by net. The virus is judged over the window in
the header of its vectors, and the sustained workload from cycle 400 to 1800, inside the
bench's own measurement of the sustained rate. ``scripts/power_ratio.py`` cuts each dump
to its window and keeps only the top's ports and the cells' outputs, from which the timer
carries activity to the loads. ``scripts/power_ratio.tcl`` then reads the SS libraries, the
netlists and the functional constraints, annotates each cut with ``read_vcd`` and reports
total power. It runs in the layout tool, where both workloads took under two minutes.
Standalone OpenSTA had not finished after 15 minutes. Parasitics are read when given (the
tile's once for each instance), so both workloads are judged on the same netlist and
parasitics.
The SRAMs count with their Liberty power in both. Their 3 mW of the drop budget is left
out, as it does not depend on the workload.

.. list-table:: Power at SS, synthesized netlists, no wire parasitics
   :header-rows: 1

   * - Workload
     - Window
     - Total (mW)
     - Sequential
     - Combinational
     - Clock
     - Macro
   * - virus
     - 1062.472 to 1251.272 ns
     - 123.30
     - 50.90
     - 60.84
     - 5.58
     - 5.99
   * - sustained
     - 377.36 to 1698.12 ns
     - 117.10
     - 46.86
     - 58.88
     - 5.40
     - 5.97

The virus draws 1.053 times the sustained power, and the check fails. Both runs annotate
the same 464,569 driver pins. The sustained workload already keeps every tile at its full
rate of two children a cycle with random node data, so the virus adds only the replay
datapath, the fill bus and the toggling of its data, whose worst window switches 6% more
than random data (table above). The output of each clock gate is not in the dump, so the timer takes every
gated clock as running in both workloads, which hides whatever gating the sustained
workload has. Clock power at the registers will also rise once the clock tree and wire
parasitics are read. The figure is therefore an estimate on the synthesized netlists, and
the check has to be repeated on the routed netlists with their parasitics.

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

No sign-off run of either level had written its dumps when the script was written, so
the check has not yet run on the design. It was run on hand-made dumps in the sign-off
format: it passed with a worst instance at 2.44%, and failed with one instance raised to
3.53% (``ir_sum: FAIL, 2 instance rails above 3.0% of the supply``), with one instance
deleted from the top's dump, with a missing tile dump and with a line that cannot be read.

Flat timing
-----------

``scripts/flat_timing.tcl`` reads the top's and the tile's netlists, links the tile as a
module and not as a black box, reads the top's parasitics and the tile's once for each of
``u_tile_0`` to ``u_tile_7`` (``read_spef -path``), and reads the sign-off constraints of
one mode with propagated clocks. It runs once for each of ``func``, ``shift`` and
``mbist`` at SS and at FF, reports the worst setup and hold slack and the insertion delay of
``gclk`` at every register of both levels, and fails on a negative slack or on a spread of
insertion delay above 100 ps. The spread is the difference between the latest and the
earliest register, with late and early derates, so it bounds the skew of every pair.

The latency from node to result (17 cycles) is a property of the RTL, which the bench's
``+test=latency`` measures. The flat run reports the insertion spread in its place.

The figures of the present layout stand in the README's table of targets and in the open
list. A run on the placed top, which has no clock tree, gave a spread of 5,380.8 ps and
setup and hold misses of several nanoseconds, and failed as it must.
