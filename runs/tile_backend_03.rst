Tile back end 03: the ray channel, near timing
==============================================

The tile's RTL with its own ray channel was placed at 56,198 cells (8,787 flops, 32.5%
SLVT, placed WNS +21 ps at SS on an ideal clock) and taken through ``make finish-tile
views-tile``. The chain took 7 minutes 35 seconds on 6 threads on a loaded machine.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Setup TNS at SS
     - Hold at FF
     - Cell area
   * - clock tree and repair
     - -5.9 ps
     - -10 ps
     - +10.0 ps
     - 8,575 um\ :sup:`2`
   * - global route, after repair
     - -6.0 ps
     - -122 ps
     - +10.2 ps
     -
   * - routed and extracted
     - -1.6 ps
     - -5 ps
     - +7.3 ps
     - 8,661 um\ :sup:`2`
   * - sign-off timing
     - +3.1 ps
     -
     - +16.0 ps (TT)
     -

The tree drove 8,787 registers through 666 buffers in 9 levels::

    Latency 250.2 - 264.5 ps, skew 14.2 ps, largest slew at a register 33.2 ps, wire 21175 um
    By the timer the registers of gclk lie 56.2 ps apart, over all ways and edges, derates included.

565 ports got a buffer before the tree, most of them on the new ``ray_data`` inputs, which
reach their registers directly. Global routing had no overflow (14 gcell edges over the
adjusted capacity, all with free tracks), and the router ended clean with 275,631 um of
wire and 546,146 vias. SLVT cells were 30.5% of the routed netlist. The two worst routed
ends were ``u_setup.g_axis[1].u_axis.difference_1[27]`` (from ``node_scale[15]``) and
``u_store.str_data[226]`` (from ``entry_shift_10[0]``), both in the RTL's logic.

A setup margin that did not help
--------------------------------

Sign-off read the worst slack about 5 ps better than the flow's extraction in runs 01 and
02 (-140.3 against -145.5 ps, -24.8 against -29.0 ps). A variant of this run repaired setup
to a margin of 10 ps on the global routes, from the same clock tree database:

.. list-table::
   :header-rows: 1

   * - Figure
     - No margin
     - Margin of 10 ps
   * - setup WNS at global route, after repair
     - -6.0 ps
     - -3.1 ps
   * - setup WNS, routed and extracted
     - -1.6 ps
     - -2.2 ps
   * - setup TNS, routed and extracted
     - -5 ps
     - -10 ps
   * - hold at FF, routed and extracted
     - +7.3 ps
     - +6.9 ps
   * - cell area
     - 8,661 um\ :sup:`2`
     - 8,727 um\ :sup:`2`

The repair could not reach the margin on the path from ``entry_shift_10[0]`` into the
result store (``RSZ-0062``), and the margin only bought area, so it was taken out again.

Sign-off
--------

Sign-off passed placement and grid. Setup at SS was +3.1 ps and hold +29.3 ps at SS and
+16.0 ps at TT in the functional mode. Four ports still met logic directly::

    ray_slot   input   logic _055881_/C   buffer _055439_/A
    ray_valid  input   logic _055881_/A   logic _055882_/A
    res_ready  input   logic remap9381/A1
    str_ready  input   logic remap9381/B1 buffer rebuffer1915/A

The buffers added before the tree had been removed again by the setup repair, which takes
out buffers that it finds of no use to timing. The run was stopped while the fast corner
was timed, in favour of run 05 with the fix, so FF hold, shift mode, clocks, sdc,
constrained, exceptions, electrical, routing, power and drop were not judged here.
