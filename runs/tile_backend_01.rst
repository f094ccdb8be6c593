Tile back end 01: first route of the tile to GDS
================================================

The placed tile of 52,938 cells (8,149 flops, placed WNS -127 ps at SS on an ideal clock)
was taken through the clock tree, routing and finish to its GDS and routed views, with the
setup floor of the routing stage lowered to -1,000 ps so that the stages could be proven
on an RTL still far from timing. Every stage ran in under a minute, and the whole chain
from clock tree to views took 2 minutes 7 seconds on 6 threads, in 1.5 GB.

Clock tree
----------

The tree drove 8,149 sinks through 444 buffers in 8 to 9 levels::

    Latency 246.0 - 258.2 ps, skew 12.2 ps, largest slew at a register 46.3 ps, wire 18993 um
    By the timer the registers of gclk lie 53.7 ps apart, over all ways and edges, derates included.

The plane stage's registers spanned 23.4 to 81.2 um across and 4.3 to 34.6 um up, and 31
clock buffers inside that region were given free sites on both sides. With the tree in
place the setup repair at SS made no progress and was taken back in full::

    RSZ-9930 The repair is taken back (WNS -153.984, TNS -138480.7, area +0.1%)
    RSZ-9960 The target was taken to be out of reach ...

so the worst-first repair left every other failing end untouched, among them the output
ports. Hold repair at FF with a 10 ps margin added 2,331 buffers at the clock tree and 822
more at global routing. Of the 3,228 hold buffers in the final netlist, 2,036 lead to the
scan input of a flop, because the chains are stitched in placement order and neighbours in
a chain hang on different leaves of the tree.

Routing and finish
------------------

Global routing left 11 gcell edges over their adjusted capacity at the pins of the north
edge, all with free tracks, so there was no overflow. The detailed route ended clean after
six passes (4,023 violations in the first)::

    Total wire length = 266739 um.   Total number of vias = 535436.
    router violations: 0

Filling placed 168,139 fillers and left no gap in the rows. The first finish stopped with
``DPL-0050 No fillers found for SLVTN``, since the filler placement matches the implant of
the neighbours, and fillers of all three flavours are used since.

Sign-off
--------

``signoff run --only timing,layout`` passed placement, grid, routing, parasitics, corners
and power. It failed on two checks::

    fail port_buffers: 45 ports meet logic with no buffer or pad between: in_ray, in_slot, in_valid, res_data[48], ...
    fail setup/func/SS: -0.14034 ns, entry_shift_10[0]$_DFF_P_/QN to u_store.g_entry[4].result_q[39]$_DFF_P_/D
    fail output_setup/func/SS: -0.031183 ns, u_store.head[1]$_SDFFE_PP0P_/QN to str_data[148]

Hold at FF was +2.2 ps in both modes. The run was ended by a SIGTERM (exit 143) during the
drop analysis, so clocks, sdc, constrained, exceptions and ir were not judged.

Fixes
-----

The clock tree stage now gives every port that meets logic or a register a buffer of its
own, before the tree, and both setup repairs (after the tree and on global routes) work
through the failing ends by total slack as well as by the worst one. On the same placement,
from the clock tree to the routed and extracted design:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - With the fixes
   * - setup WNS at SS after the tree
     - -152.0 ps
     - -149.5 ps
   * - setup TNS at SS after the tree
     - -142,610 ps
     - -126,930 ps
   * - setup WNS at SS, routed and extracted
     - -145.5 ps
     - -141.6 ps
   * - setup TNS at SS, routed and extracted
     - -135,718 ps
     - -121,544 ps
   * - hold at FF, routed and extracted
     - +2.0 ps
     - +5.3 ps
   * - port buffers added
     - 0
     - 349
   * - router violations
     - 0
     - 0

The worst paths remain in the RTL (a chain of full adders from ``u_setup.negative`` to the
plane stage's ``far_high_9``), which the next placement of the tile took up.
