Tile back end 02: the faster RTL, through make
==============================================

The tile's new placement (50,524 cells, 8,408 flops, placed WNS +3 ps at SS on an ideal
clock) went through ``make finish-tile views-tile`` with the port buffers and the repair by
total slack of run 01. The chain from clock tree to views took 3 minutes 53 seconds on 6
threads. The floor of the routing stage stayed at its default of -94.3 ps and was passed.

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
     - -27.3 ps
     - -4,409 ps
     - +9.1 ps
     - 8,536 um\ :sup:`2`
   * - global route, after repair
     - -33.8 ps
     - -7,559 ps
     - +7.1 ps
     -
   * - routed and extracted
     - -29.0 ps
     - -4,530 ps
     - +3.7 ps
     - 8,603 um\ :sup:`2`
   * - sign-off timing
     - -24.8 ps
     -
     - +3.1 ps
     -

The tree drove the registers through 402 buffers in 8 levels with a latency of 229.6 to
249.4 ps and a skew of 19.8 ps (60.7 ps between registers by the timer, derates included).
288 ports got a buffer before the tree. Global routing had no overflow, and the router left
no violation. The worst routed path ran from ``node_scale[5]`` into
``u_setup.g_axis[0].u_axis.difference_1[24]``, inside the RTL's setup stage.

What went wrong
---------------

The GDS was not streamed again. Its rule depended on ``final.def``, which has no recipe of
its own, so make compared the DEF's time from before the finish stage and took the GDS of
run 01 as current. The GDS and the picture now depend on ``final.odb``, and the stream was
made again by hand from the new DEF.

A negative test of the stream script, with two of the three cell libraries left out,
ended with status 0 and no GDS. KLayout exits with 0 on ``sys.exit`` with a message, so
the script raises an error instead, and the same test now ends with status 1::

    ERROR: RuntimeError: stream: 153 cells without layout, such as FILLER_ASAP7_75t_L

The tile's RTL gained a separate ray channel while sign-off ran, so its power and drop
checks stopped on the ports that the netlist lacked (``ray_valid``, ``ray_ready``,
``ray_slot``, ``ray_data``). Placement and grid passed, and the timing figures above were
read from the slack reports before the run was stopped in favour of run 03 on the new RTL.
Clocks, sdc, constrained, exceptions, electrical and routing were not judged in this run.
