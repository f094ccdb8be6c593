Power checks
============

Denbigh-BTU is signed off under a power virus, the testbench run ``+test=virus``. Every
node channel accepts a node in every cycle, so every tile takes a node every second cycle.
Replay runs at its ceiling of one re-test every six cycles, all 288 bits of the fill bus
toggle in every ``fill_clk`` cycle, and a ray load is offered in every cycle, so the ray
mirror is written or read at every edge. Its nodes are read from
``tests/cases/virus_nodes.hex`` (``+node_vectors=``) and its rays from
``tests/cases/virus_rays.hex`` (``+ray_vectors=``). Project scripts judge what sign-off
does not: the vectors' weighted switching, the virus's power against the sustained
workload's, the SRAM accesses, the node channels' acceptance, the drop of each tile
instance summed over both levels, and timing of both levels as one design. Both sign-off
runs take their power over the virus's chosen window, which the testbench prints from the
header of the node file (``FIGURE virus_window_from_ns`` and ``virus_window_to_ns``) and
which ``power.from_ns`` and ``power.to_ns`` of each level's sign-off configuration name.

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
   * - ``check-virus-sram``
     - ``scripts/sram_access.py``
     - both SRAMs are enabled at every rising edge of ``gclk`` in the virus's window, read
       from the enables' nets in the virus's dump (fails, see section Power ratio)
   * - ``check-virus-channels``
     - ``scripts/channel_accept.py``
     - ``nodeK_valid`` and ``nodeK_ready`` of every node channel are both high before
       every rising edge of ``gclk`` in the virus's window, read from the virus's dump
   * - ``virus-activity``
     - ``scripts/virus_activity.py``
     - writes the virus's activity over its window for the top and for each tile instance
   * - ``check-ir-sum``
     - ``scripts/ir_sum.py``
     - the top's drop at each tile instance's pins plus the tile's own drop, each at 1.25
       times the virus's power in its window, is at most 3% of 0.63 V (18.9 mV) on each rail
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

The virus first loads all sixteen slots. From then on, in every cycle:

* each node channel offers a node, and the row bit of consecutive nodes alternates, so
  tile k and tile k+4 each take a node every second cycle;
* the ray channel offers a load of slot 3 (ray id ``{0, 1, 1}``), which no node uses;
* every result channel is ready.

A load that waits holds only the nodes of its own slot (Top-level control, section
Ordering), and no node is of a loaded slot, so no load ever holds a node. The ray write
register is free again after every edge but the one in six at which the re-test reads the
mirror, so loads are accepted in five cycles of six, and the mirror is written in those
cycles and read in the sixth. One node in 24 of each channel is an escape node, which
sends one child to replay, so the four channels bring one straddling child every six
cycles, the re-test's ceiling. The loads that wait stall only the ray channel.

Ray ids are ``{k, row, slot}`` for column k. In the chosen vectors the nodes of every tile
alternate between its two slots, except those of ``u_tile_4`` (column 0, row 1), which are
all of ``{0, 1, 0}`` because its other slot is the loaded one. The escape nodes are of
``{k, 0, 0}``. The other candidates load slots 3, 7, 11 and 15 in turn (``{k, 1, 1}``), so
their row 1 nodes are all of ``{k, 1, 0}``, and their row 0 nodes take ``{k, 0, 1}`` or, in
the ``_alternating`` candidates, both row 0 slots in turn.

The node file holds 4,032 nodes, one 320-bit node a line, in the order in which the bench
takes them: channel 0 to 3 in turn, 1,008 nodes to each channel. The escape pattern and the
other patterns of a channel repeat every 48 nodes, so they carry on across the file's wrap.
Tags are given by the bench. The ray file holds nine rounds of 16 rays, slot 0 to 15. The
first round is loaded at the start, and the reloads of a slot take that slot's rays from
rounds 2 to 9 in turn. The header of the chosen node file names the candidate, its worst
window and its plusargs: ``+ray_percent=``, the share of cycles in which the ray channel
offers a load, and ``+ray_slots=``, the slots that the ray stream loads as a hexadecimal
mask (``0008``). The bench reads both from the header when no plusarg gives them, so
sign-off's run without plusargs takes them too.

All three axes take products in every node. Every ray is of one of two phases, whose
operands differ in every bit class. A slot that nodes use holds rays of the phase of its
slot bit, and the node fields take the two phases on a tile's nodes in turn:

.. list-table:: Operands of the two phases
   :header-rows: 1

   * - Field
     - Phase 0
     - Phase 1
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
``q'`` is ``0xFF`` on every plane of every child, and where a tile's nodes alternate
between its two slots, ``|B|`` changes from ``1.0101...`` to ``1.1010...`` from one node of
the tile to the next, so every partial product of the twelve plane products flips its bits
at every node, while the product ``A = d * r`` sees new signs, exponents and mantissas on
all three axes. A tile that tests every node against one ray sees only the node's own
fields change. In the chosen vectors each round of the loaded slot is the complement of the
last, so consecutive loads are complements. Where four slots are loaded, they take their
phase from the column (phase 0 for columns 0 and 2) and reloads flip the low twelve
mantissa bits of every origin and inverse direction in alternate rounds. The ray write
register and the ray mirror are therefore written with changed data at every load.

``paired`` nodes take the phase's scale exponent and place the parent on the ray's path,
20 to 200 widths away, as a BVH builder would, but one child pair spans the whole
node on every axis (offsets ``0x00`` and ``0xFF``) and hits, while the other pair takes the
bit complements (``0xFF`` and ``0x00``) and is empty. The plane stage reads one pair a
cycle, so every offset bit at the plane products flips in every cycle. Children 0 and 1
hit when the row bit equals bit 3 of the node's count on its tile, and children 2 and 3
otherwise. The two tiles of a column therefore take opposite pairs, and the node channel's
192 offset bits flip with every node. A tile swaps its pairs every eighth node, so each of
its eight store entries is written with flipped offsets. Escape nodes always hit with
children 0 and 1, because the escape needs a non-empty child 0.

Replay is filled by escape nodes. A y scale exponent field of 244 (``e(s)`` of 117) makes the
tile give up on every non-empty child (Tile, section Escape), and the other three children
are emptied, so each escape node sends exactly one child to the binary32 re-test. At one
node a cycle on each of four channels, one escape node in 24 gives one straddling child
every six cycles, exactly the ceiling. A higher rate would fill the straddle queue and stop
the tiles, and a lower one would leave the re-test idle.

.. list-table:: Candidates, each offering a ray load in every cycle and one escape node in 24
   :header-rows: 1

   * - Candidate
     - Rays
     - Regular nodes
     - Loaded slots
     - Slots of the nodes
   * - ``random``
     - random directions and origins
     - every field drawn at random
     - ``{k, 1, 1}``
     - row 0 alternating, row 1 ``{k, 1, 0}``
   * - ``complement``
     - two phases
     - complement offsets
     - ``{k, 1, 1}``
     - ``{k, 0, 1}`` and ``{k, 1, 0}``
   * - ``complement_alternating``
     - two phases
     - complement offsets
     - ``{k, 1, 1}``
     - row 0 alternating, row 1 ``{k, 1, 0}``
   * - ``complement_one_slot``
     - two phases
     - complement offsets
     - ``{0, 1, 1}``
     - alternating, ``{0, 1, 0}`` in ``u_tile_4``
   * - ``paired``
     - two phases
     - a parent on the ray's path, one child pair that hits and one that holds its
       complement
     - ``{k, 1, 1}``
     - ``{k, 0, 1}`` and ``{k, 1, 0}``
   * - ``paired_alternating``
     - two phases
     - as ``paired``
     - ``{k, 1, 1}``
     - row 0 alternating, row 1 ``{k, 1, 0}``
   * - ``paired_one_slot``
     - two phases
     - as ``paired``
     - ``{0, 1, 1}``
     - alternating, ``{0, 1, 0}`` in ``u_tile_4``

Each candidate runs the virus on the routed netlists of top and tile, with the PDK's cell
models and no delays, and the bench module ``tests/cases/virus_dump.sv`` dumps every net of
the top and of each tile instance. ``scripts/virus_wsa.py`` takes the weighted switching
activity of each cycle as defined in section 5 of "On High-Quality, Low Energy BIST
Preparation at RT-Level": the sum over all nets of the net's toggles in the cycle, each
weighted by its fanout (the cell and macro input pins it drives, inside the tile for a net
that enters one). A cycle runs from one rising edge of ``gclk`` to the next, and the bench
counts cycles the same way. The candidate with the highest worst 200-cycle window is kept,
and its window is named in the file's header.

.. list-table:: Weighted switching, ``make virus-vectors`` on the routed netlists of Release 1.5
   :header-rows: 1

   * - Candidate
     - Mean per cycle
     - Worst 200-cycle window, per cycle
     - Window (bench cycles)
     - Children hit
   * - ``random``
     - 300,201
     - 318,030
     - 718 to 917
     - 90
   * - ``complement``
     - 289,583
     - 305,239
     - 1257 to 1456
     - 0
   * - ``complement_alternating``
     - 304,357
     - 320,687
     - 1198 to 1397
     - 0
   * - ``paired``
     - 349,567
     - 368,825
     - 1282 to 1481
     - 11,752
   * - ``paired_alternating``
     - 365,217
     - 385,557
     - 1076 to 1275
     - 11,752
   * - ``complement_one_slot``
     - 318,215
     - 335,352
     - 1246 to 1445
     - 0
   * - ``paired_one_slot``
     - 386,775
     - 408,628
     - 932 to 1131
     - 11,752

Every run ended with ``BENCH PASS``. Over the bench's window of 1,200 cycles (cycles 300
to 1500) every candidate accepted 1.000 nodes a cycle on every channel, replay ran at
0.167 a cycle, its ceiling, and the ray channel stalled in 200 cycles, those of the
re-test's mirror reads. Each run took 1,273 loads. ``paired_one_slot`` was kept. Its
window runs from 879.336 to 1068.136 ns (cycles 932 to 1131) and lies 6.0% above that of
``paired_alternating`` and 11% above that of ``paired``, because seven of the eight tiles
switch rays between nodes. The two ``_one_slot`` candidates were added after a first pick
of ``paired_alternating``; the other five generate the same files as in that run, whose
logs served the second pick. In a first run of ``make virus-vectors`` on the same netlists, a candidate with the
parents of ``paired`` nodes split into children as a BVH builder would (``aimed``)
straddled some of its own children besides the escape nodes, so replay ran over its
ceiling and its channels accepted 0.951 to 0.976 nodes a cycle. It was dropped, and the
others gave the figures above again. Candidates with one escape node in 19 are not run,
because that rate lies above the ceiling.

The vectors chosen before on the layout of commit 83dac05 (``paired``, with loads over all
sixteen slots) had a worst window of 419,714 a cycle there, and 417,936 (cycles 148 to
347) when run as a candidate on the routed netlists of Release 1.5. Their loads waited for
the in-flight nodes of their slots and held the slots' next nodes, so over the bench's
window the channels accepted 0.94 to 0.98 nodes a cycle. On the routed netlists of Release
1.5, the script of ``check-virus-channels`` passes on their own window (139.240 to
328.040 ns), which lies before the first such wait, and the target fails over 1000.000 to
1188.680 ns of the same vectors' run (``VIRUS_WINDOW`` set to it), where the channels
accepted 0.970, 0.935, 0.985 and 0.905 nodes a cycle. The present vectors keep
``u_tile_4`` on one ray, which costs its ray operands' switching.

The ``paired`` candidates are the third attempt at the virus, after rays flat in y and a
first set of candidates with random, complement and aimed nodes. They follow from the
power run of Release 1.0 on the ``aimed_reload`` vectors, which drew 219.35 mW, 1.232
times the sustained power. Each cell's power from that run was summed by block, with every
combinational cell counted in the block of the register that it feeds, found by a search backward from the register inputs through the routed
netlists, and the clock network apart. With the SRAMs at their Liberty power, the blocks
sum to the timer's totals. This sum by block was a one-off reading of Release 1.0's
per-cell power reports; its script is not part of the repository, so no make target
rebuilds the table below.

.. list-table:: Power by block at SS, release run of Release 1.0, eight tiles together (mW)
   :header-rows: 1

   * - Block
     - Virus, ``aimed_reload``
     - Virus, ``paired_reload``
     - Sustained
   * - tile setup stage and input register
     - 82.48
     - 83.38
     - 57.99
   * - tile plane stage (plane products, offset and bound registers)
     - 38.07
     - 54.90
     - 38.61
   * - tile clock tree and clock gates
     - 17.91
     - 17.93
     - 17.89
   * - top node input and dispatch
     - 10.39
     - 15.00
     - 11.12
   * - tile store, node entries
     - 8.32
     - 16.22
     - 9.96
   * - tile slab and distance stages
     - 7.65
     - 9.76
     - 7.32
   * - tile store, results and outputs
     - 7.80
     - 8.17
     - 6.67
   * - top SRAMs with their input buffers (Liberty power)
     - 6.49
     - 6.45
     - 6.04
   * - top fill stages
     - 9.86
     - 9.83
     - 5.23
   * - top replay path
     - 8.89
     - 9.11
     - 5.11
   * - top clock tree and clock gates
     - 4.71
     - 4.71
     - 4.06
   * - top result merge
     - 2.94
     - 3.68
     - 2.06
   * - top ray input
     - 4.42
     - 4.51
     - 0.86
   * - tile ray slots
     - 2.65
     - 2.69
     - 0.54
   * - other cells of top and tiles
     - 6.83
     - 7.22
     - 4.52
   * - total
     - 219.43
     - 253.56
     - 177.98

The ``aimed_reload`` virus drove the setup stage, the ray path, the fill stages and replay
well above the sustained workload, but not the plane stage, the store's node entries or the
node input, which draw 59.7 mW of the sustained 178.0 mW. Between the two pairs of an
``aimed`` node only the y offsets change beyond a few jittered low bits, and ``complement``
offsets give ``q'`` of ``0xFF`` on every plane, so the plane products saw fewer offset
changes than under traversal traffic. Consecutive nodes of a channel share a phase in twos,
so the 320-bit node bus and the store entries changed in about as many bits per node as
with random fields. The ``paired`` layout flips the offsets at the plane products in every
cycle, on the node channel with every node and in each store entry with every write, while
keeping the parents, rays and escape nodes of ``aimed_reload``. The slab and distance
stages were not targeted, because they draw only 7.3 mW in the sustained workload.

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

.. list-table:: Power at SS, routed netlists of the release run of Release 1.6 (commit 56f8dc5) with parasitics and clock trees, ``make check-virus-ratio`` (mW)
   :header-rows: 1

   * - Workload
     - Window
     - Clock
     - Sequential
     - Combinational
     - SRAMs
     - Total
   * - virus
     - 879.336 to 1068.136 ns
     - 23.66
     - 67.63
     - 158.21
     - 6.00
     - 255.50
   * - sustained
     - 377.36 to 1698.12 ns
     - 22.68
     - 50.67
     - 95.43
     - 6.00
     - 174.79
   * - stress
     - 377.36 to 1698.12 ns
     - 22.79
     - 51.87
     - 97.68
     - 6.00
     - 178.34

.. list-table:: Power by level at SS, same run (mW)
   :header-rows: 1

   * - Level
     - Virus
     - Sustained
     - Stress
   * - top's own cells, SRAMs included
     - 61.34
     - 36.12
     - 36.39
   * - each tile instance, lowest to highest
     - 22.61 (``u_tile_4``), then 24.23 (``u_tile_2``) to 24.84 (``u_tile_5``)
     - 17.15 (``u_tile_6``) to 17.51 (``u_tile_3``)
     - 17.67 (``u_tile_6``) to 17.83 (``u_tile_1``)
   * - one tile, clock / sequential / combinational
     - 2.34 / 6.79 / 15.14 (``u_tile_0``)
     - 2.35 / 5.20 / 9.83 (``u_tile_0``)
     - 2.35 / 5.33 / 10.03 (``u_tile_0``)
   * - top, clock / sequential / combinational
     - 4.75 / 13.12 / 37.48
     - 3.93 / 9.00 / 17.19
     - 4.03 / 9.30 / 17.06

Every cell output took its activity from the dump in all three runs (577,236 of 577,236),
and the cells summed to the timer's total. The SRAMs' Liberty power was 6.01 mW in the
virus, 5.98 mW in the sustained workload and 5.99 mW in the stress run. The check also
writes each level's total of each workload to ``build/power/ratio/NAME_levels.csv``, from
which the drop sum takes the virus's window power. ``runs/power_01.rst`` holds lines of
the reports of the first run of the check, on the netlists that the flow of commit ffd0ca2
built, which gave 1.207.

The virus draws 1.462 times the sustained power and 1.433 times the stress power, and the
check passes. The clock group (22.7 to 23.7 mW), the SRAMs (6.0 mW) and the leakage of the
other cells do not follow the data and make up about 38 mW of the sustained 174.8 mW. In
the tiles, where most of the power lies, the virus adds 55% to the combinational power of
traversal traffic (15.1 against 9.8 mW a tile). The top's combinational power rises 118%
(37.5 against 17.2 mW) with replay at its ceiling, the fill bus, a ray load at every edge,
the SRAM traffic and the node channels.

``u_tile_4``, whose nodes all take one ray because its other slot is the loaded one, draws
1.6 to 2.2 mW less than the other instances. The vectors of Release 1.5, whose loads held
nodes, drew 259.0 mW in their window, 1.482 times the sustained power, and
``paired_alternating``, which left every tile of row 1 on one ray, 245.4 mW (run record
Power 03).

On the netlists of Release 1.0, the change from ``aimed_reload`` to ``paired_reload`` added
34.1 mW, summed by block as in section Virus vectors. The plane stage took 16.8 mW of it (38.1 to 54.9 mW over the eight
tiles, 1.42 times the sustained workload), the store's node entries 7.9 mW (8.3 to
16.2 mW), the node input 4.6 mW (10.4 to 15.0 mW) and the slab and distance stages 2.1 mW.
The setup stage, the ray path, the fill stages and replay stayed within 0.9 mW of their
earlier figures.

The straddle queue cannot be accessed in every cycle at replay's ceiling, as the
specification asks of both SRAMs. It is pushed once for each straddling child and popped
once for each re-test. The mirror is read once for each re-test and written in every cycle
in which a ray write is offered and no re-test reads, so with a load offered in every cycle
it is accessed at every edge. ``make check-virus-sram`` (``scripts/sram_access.py``) reads
the nets on each SRAM's ``ce_in`` and ``we_in`` pins from the top's netlist, and samples
them in the virus's dump just before each rising edge of ``gclk`` in the window. Over the
window of the present vectors (200 rising edges), in the release run of Release 1.6, the
mirror was enabled at 200 (167 writes, 33 reads) and the queue at 67 (34 pushes, 33 pops,
33.5%). The check fails on the queue, and the miss stands in ``signoff/pending``.

``make check-virus-channels`` (``scripts/channel_accept.py``) samples ``node0_valid`` to
``node3_valid`` and ``node0_ready`` to ``node3_ready`` in the same dump just before each
rising edge of ``gclk`` in the window, counts the edges at which each channel transfers a
node, and fails unless every channel does so at every edge. It also fails on a port that
is missing, wider than one bit or unknown at an edge, on a line that it cannot read, and
on a dump that ends before the window. On the present vectors every channel transferred a
node at all 200 edges in the release run of Release 1.6. Hand-edited copies of a dump
failed as they must: with ``node2_ready`` low for one picosecond before one edge
(``channel 2 accepts no node at 1 edges``), unknown there, renamed, cut short, or with a
line of text among the value changes.

``make virus-activity`` cuts the virus's dump to its window once more and writes one file
for the top with its tiles (``build/power/activity/btu_top.vcd``) and one for each tile
instance (``btu_tile_u_tile_0.vcd`` and so on), each rooted at its own instance. Read by the
timer on the tile alone with the tile's parasitics and constraints
(``read_vcd -scope u_tile_0``), the file of ``u_tile_0`` annotated every pin and gave
20.64 mW (clock 2.63, sequential 6.05, combinational 11.97), against 20.59 mW for that
instance in the run of both levels. Both figures are from the layouts of 7d18ef6 and the
``aimed_reload`` vectors, and were not taken again on either release (``u_tile_0`` drew
24.35 mW on the ``paired_reload`` vectors in the run of both levels of Release 1.1). In
Release 1.6 the tile's own sign-off run, whose bench places the tile's netlist at
``u_tile_0`` and takes the same window, drew 24.03 mW, against 24.28 mW for that instance
in ``check-virus-ratio``.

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
on VSS), scales each drop from the power of its run to 1.25 times the virus's power in its
window, and adds them. Static drop is linear in current. Both sign-off runs take their
power over the virus's window, so the factors stay near 1.25, and they correct what the two
measurements of that window differ by:

* the top's drop is scaled by 1.25 times the whole block's window power from
  ``check-virus-ratio`` over the power of the top's run, in which every tile instance
  draws the tile run's power;
* the tile's drop, for each instance, by 1.25 times that instance's own window power from
  ``check-virus-ratio`` (``build/power/ratio/virus_levels.csv``) over the power of the
  tile's run, which is that of ``u_tile_0``.

A ratio below one is taken as one, so no drop is scaled below 1.25 times its run. The
runs' powers are read from the ``power_mw`` figure of each level's ``report.json``. Where
a dump names no instances, the pins are found on M5 and M6 inside the instance's outline,
read from the top's DEF and the tile's LEF.

The script was run on hand-made dumps in the sign-off format. With window powers equal to
the runs' it passed with a worst instance at 2.44%, and failed with one instance raised to
3.53% (``ir_sum: FAIL, 2 instance rails above 3.0% of the supply``), with one instance
deleted from the top's dump, with a missing tile dump and with a line that cannot be read.
With a top run of 231.5 mW against 248.75 mW in the window and a tile run of 21.8 mW
against 24.45 mW for ``u_tile_3``, a ``u_tile_3`` VDD rail of 11.4 mV at the top and
3.0 mV in the tile, which a flat factor of 1.25 passes at 2.857%, fails at 3.098%
(``ir_sum: FAIL, 1 instance rails above 3.0% of the supply``). It also fails without the
window powers, without a level in them and without a run's ``power_mw``.

On the grid of Release 1.0 the ``paired_reload`` virus raised the top's drop at the tile
centre rows to 1.80% on VDD and 1.89% on VSS, and the tile's own drop at its pin edge, where
the input buffers toggle with every node, to 1.03%. The grid of Release 1.1 therefore has
further M6 straps over the tiles. Each net lands twice within 0.81 um of every tile centre
row, and within 2.4 um of every tile's pin edge, and the tile's own run is fed at that
pin-edge row too (``signoff/btu_tile.power.toml``).

.. list-table:: Drop at SS over the virus's window, release run of Release 1.6 (commit 56f8dc5), tile sign-off run 24.03 mW, top run 258.2 mW
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - top, VDD (worst point)
     - 10.99 mV, 1.74% (``u_tile_3``)
     - 1.8%
   * - top, VSS (worst point)
     - 10.92 mV, 1.73% (``u_tile_0``)
     - 1.8%
   * - tile, own run, VDD (worst point)
     - 3.22 mV, 0.51% (``port_buffer_102``, by the pin edge)
     - 0.6%
   * - tile, own run, VSS (worst point)
     - 3.19 mV, 0.51% (``port_buffer_536``, by the pin edge)
     - 0.6%
   * - sum, worst instance at 1.25 times its window power
     - 17.83 mV, 2.83% (``u_tile_3``, VDD)
     - 3%
   * - sum, worst instance on VSS at 1.25 times its window power
     - 17.68 mV, 2.81% (``u_tile_0``)
     - 3%

Every instance passes. The top's run (258.2 mW) drew more than the block's window power in
``check-virus-ratio`` (255.5 mW), so its drops are scaled by 1.25, and the tile's by 1.25
(``u_tile_4``, 22.61 mW) to 1.292 (``u_tile_5``, 24.84 mW) against the tile run's
24.03 mW. On VDD the sums lie between 2.70% (``u_tile_4``) and 2.83%, the north tiles
(``u_tile_0`` to ``u_tile_3``) being the higher, and on VSS between 2.30% (``u_tile_6``)
and 2.81%. Release 1.5, on the vectors whose loads held nodes, gave 2.85% at most, and
Release 1.4, on the earlier virus averaged over its whole run and a flat factor of 1.25,
2.43%. The margins are small at every level: 0.06 point at the top, 0.09 in the tile and
0.17 in the sum. A ray load in every cycle raised the tile's own drop at its port buffers
from 0.36% to 0.51%.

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

Drops are scaled by the factors of the drop sum, so the tile's pictures show the figures
that ``check-ir-sum`` judges.

.. image:: images/ir_top_VDD.png
.. image:: images/ir_top_VSS.png
.. image:: images/ir_tile_VDD.png
.. image:: images/ir_tile_VSS.png

The pictures in ``doc/images`` come from the sign-off runs of the release run of Release
1.6 (commit 56f8dc5; 258.2 mW in the top's run, 24.03 mW in the tile's, both over the
virus's window), drawn by ``make ir-pictures`` in that run's build. Scaled, the top's worst
points are 13.73 mV on VDD at ``u_tile_3`` and 13.65 mV on VSS at ``u_tile_0``, and the
worst tile instance drawn, ``u_tile_3``, sums to 17.83 mV on VDD at the port buffers by
its pin edge (2.83% of 0.63 V). The figures in the rest of this section come from the runs
on the previous virus and the grid before the pin-edge and second centre-row straps.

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
with the planning factor, so its grid was left as it was. The first step, if the final
virus needed one, was a landing nearer the pin edge rather than more straps over the core,
and Release 1.1 adds it (section Drop sum).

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
apart, which the setup and hold checks carry with their reconvergence credit. It also
prints the worst setup and hold slack of the paths into and out of each SRAM, whose timing
rests on a typical view with derates and is an estimate.

The latency from node to result (17 cycles) is a property of the RTL, which the bench's
``+test=latency`` measures. The flat run reports the insertion spread in its place.

The figures of the present layout stand in the README's table of targets and in the open
list. A run on the placed top, which has no clock tree, gave a spread of 5,380.8 ps and
setup and hold misses of several nanoseconds, and failed as it must.
