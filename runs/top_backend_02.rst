Top back end 02: clock tree, routing and finish
===============================================

The top was taken from placement to a routed, filled database with its DEF, netlist, SPEF
and GDS, on the placed tile's abstract (ideal clock, insertion delay 0) and the corrected
flow constraints of run 01. The tile has no routed views or GDS yet, so the GDS of this run
holds the tile as an empty cell and is not fit for the decks.

Clock tree
----------

The first tree hung the SRAM clock pins on the nearest leaf net without looking above it,
and that leaf came from a clock gate::

    u_replay_path.u_ray_mirror.u_mirror.u_ram clk on clknet_leaf_4__14542_, 3.8 um from its nearest register

The SRAM would then have been clocked only while that gate was enabled. The stage now
accepts a leaf only if buffers alone lie between it and the ``gclk`` port, and the SRAMs
landed on ``clknet_leaf_56_gclk`` and ``clknet_leaf_101_gclk``, 26.7 and 15.5 um from the
nearest ungated register::

    Clock net "gclk"  Sinks 10790  Leaf buffers 594  Path depth 6 - 9
    Latency 361.6 - 387.3 ps, skew 25.8 ps, largest slew at a register 145.9 ps, wire 22001 um

Setup repair at SS and hold repair at FF with a margin of 10 ps left -107.6 ps of setup
and +9.7 ps of hold, with 2,786 hold buffers.

Global route
------------

The first route stopped at its own gate. After global routing the design repair buffered
every net that crosses a tile for edge rate, which no limit asks for, and setup fell from
-379.8 ps to -607.8 ps::

    [INFO RSZ-9972] Found 15701 net(s) into or over blocks that need sharper edges.
    final |     +1.6% |   12534 |   20493 |         18173 |         0
    Error: route.tcl, 43 global route misses setup by -607.8 ps, beyond -150.0 ps

The design repair was taken out of the routing stage, where placement has already met the
slew and load limits, and the clock was kept to M4 to M7. The second route gave -284.1 ps at
global route and -117.4 ps after timing repair, with hold at +10.9 ps. Global routing left
3,283 gcell edges over their adjusted capacity, all with free tracks, so there was no
overflow. The gate of a tenth of the period was lowered to 150 ps for this run, because
every end below -94 ps starts at a tile output that the top cannot mend (run 01). The
detailed route ended with no violations after five passes::

    [INFO DRT-0199]   Number of violations = 4433.   (pass 0)
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1233465 um.   Total number of vias = 733255.

Finish and sign-off
-------------------

The first finish stopped because ASAP7 needs fillers of each threshold flavour
(``DPL-0050 No fillers found for LVTN``), and the fillers of all three are now used.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Clock tree
     - Global route, repaired
     - Final, own extraction
     - Sign-off, func
   * - setup WNS at SS
     - -77.0 ps
     - -107.6 ps
     - -117.4 ps
     - -91.7 ps
     - -105.2 ps
   * - setup TNS at SS
     - -4,061 ps
     - -6,725 ps
     - -6,919 ps
     - -2,106 ps
     -
   * - hold WNS at FF
     - +52.7 ps (ideal clock)
     - +9.7 ps
     - +10.9 ps
     - -27.3 ps
     - +7.8 ps
   * - design area
     - 118,878 um\ :sup:`2`
     - 119,119 um\ :sup:`2`
     -
     - 119,837 um\ :sup:`2`
     -

The worst setup paths at sign-off are those of run 01, from ``str_valid`` and ``str_data``
of the tiles into the straddle merges. The stage's own extraction read hold 35 ps worse
than sign-off, on input ports whose registers the extracted tree clocks after the mean
arrival. Clock latency at the final extraction was 130.6 to 215.9 ps at SS, the largest at
the straddle queue's SRAM, against 361.6 to 387.3 ps on the estimates of the tree stage.
The SRAM clock pins hang on leaves 15 to 27 um from their registers and are the latest
sinks of ``gclk``.

Sign-off's timing group (``--only timing``) failed on these items::

    fail setup/func/SS: -0.1052 ns (at least 0), u_tile_5/str_valid to ...u_merge.u_data_gate.u_icg/ENA; 202 of 25995 endpoints miss, by 5.674 ns in all
    fail pulse_width/func/SS: -3.7245 ns (at least 0), u_tile_2/clk; 8 of 11431 endpoints miss
    fail min_period/func/SS: -0.12668 ns (at least 0), u_tile_0/clk; 8 of 8 endpoints miss
    fail slew/func/SS: 4 pins over; worst rebuffer11181/A 0.3441 ns (at most 0.32), load_slew19907/A 0.3295 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: ray_data[237]

The setup, pulse width and minimum period misses come from the tile's view: its clock pin
carries a minimum pulse width of 3,768 ps and a minimum period of 1,070 ps, written from a
placed tile whose clock net has no tree. The slew misses and the unbuffered port are the
top's own. The next run must keep a slew margin in the placement's design repair, because
routing lengthened four nets past the limit with no design repair after it, and must give
every switching port its own buffer before repair.

Not checked: the layout and deck groups of sign-off, and everything that rests on the
tile's routed views (its insertion delay, flat skew across both levels, the tile's GDS).
All figures rest on the placed tile's abstract and the SRAM's typical view with derates,
so they are estimates.
